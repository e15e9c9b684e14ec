# Netlists and LEF abstract of one level from its final database, timing model from its netlist

source [file join [file dirname [info script]] sta_load.tcl]

set design [setting DESIGN]
set view [setting VIEW]
set out [setting OUT]
set stem [setting LOG_STEM [file rootname $out]]

# The timing model is written by OpenSTA from the hand-off netlist, since OpenROAD's
# write_timing_model leaves out the clocked arc of an output that an input also reaches
# through logic (s_axil_arready from axil_rst_n, for one)
if {$view eq "liberty"} {
  link_netlists $design [setting LIBS] [list [setting NETLIST]] $stem.link.log
} else {
  read_db [setting ODB]
  set block [ord::get_db_block]
  if {[$block getName] ne $design} {
    error "[setting ODB] holds [$block getName], not $design"
  }
}

source [file join [file dirname [info script]] output_tables.tcl]

switch $view {
  netlist {
    # Names as in the sign-off command's extraction, which the netlist is read with
    puts "write_handoff_views: [plain_layout_names $block] names with escaped slashes made plain"

    # Fill, tap and decap cells have no signal pins and stay out of both netlists
    set physical {}
    foreach master [lsort -unique [lmap instance [$block getInsts] { $instance getMaster }]] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
    write_verilog -remove_cells $physical $out.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out.pg.v
  }

  abstract {
    write_abstract_lef -bloat_occupied_layers $out
  }

  liberty {
    # Constraints of every mode at once, with no case analysis (mode "view"). The port drivers
    # are left out, since the model would count a driver's delay into every arc, the clock's
    # too.
    set ::env(SIGNOFF_MODE) view
    set ::clock_tree_built 1
    rename ::set_driving_cell ::handoff_set_driving_cell
    proc ::set_driving_cell {args} {}

    # write_timing_model gives arcs only for clocks defined at ports, so a generated clock
    # (axil_clk) is left out here and its registers are clocked by the master through the
    # gate. Its budgets count from the master instead, and the model holds no budgets anyway.
    set ::generated_masters {}
    rename ::create_generated_clock ::handoff_create_generated_clock
    proc ::create_generated_clock {args} {
      set name [lindex $args [lsearch -exact $args -name]+1]
      set source [get_full_name [lindex [lindex $args [lsearch -exact $args -source]+1] 0]]
      foreach clock [all_clocks] {
        if {$source in [lmap pin [$clock sources] { get_full_name $pin }]} {
          dict set ::generated_masters $name [get_name $clock]
        }
      }
      if {![dict exists $::generated_masters $name]} {
        error "no clock at $source, the source of $name"
      }
    }

    # The SDC sources /opt/signoff/sdc.tcl, which defines at_mean_arrival, so the wrapper goes
    # on after it
    proc wrap_mean_arrival {args} {
      if {[info procs ::at_mean_arrival] eq "" || [string match *generated_masters* [info body ::at_mean_arrival]]} {
        return
      }
      rename ::at_mean_arrival ::handoff_at_mean_arrival
      proc ::at_mean_arrival {clock} {
        if {[dict exists $::generated_masters $clock]} {
          set clock [dict get $::generated_masters $clock]
        }
        ::handoff_at_mean_arrival $clock
      }
    }
    trace add execution source leave wrap_mean_arrival

    set here [pwd]
    cd [setting PROJECT_ROOT]
    source [setting SDC]
    cd $here
    trace remove execution source leave wrap_mean_arrival
    rename ::set_driving_cell {}
    rename ::handoff_set_driving_cell ::set_driving_cell
    rename ::create_generated_clock {}
    rename ::handoff_create_generated_clock ::create_generated_clock

    # Parasitics after the loads, so that the reduced nets see them
    read_spef_checked [setting SPEF] $stem.spef.log
    set_propagated_clock [all_clocks]

    # write_timing_model counts the source latency into the model
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name $design -cell_name $design $stem.model

    # write_timing_model takes a clocked output's table from the driving cell's own table
    # against the load at the port, which leaves out the wire between the driver and the
    # port (0.20 ns at slow on the partition's drain_rdata outputs). Those tables are timed
    # again here, all at the loads of one index.
    retime_output_tables $stem.model $out [setting SPEF] $stem
  }

  default {
    error "VIEW must be netlist, abstract or liberty, not $view"
  }
}
