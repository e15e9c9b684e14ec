# A small routed case for the hand-off checks, written into the current folder

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Two clock domains, the second behind a clock gate as axil_clk is at the top, a reset that
# reaches an output through logic, as the AXI4-Lite ready outputs do in the scan modes, and a
# TAP-like tck with no common period with clk and a register on its falling edge
set channel [open case.v w]
puts $channel {module hand_case (clk, clk_en, rst_n, din, dout, ain, aout, tck, tdi, tdo);
  input clk;
  input clk_en;
  input rst_n;
  input din;
  output dout;
  input ain;
  output aout;
  input tck;
  input tdi;
  output tdo;
  wire clk_root, axil_clk, en_q, r_q, a_q, a_d, lo, hi;
  wire tck_root, tck_fall, t_q, t_d, t_out;
  sg13g2_tielo tie_low (.L_LO(lo));
  sg13g2_tiehi tie_high (.L_HI(hi));
  sg13g2_buf_4 clk_buffer (.A(clk), .X(clk_root));
  sg13g2_dfrbpq_1 en_reg (.CLK(clk_root), .D(clk_en), .RESET_B(hi), .Q(en_q));
  sg13g2_slgcp_1 u_axil_gate (.CLK(clk_root), .GATE(en_q), .SCE(lo), .GCLK(axil_clk));
  sg13g2_dfrbpq_1 r_reg (.CLK(clk_root), .D(din), .RESET_B(hi), .Q(r_q));
  sg13g2_buf_2 dout_buffer (.A(r_q), .X(dout));
  sg13g2_dfrbpq_1 a_in_reg (.CLK(axil_clk), .D(ain), .RESET_B(hi), .Q(a_d));
  sg13g2_dfrbpq_1 a_out_reg (.CLK(axil_clk), .D(a_d), .RESET_B(rst_n), .Q(a_q));
  sg13g2_and2_1 aout_gate (.A(a_q), .B(rst_n), .X(aout));
  sg13g2_buf_4 tck_buffer (.A(tck), .X(tck_root));
  sg13g2_inv_1 tck_inverter (.A(tck_root), .Y(tck_fall));
  sg13g2_dfrbpq_1 t_reg (.CLK(tck_root), .D(tdi), .RESET_B(hi), .Q(t_q));
  sg13g2_xor2_1 t_mix (.A(t_q), .B(tdi), .X(t_d));
  sg13g2_dfrbpq_1 tdo_reg (.CLK(tck_fall), .D(t_d), .RESET_B(hi), .Q(t_out));
  sg13g2_buf_2 tdo_buffer (.A(t_out), .X(tdo));
endmodule}
close $channel

# Constraints in the project's form, with budgets at the mean clock arrival
set channel [open case.sdc w]
puts $channel {# hand_case constraints

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 8.0 [get_ports clk]

# axil_clk: clk gated by the registered enable
set axil_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_axil_gate*]
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axil_gate -filter "direction == output"]

# tck
create_clock -name tck -period 100.0 [get_ports tck]

# Uncertainty and propagation
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Ports of clk
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.0 [get_ports {din clk_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {din clk_en}]
set_output_delay {*}$outside -max 3.0 [get_ports dout]
set_output_delay {*}$outside -min 0.0 [get_ports dout]

# Ports of axil_clk
set axil_outside [at_mean_arrival axil_clk]
set_input_delay {*}$axil_outside -max 7.5 [get_ports ain]
set_input_delay {*}$axil_outside -min 0.0 [get_ports ain]
set_output_delay {*}$axil_outside -max 7.5 [get_ports aout]
set_output_delay {*}$axil_outside -min 0.0 [get_ports aout]

# Ports of tck
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 45.0 [get_ports tdi]
set_input_delay {*}$tap_outside -min 0.0 [get_ports tdi]
set_output_delay {*}$tap_outside -max 45.0 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]

# Reset: synchronized outside this case, so bounded to one period
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# Reset: hold is the synchronizer's
set_false_path -hold -from [get_ports rst_n]

# tck and clk are asynchronous and bounded to one clk period, as at the top
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# tck to clk: hold is the synchronizer's
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# clk to tck: bounded like the other direction
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# clk to tck: hold is the synchronizer's
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]}
close $channel

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog case.v
link_design hand_case

initialize_floorplan -die_area {0 0 60 60} -core_area {10 10 50 50} -site CoreSite
source $platform/make_tracks.tcl

# Rails along the rows, as in a level's grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
pdngen
foreach {name type} {VDD POWER VSS GROUND} {
  set term [odb::dbBTerm_create [[ord::get_db_block] findNet $name] $name]
  $term setSigType $type
  $term setIoType INOUT
}

place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -skip_io -density 0.3
detailed_placement

set_routing_layers -signal Metal2-Metal4
global_route
detailed_route -verbose 0

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef case.spef
write_db case.odb
