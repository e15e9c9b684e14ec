# Timing view and abstract of the partition, one corner a session
# Parasitics are the sign-off command's extraction of this corner (VIEW_SPEF_DIR), and the
# constraints the partition's own in mode "view", which leaves the port drivers out.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SFD_SCRIPTS)/sta_load.tcl
source $::env(SFD_SCRIPTS)/output_tables.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
# Names as in the sign-off command's extraction: without this, the SRAM clock nets' names kept
# an escaped slash and their 16 pins had no parasitics in the views before run signoff-2
puts "write_views: [plain_layout_names [ord::get_db_block]] names with escaped slashes made plain"

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 951 "write one corner a session, not $::env(CORNERS)"
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) view
read_sdc $::env(SFD_SDC)

set matches [glob -nocomplain [file join $::env(VIEW_SPEF_DIR) "${corner}_*.spef"]]
if {[llength $matches] != 1} {
  utl::error FLW 952 "VIEW_SPEF_DIR has [llength $matches] SPEF files for corner $corner"
}
set spef [lindex $matches 0]
set stem $::env(LOG_DIR)/generate_views_$corner
read_spef_checked $spef $stem.spef.log
set_propagated_clock [all_clocks]

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $stem.model

# Its clocked output tables leave out the wire from the driver to the port (finding P19):
# timed again from the netlist with this corner's parasitics
retime_output_tables $stem.model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib $spef $stem
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
