# Antenna diodes at the partitions' edges
# The partition's abstract has no antenna values, so a top net into a partition input, or from a
# partition output to top gates, can break the antenna rule in the GDS while check_antennas
# passes. Each partition input gets a diode beside its pin, and each gate a partition drives
# gets one beside it.
# Hook scripts are sourced inside a procedure, so the shared state lives in the global namespace
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0

proc add_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "partition_antenna_$::diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FLOORPLAN_PARTITION_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 941 "no location for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      add_diode $net $x $y
    } elseif {$direction eq "OUTPUT"} {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isOutputSignal] || [[$load_inst getMaster] isBlock]} {
          continue
        }
        lassign [$load_inst getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "Partition antenna diodes: $::diodes"

detailed_placement
check_placement -verbose
global_connect

# Metal5 capacity
# Over the FFT SRAMs only Metal5 runs east to west, between the supply vias of their grid, and
# the first global routes overflowed there (runs top-route-1 and top-route-2). No pin is on
# Metal5, so the capacity that the flow holds back on every layer for pin access is given back.
set_global_routing_layer_adjustment Metal5 0.0

# Lower layers
# The detailed route of run top-route-3 spent its first passes on Metal2 shorts (68,637
# violations after the first). Metal2 and Metal3 keep more room for pin access, and the wires
# that leave them go to Metal4 and TopMetal1.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Overflow allowed in every global route
# GLOBAL_ROUTE_ARGS reach only the flow's first global route, and each call sets the overflow
# rule afresh, so the flow's later incremental routes stopped on the same overflow (GRT-0116).
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::flow_global_route {*}$args
  }
}
