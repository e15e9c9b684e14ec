# Global-route settings of the top, for the flow's route and the ECO stage

# Metal5 capacity
# Over the FFT SRAMs only Metal5 runs east to west, between the supply vias of their grid, and
# the first global routes overflowed there (runs top-route-1 and top-route-2). No pin is on
# Metal5, so the capacity that the flow holds back on every layer for pin access is given back.
set_global_routing_layer_adjustment Metal5 0.0

# Lower layers
# Metal2 and Metal3 keep the common adjustments of 0.2. With 0.65 and 0.5, which served other
# designs, the route still overflowed by 4,254 tracks in 1,742 cells after 25 iterations,
# around the front-end ports at the west end of the arm and in the FFT butterfly (run
# top-route-4), against 85 in 83 cells with 0.2 (run top-route-3).

# Overflow rule of each global route
# GLOBAL_ROUTE_ARGS reach only the flow's first global route, and each call sets the rule
# afresh, so the incremental routes after a first route that overflowed stopped on the same
# overflow (GRT-0116, run top-route-3). Full routes are therefore always allowed to overflow,
# and so are the incremental routes after one that did, or with no full route in the session
# (the ECO stage). Other incremental routes go without the flag, since only then does the
# router rip up and reroute the nets through an overflowing gcell: with it, the buffers of the
# repairs at global route left 9 tracks over on Metal5 after a first route with none.
# grt::have_routes answers false for a congested route while congestion is not allowed.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if {!$incremental || ![info exists ::global_route_overflow] || $::global_route_overflow} {
      if {"-allow_congestion" ni $args} {
        lappend args -allow_congestion
      }
    }
    ::flow_global_route {*}$args
    if {!$incremental} {
      grt::set_allow_congestion 0
      set ::global_route_overflow [expr {![grt::have_routes]}]
      grt::set_allow_congestion 1
      puts "Incremental global routes may overflow: [expr {$::global_route_overflow ? {yes} : {no}}]"
    }
  }
}
