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

# Layer capacities and the overflow rule, shared with the ECO stage
source [file join [file dirname [info script]] global_route_settings.tcl]
