# Overflow left by global route
# After a first route with no overflow, the repairs' incremental routes end without overflow
# on every layer or stop the flow (global_route_settings.tcl). The report read here, written
# by the last incremental route of post_global_route.tcl, counts overflow on the router's
# two-dimensional grid instead, and lists a few tracks over beside the clock roots of the
# window registers even then (34 after a first route with none on its layers). The limit
# therefore stops only a route that failed (1,775 tracks in top-route-1).
set limit $::env(GRT_OVERFLOW_LIMIT)
set report $::global_route_congestion_report
if {![file exists $report]} {
  utl::error FLW 971 "pre_detail_route: $report not found"
}
set channel [open $report]
set overflow 0
foreach line [split [read $channel] \n] {
  if {[regexp {overflow:([0-9]+)} $line -> tracks]} {
    incr overflow $tracks
  }
}
close $channel
puts "pre_detail_route: $overflow tracks over capacity in $report"
if {$overflow > $limit} {
  utl::error FLW 972 "pre_detail_route: $overflow tracks over capacity, more than $limit"
}

# The marked guides again, unmarked (antenna_repair.tcl)
source [file join [file dirname [info script]] .. common antenna_repair.tcl]
puts "pre_detail_route: [unmark_congested_guides] guides marked congested, kept for the detailed route"
grt::set_allow_congestion 1
