# The case timed with its source SDC in the layout's database, in the rows that the readback writes

foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

file mkdir [file dirname $::env(SUMMARY)]
set channel [open $::env(SUMMARY) w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $channel [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] [ns [$end slack]] \
                           [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
  }
  puts $channel [join [list worst $side [ns [sta::worst_slack_cmd $side]]] \t]
}
puts $channel end
close $channel
