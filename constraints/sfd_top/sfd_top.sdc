# sfd_top constraints, every mode

source /opt/signoff/sdc.tcl

# Mode: sign-off names it; the flow runs with scan_en and test_mode free
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
set scan [expr {$mode in {scan_shift scan_capture}}]

# clk
if {$scan} {
  set period 40.0
} else {
  set period 8.333
}
create_clock -name clk -period $period [get_ports clk]

# axil_clk: clk gated by axil_clk_en straight from the port, high for the
# clk cycle that follows each enabled edge. In scan the gate is forced open
# and its branch simply carries clk.
set axil_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_axil_gate*]
if {!$scan} {
  create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axil_gate -filter "direction == output"]
}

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

# Test controls
set test_mode_register [get_pins -of_objects [get_cells -hierarchical *u_tap*test_mode*] -filter "direction == output"]
if {$mode in {func mbist}} {
  # Functional modes: SCAN_MODE is clear, so no bypass or forced gate
  set_case_analysis 0 $test_mode_register
  # Functional modes: shift disabled
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "scan_shift"} {
  # Shift: SCAN_MODE set, bypasses and forced gates on
  set_case_analysis 1 $test_mode_register
  # Shift: scan enable held high
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "scan_capture"} {
  # Capture: SCAN_MODE set
  set_case_analysis 1 $test_mode_register
  # Capture: functional paths between chains
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Flow only: test_mode is a constant in every sign-off mode, written through the TAP before
  # shift or capture starts, so its hold at the clock gates' test enables is no real path and
  # needs no delay cells (1,338 hold endpoints after the tree in run top-route-4, the worst at
  # a window gate of the register file)
  set_false_path -hold -through $test_mode_register
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Front end
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5.4 [get_ports {fe_rx_data* fe_ref_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {fe_rx_data* fe_ref_data*}]
set_output_delay {*}$outside -max 5.4 [get_ports {fe_synth_word* fe_synth_load fe_tx_sel*}]
set_output_delay {*}$outside -min 0.0 [get_ports {fe_synth_word* fe_synth_load fe_tx_sel*}]

# AXI4-Stream
set_input_delay {*}$outside -max 3.7 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 3.7 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]

# axil_clk_en comes from the SoC's own clk register, beside its copy of the gate
set_input_delay {*}$outside -max 3.0 [get_ports axil_clk_en]
set_input_delay {*}$outside -min 0.0 [get_ports axil_clk_en]

# AXI4-Lite
if {!$scan} {
  set axil_outside [at_mean_arrival axil_clk]
} else {
  set axil_outside $outside
}
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil_outside -max 7.5 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 7.5 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs
# Flow only: the scan modes time these inputs against the mean arrival of clk, ahead of the
# gated bus branch, and sign-off read -0.344 ns of hold there (s_axil_bready, run signoff-8),
# so the flow repairs their hold against both references
if {$mode eq "flow"} {
  set_input_delay {*}$outside -min 0.0 -add_delay $axil_inputs
}

# TAP: 45% of tck on each side
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 45.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 45.0 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]

# Scan. In the flow scan_en stays free so that shift paths get their hold repair,
# but it changes only at the 25 MHz scan clock, so its setup at the functional
# period is no real path and the flow gives it no outside delay.
if {$mode eq "flow"} {
  set scan_enable_delay 0.0
} else {
  set scan_enable_delay 5.0
}
set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
# Flow only: scan_en is a constant in every sign-off mode, and the tester moves it half a
# scan period away from the clock edges, so its hold at the gates' and flops' enables is no
# real path and needs no delay cells
if {$mode eq "flow"} {
  set_false_path -hold -from [get_ports scan_en]
}
set_input_delay {*}$outside -max 5.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
# scan_out is read only while shifting. In every other mode its lockup latch still
# drives it from the falling edge, and the SoC ignores it, so only a token delay applies.
if {$mode eq "scan_shift"} {
  set scan_out_delay 5.0
} else {
  set scan_out_delay 0.5
}
set_output_delay {*}$outside -max $scan_out_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Resets: each is synchronized inside, so it is bounded to one clk period
# from the port instead of timed as data, and its hold is the synchronizer's.
# In the scan modes the synchronizers are bypassed and the tester drives the resets
# as test inputs at the 25 MHz scan clock, so the bound is one scan clock period
# there; the functional bound of 8.333 ns stays in func and mbist (run top-route-5
# read -0.355 ns from axil_rst_n through the bypass to s_axil_arready against it).
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n axil_rst_n trst_n}]
# Flow only: test_mode is free there, so the bypass joins the reset ports to the AXI4-Lite
# ready outputs. Sign-off times that path in the scan modes at the scan period, and the
# flow does the same rather than repair it against the functional one.
if {$mode eq "flow"} {
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n trst_n}] -to [all_outputs]
}
# In func and mbist, axil_rst_n reaches the AXI4-Lite handshake outputs directly only to
# drop them as it falls, which is asynchronous by nature, and no transfer is taken while
# the register file is in reset. Their release comes from the register file's
# synchronizer, whose path to them is timed as data.
if {$mode in {func mbist}} {
  set_false_path -from [get_ports axil_rst_n] \
    -to [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
}
# Resets: hold left to the synchronizers
set_false_path -hold -from [get_ports {rst_n axil_rst_n trst_n}]

# tck and clk are asynchronous. Every crossing goes through a two-stage
# synchronizer or is held by the handshake, so the delay is bounded to one
# clk period and hold is not checked.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# tck to clk: hold is the synchronizer's
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# clk to tck: bounded to one clk period like the other direction
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# clk to tck: hold is the synchronizer's
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
