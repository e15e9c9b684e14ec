# Slack of every endpoint of one level, mode and corner from its hand-off netlist, parasitics and SDC alone

source [file join [file dirname [info script]] sta_load.tcl]

set design [setting DESIGN]
set libraries [setting LIBS]
set netlist [setting NETLIST]
set spef [setting SPEF]
set sdc [setting SDC]
set summary [setting SUMMARY]
set stem [file rootname $summary]
file delete -force $summary

require_files [concat $libraries $netlist $spef $sdc]
check_spef_designs [list $spef $design]
link_netlists $design $libraries [list $netlist] $stem.link.log

# The hand-off SDC is plain SDC and sources no procedures of its own
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*(source|package|load)\M} $text line]} {
  error "$sdc runs Tcl of its own: $line"
}

# Constraints first: a load set after the parasitics would not reach the reduced nets
log_begin $stem.sdc.log
read_sdc $sdc
log_end
set channel [open $stem.sdc.log]
set warnings [regexp -all -line {^Warning} [read $channel]]
close $channel
if {$warnings} {
  error "$warnings warnings reading $sdc, see $stem.sdc.log"
}

read_spef_checked $spef $stem.spef.log

# Checks as the sign-off command counts them
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Every endpoint's worst path in each group, in the rows the sign-off command writes
set channel [open $summary.tmp w]
set ends 0
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $channel [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] [ns [$end slack]] \
                           [plain [$end pin]] [plain [get_property $end startpoint]]] \t]
    incr ends
  }
  puts $channel [join [list worst $side [ns [sta::worst_slack_cmd $side]]] \t]
}
puts $channel end
close $channel
file rename -force $summary.tmp $summary
puts "handoff_readback: $ends path ends of $design, mode and corner of $sdc"

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 > $stem.hold.rpt
