# Clock-to-output and input setup at a level's ports, timed from its hand-off netlist and
# parasitics in the conditions its timing model is written in

source [file join [file dirname [info script]] sta_load.tcl]

set design [setting DESIGN]
set libraries [setting LIBS]
set netlist [setting NETLIST]
set spef [setting SPEF]
set sdc [setting SDC]
set model [setting MODEL]
set summary [setting SUMMARY]
set stem [file rootname $summary]
file delete -force $summary

require_files [concat $libraries $netlist $spef $sdc $model]
link_netlists $design $libraries [list $netlist] $stem.link.log

# The model is written with no port drivers, budgets or case analysis, every mode at once, and
# holds delays before derating and path exceptions, which the level above applies. A generated
# clock is left out of it, so its registers are clocked by the master through the gate.
set channel [open $sdc]
set text [read $channel]
close $channel
set masters {}
foreach line [split $text \n] {
  if {[regexp {^create_generated_clock .*-name (\S+) .*-source \[get_ports \{(\S+)\}\]} $line -> name port]} {
    if {![regexp -line "^create_clock -name (\\S+) .*\\\[get_ports \\{$port\\}\\\]$" $text -> master]} {
      error "no clock at $port, the source of $name"
    }
    dict set masters $name $master
  } elseif {[string match create_generated_clock* $line]} {
    error "cannot read the source of: $line"
  }
}
set left_out {
  set_driving_cell set_clock_uncertainty set_case_analysis set_timing_derate set_max_delay set_min_delay
  set_false_path set_multicycle_path set_input_delay set_output_delay create_generated_clock
}
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[lindex [split $line] 0] in $left_out} {
    incr dropped
    continue
  }
  foreach name [dict keys $masters] {
    if {[regexp "\\m$name\\M" $line] && ![string match #* $line]} {
      error "$sdc names the generated clock $name in: $line"
    }
  }
  lappend kept $line
}
if {!$dropped} {
  error "$sdc sets no port driver, budget or clock uncertainty to leave out"
}
set channel [open $stem.sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $stem.sdc

# Every input at the edge of every clock, every output timed from it
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
set add {}
foreach clock [all_clocks] {
  set_input_delay 0.0 -clock $clock {*}$add $inputs
  set_output_delay 0.0 -clock $clock {*}$add [all_outputs]
  set add -add_delay
}

# Paths between clocks are cut, since every arc of the model relates one clock. Without the
# SDC's bounds between clocks, OpenSTA finds no common period for clk and tck and moves such a
# path by 100 ns or 8,300 ns, and it then hides the path of the endpoint's own clock.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} {
      set_false_path -from $launch -to $capture
    }
  }
}

read_spef_checked $spef $stem.spef.log
sta::set_recovery_removal_checks_enabled 1

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

proc clock_port {clock} {
  set source [lindex [$clock sources] 0]
  if {[llength [$clock sources]] != 1 || ![$source is_top_level_port]} {
    error "clock [get_name $clock] is not defined at one port"
  }
  get_full_name $source
}

if {![regexp -line {^set_load ([0-9.]+) \[all_outputs\]$} $text -> load]} {
  error "$sdc sets no load on all outputs"
}

# Outputs: latest arrival after the launching edge, rising or falling, from registers and
# latches, since a path from an input is a combinational arc of the model. Inputs: the setup or
# recovery window, how long before the capturing edge, rising or falling, the port must settle
# after a change at the rising edge.
set channel [open $summary.tmp w]
puts $channel [join [list load - - - $load] \t]
foreach port [all_outputs] {
  foreach end [sta::find_timing_paths -path_delay max -to $port -group_path_count 100 -endpoint_path_count 10] {
    set clock [get_property $end startpoint_clock]
    if {$clock in {NULL {}} || [[get_property $end startpoint] is_top_level_port]} continue
    if {![regexp {^\S+ \S+ \S+ \S+ ([v^]) } [[$end path] tag] -> mark]} {
      error "cannot read the launching edge of the path to [get_full_name $port]"
    }
    set edge [dict get {^ rise v fall} $mark]
    set launch [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
    set arrival [expr {[[$end path] arrival] - $launch}]
    puts $channel [join [list output [get_full_name $port] [clock_port $clock] $edge [ns $arrival]] \t]
  }
}
foreach port $inputs {
  foreach end [sta::find_timing_paths -path_delay max -from $port -group_path_count 100] {
    if {![$end is_check] || [$end check_role] ni {setup recovery}} continue
    set clock [$end target_clk]
    if {[get_property $end startpoint_clock] ne $clock} continue
    set launch [lindex [$clock waveform] 0]
    set capture [[$end target_clk_edge] time]
    if {$capture <= $launch} {
      set capture [expr {$capture + [$clock period]}]
    }
    set edge [dict get {^ rise v fall} [[$end target_clk_edge] transition]]
    set window [expr {$capture - $launch - [$end slack]}]
    puts $channel [join [list input [get_full_name $port] [clock_port $clock] $edge [ns $window]] \t]
  }
}
close $channel

# The model itself must read, here where it is no part of the design
log_begin $stem.model.log
read_liberty $model
log_end
set channel [open $stem.model.log]
set complaints [regexp -all -line {^(Warning|Error)} [read $channel]]
close $channel
if {$complaints} {
  error "$model reads with $complaints warnings, see $stem.model.log"
}
file rename -force $summary.tmp $summary
