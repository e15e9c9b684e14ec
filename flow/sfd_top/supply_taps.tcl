# Supply taps, five per rail on the north and south edges, and links across the arms
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set taps_per_edge 5

# Tap geometry
# Each tap is a TopMetal2 spur from the die edge across its rail's first four TopMetal2 straps, which
# take a tap's current, up to 62 mA at the sign-off workload, into the grid at once. With one strap
# the top's worst drop there was 0.86% instead of 0.72%. The VDD and VSS spurs of a column are 40 um
# apart, 10 um between them, and the other rail's straps stop 5 um short of a spur, the spacing the
# kit asks beside wide lines.
set spur_width [expr {round(30.0 * $dbu)}]
set spur_straps 4
set column_offset [expr {round(20.0 * $dbu)}]
set clearance [expr {round(5.0 * $dbu)}]

proc supply_wires {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# Cut a net's TopMetal2 straps, and its vias to them, clear of a region
proc clear_topmetal2 {net x1 y1 x2 y2 clearance} {
  set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
  set x1 [expr {$x1 - $clearance}]
  set x2 [expr {$x2 + $clearance}]
  foreach box [supply_wires $net $topmetal2] {
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    set swire [$box getSWire]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
    odb::dbSBox_destroy $box
    if {$bx1 < $x1} {
      odb::dbSBox_create $swire $topmetal2 $bx1 $by1 $x1 $by2 STRIPE
    }
    if {$bx2 > $x2} {
      odb::dbSBox_create $swire $topmetal2 $x2 $by1 $bx2 $by2 STRIPE
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[$via getTopLayer] == $topmetal2} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

# TopVia2 array filling a region, 0.9 um cuts on the 1.96 um pitch of the kit's via rule
proc add_topvia2 {swire x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set cut 900
  set pitch 1960
  set enclosure 550
  set columns [expr {($x2 - $x1 - 2 * $enclosure - $cut) / $pitch + 1}]
  set rows [expr {($y2 - $y1 - 2 * $enclosure - $cut) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    return
  }
  set name "supply_topvia2_${rows}x${columns}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
}

# Tap columns in the middles of the spine's strips beside the north FFT SRAMs, of the two SRAMs
# and of the channel between them
set partition_edges {}
set sram_edges {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $::env(FLOORPLAN_PARTITION_MASTER)} {
    lappend partition_edges [$box xMin] [$box xMax]
  } elseif {$master eq $::env(SRAM_MASTER) && [$box yMax] > [$die yCenter]} {
    lappend sram_edges [$box xMin] [$box xMax]
  }
}
set spine_west 0
set spine_east [$die xMax]
foreach x $partition_edges {
  if {$x < [$die xCenter] && $x > $spine_west} {
    set spine_west $x
  }
  if {$x > [$die xCenter] && $x < $spine_east} {
    set spine_east $x
  }
}
set column_edges [lsort -integer [concat $spine_west $spine_east $sram_edges]]
set columns {}
for {set i 1} {$i < [llength $column_edges]} {incr i} {
  lappend columns [expr {([lindex $column_edges [expr {$i - 1}]] + [lindex $column_edges $i]) / 2}]
}
if {[llength $columns] != $taps_per_edge} {
  error "the spine has [llength $columns] columns, not $taps_per_edge"
}

foreach net_name {VDD VSS} other_name {VSS VDD} side {-1 1} {
  set net [$block findNet $net_name]
  set other [$block findNet $other_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set swire [odb::dbSWire_create $net ROUTED]

  foreach column $columns {
    set x1 [expr {$column + $side * $column_offset - $spur_width / 2}]
    set x2 [expr {$x1 + $spur_width}]
    foreach edge {north south} {
      # The rail's straps under the spur, from the edge
      set straps {}
      foreach box [supply_wires $net $topmetal2] {
        if {[$box xMin] <= $x1 && [$box xMax] >= $x2} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
      if {$edge eq "north"} {
        set straps [lrange [lsort -integer -decreasing -index 0 $straps] 0 [expr {$spur_straps - 1}]]
        set y1 [lindex $straps end 0]
        set y2 [$die yMax]
        set pin_y1 [lindex $straps 0 0]
        set pin_y2 $y2
      } else {
        set straps [lrange [lsort -integer -index 0 $straps] 0 [expr {$spur_straps - 1}]]
        set y1 [$die yMin]
        set y2 [lindex $straps end 1]
        set pin_y1 $y1
        set pin_y2 [lindex $straps 0 1]
      }
      if {[llength $straps] < $spur_straps} {
        error "$net_name tap at [expr {$column / $dbu}] um crosses [llength $straps] TopMetal2 straps"
      }

      # Pin over the spur's end and its first strap
      # A pin that only abuts the end of a strap can be left out of the drop analysis's network.
      clear_topmetal2 $other $x1 $y1 $x2 $y2 $clearance
      odb::dbSBox_create $swire $topmetal2 $x1 $y1 $x2 $y2 STRIPE
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $topmetal2 $x1 $pin_y1 $x2 $pin_y2
      $bpin setPlacementStatus FIRM

      # TopMetal1 under the spur carried to the edge and joined to it between the straps
      set straps [lsort -integer -index 0 $straps]
      set gaps {}
      if {$edge eq "south"} {
        lappend gaps $y1 [lindex $straps 0 0]
      }
      for {set i 1} {$i < [llength $straps]} {incr i} {
        lappend gaps [lindex $straps [expr {$i - 1}] 1] [lindex $straps $i 0]
      }
      if {$edge eq "north"} {
        lappend gaps [lindex $straps end 1] $y2
      }
      foreach box [supply_wires $net $topmetal1] {
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
          continue
        }
        set tx1 [expr {max([$box xMin], $x1)}]
        set tx2 [expr {min([$box xMax], $x2)}]
        if {$edge eq "north" && [$box yMax] < $y2} {
          odb::dbSBox_create $swire $topmetal1 [$box xMin] [$box yMax] [$box xMax] $y2 STRIPE
        }
        if {$edge eq "south" && [$box yMin] > $y1} {
          odb::dbSBox_create $swire $topmetal1 [$box xMin] $y1 [$box xMax] [$box yMin] STRIPE
        }
        foreach {from to} $gaps {
          add_topvia2 $swire $tx1 $from $tx2 $to
        }
      }
    }
  }
  puts "$net_name: $taps_per_edge taps on each of the north and south edges"
}

# Arm links
# A strap that lies wholly in an arm between two partitions is fed only from the spine. Links every
# 200 um join it to its rail's nearest strap over a partition, across the other rail's strap there.
set link_width [expr {round(20.0 * $dbu)}]
set manufacturing_grid [$tech getManufacturingGrid]
if {$manufacturing_grid <= 0} {
  error "the technology LEF gives no manufacturing grid"
}
set link_pitch [expr {round(200.0 * $dbu)}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_PARTITION_MASTER)} {
    lappend partitions [$inst getBBox]
  }
}
foreach lower $partitions {
  foreach upper $partitions {
    if {[$upper xMin] != [$lower xMin] || [$upper yMin] <= [$lower yMax]} {
      continue
    }
    set ax1 [$lower xMin]
    set ax2 [$lower xMax]
    set ay1 [$lower yMax]
    set ay2 [$upper yMin]
    foreach net_name {VDD VSS} other_name {VSS VDD} {
      set net [$block findNet $net_name]
      set other [$block findNet $other_name]
      set swire [odb::dbSWire_create $net ROUTED]
      set straps [supply_wires $net $topmetal2]
      foreach strap $straps {
        if {[$strap yMin] < $ay1 || [$strap yMax] > $ay2 || [$strap xMax] <= $ax1 || [$strap xMin] >= $ax2} {
          continue
        }
        # Nearest strap over a partition whose path crosses no other strap of the arm
        set target ""
        foreach candidate $straps {
          if {[$candidate xMax] <= $ax1 || [$candidate xMin] >= $ax2} {
            continue
          }
          if {[$candidate yMin] >= $ay1 && [$candidate yMax] <= $ay2} {
            continue
          }
          set low [expr {min([$strap yMax], [$candidate yMax])}]
          set high [expr {max([$strap yMin], [$candidate yMin])}]
          if {$high <= $low} {
            continue
          }
          set blocked 0
          foreach box [supply_wires $other $topmetal2] {
            if {[$box yMin] >= $low && [$box yMax] <= $high && [$box yMin] >= $ay1 && [$box yMax] <= $ay2} {
              set blocked 1
            }
          }
          if {!$blocked && ($target eq "" || $high - $low < $distance)} {
            set target $candidate
            set distance [expr {$high - $low}]
          }
        }
        if {$target eq ""} {
          error "no $net_name strap over a partition to link the arm strap at [expr {[$strap yMin] / $dbu}] um"
        }
        set y1 [expr {min([$strap yMin], [$target yMin])}]
        set y2 [expr {max([$strap yMax], [$target yMax])}]
        set links [expr {($ax2 - $ax1) / $link_pitch}]
        for {set link 0} {$link < $links} {incr link} {
          # On the manufacturing grid: evenly spaced links fell between its 5 nm steps and gave
          # 160 off-grid TopMetal2 edges at sign-off (run signoff-1)
          set x1 [expr {$ax1 + ($link + 1) * ($ax2 - $ax1) / ($links + 1) - $link_width / 2}]
          set x1 [expr {$x1 / $manufacturing_grid * $manufacturing_grid}]
          set x2 [expr {$x1 + $link_width}]
          clear_topmetal2 $other $x1 [expr {min([$strap yMax], [$target yMax])}] $x2 [expr {max([$strap yMin], [$target yMin])}] $clearance
          odb::dbSBox_create $swire $topmetal2 $x1 $y1 $x2 $y2 STRIPE
        }
        puts "$net_name: $links links from the arm strap at [expr {[$strap yMin] / $dbu}] um"
      }
    }
  }
}
