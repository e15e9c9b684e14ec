# Overflow left by global route
# Global route runs with -allow_congestion (GLOBAL_ROUTE_ARGS), but the incremental routes of
# the repairs after it run without it and mark the guides through an overflowing gcell as
# congested, which the detailed router refuses (DRT-0352). The congestion reports are read
# here: a few tracks over (7 in run signoff-1, at the north edge's pins) are left to the
# detailed router, and more than GRT_OVERFLOW_LIMIT stops the flow.
set limit $::env(GRT_OVERFLOW_LIMIT)
set report $::global_route_congestion_report
if {![file exists $report]} {
  utl::error FLW 971 "pre_detail_route: $report not found"
}
set overflow 0
foreach file [concat $report [glob -nocomplain $::env(REPORTS_DIR)/congestion_post_*.rpt]] {
  set channel [open $file]
  set tracks_over 0
  foreach line [split [read $channel] \n] {
    if {[regexp {overflow:([0-9]+)} $line -> tracks]} {
      incr tracks_over $tracks
    }
  }
  close $channel
  puts "pre_detail_route: $tracks_over tracks over capacity in $file"
  set overflow [expr {max($overflow, $tracks_over)}]
}
if {$overflow > $limit} {
  utl::error FLW 972 "pre_detail_route: $overflow tracks over capacity, more than $limit"
}

# The marked guides again, unmarked
set marked {}
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[$guide isCongested]} {
      lappend marked $guide
    }
  }
}
foreach guide $marked {
  set net [$guide getNet]
  set layer [$guide getLayer]
  set via_layer [$guide getViaLayer]
  set box [$guide getBox]
  set jumper [$guide isJumper]
  odb::dbGuide_destroy $guide
  set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
  $copy setIsJumper $jumper
}
puts "pre_detail_route: [llength $marked] guides marked congested, kept for the detailed route"
grt::set_allow_congestion 1
