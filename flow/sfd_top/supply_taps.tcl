# Supply taps, five per rail on the north and south edges, and links across the arms
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set taps_per_edge 5

# Tap geometry
# Each tap is a TopMetal2 spur from the die edge across its rail's first four TopMetal2 straps at
# least, which take a tap's current, up to 62 mA at the sign-off workload, into the grid at once.
# With one strap the top's worst drop there was 0.86% instead of 0.72%. The spur runs on to the
# first strap past the FFT SRAMs at its edge and their halo. R90 SRAMs carried the current along
# the spine on their 784 um TopMetal1 straps, but over an R0 pair those straps are 191 um long,
# and spurs of four straps stopped inside the pair, where an estimate at placement read twice the
# drop in the hub. The VDD and VSS spurs of a column are 40 um apart, 10 um between them, and the
# other rail's straps stop 5 um short of a spur, the spacing the kit asks beside wide lines.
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

  # TopMetal1 left floating
  # A core strap's stub in the channel at the die edge lies wholly under a spur over a partition and
  # hung on the cut strap alone, so it is removed rather than left unconnected.
  set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
  foreach box [supply_wires $net $topmetal1] {
    if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $y1 || [$box yMax] > $y2} {
      continue
    }
    set joined 0
    foreach swire [$net getSWires] {
      foreach other [$swire getWires] {
        if {$other eq $box} {
          continue
        }
        if {[$other isVia]} {
          set via [$other getBlockVia]
          if {$via eq "NULL"} {
            set via [$other getTechVia]
          }
          if {[$via getTopLayer] != $topmetal1 && [$via getBottomLayer] != $topmetal1} {
            continue
          }
        } elseif {[$other getTechLayer] != $topmetal1} {
          continue
        }
        if {[$other xMax] >= [$box xMin] && [$other xMin] <= [$box xMax] && [$other yMax] >= [$box yMin] && [$other yMin] <= [$box yMax]} {
          set joined 1
          break
        }
      }
      if {$joined} {
        break
      }
    }
    if {!$joined} {
      odb::dbSBox_destroy $box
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

# Tap columns in the middles of five equal parts of the partitions' span
# The middle column stands over the FFT SRAMs and two stand over each partition. With all five over
# the SRAMs, the far partitions drew their current along about 1 mm of TopMetal2 straps, and the
# drop on VSS at the full-rate sweep was 1.0041% (run signoff-8).
set span_west [$die xMax]
set span_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_PARTITION_MASTER)} {
    set span_west [expr {min($span_west, [[$inst getBBox] xMin])}]
    set span_east [expr {max($span_east, [[$inst getBBox] xMax])}]
  }
}
set step [expr {($span_east - $span_west) / $taps_per_edge}]
if {$step < 2 * ($column_offset + $spur_width / 2 + $clearance)} {
  error "the partitions span [expr {($span_east - $span_west) / double($dbu)}] um, too little for $taps_per_edge taps"
}

# Columns on the manufacturing grid
# Spaced over the SRAMs' span, the spurs of run signoff-8 stood a few nm off it, and DRC flagged
# their TopMetal2, pins and TopVia2 arrays as off-grid.
set grid [$tech getManufacturingGrid]
if {$grid <= 0} {
  error "the technology LEF gives no manufacturing grid"
}
set tap_columns {}
for {set i 0} {$i < $taps_per_edge} {incr i} {
  lappend tap_columns [expr {($span_west + $step / 2 + $i * $step) / $grid * $grid}]
}

# Each column over a partition or the FFT SRAMs
# A spur cuts every strap of the other rail that it crosses, and the pieces between two spurs
# reach the rest of the grid only through TopMetal1. Over a partition its TopMetal1 pins join those
# pieces, and over an R0 SRAM at the edge, which is shallower than the spurs, the SRAM's own grid
# does. A column in a strip beside the SRAMs left the VDD over the north SRAM joined to its own taps
# alone, so both spurs of a column and their clearance must lie over one partition or the SRAMs.
set sram_halo [expr {round($::env(FLOORPLAN_SRAM_HALO) * $dbu)}]
set half_band [expr {$column_offset + $spur_width / 2 + $clearance}]
foreach edge {north south} {
  set sram_west [$die xMax]
  set sram_east 0
  set inner_edge [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  set allowed {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {($edge eq "north") != ([$box yMin] + [$box yMax] > 2 * [$die yCenter])} {
      continue
    }
    if {$master eq $::env(FLOORPLAN_PARTITION_MASTER)} {
      lappend allowed [list [$box xMin] [$box xMax]]
    } elseif {$master eq $::env(SRAM_MASTER)} {
      set sram_west [expr {min($sram_west, [$box xMin])}]
      set sram_east [expr {max($sram_east, [$box xMax])}]
      if {$edge eq "north"} {
        set inner_edge [expr {min($inner_edge, [$box yMin])}]
      } else {
        set inner_edge [expr {max($inner_edge, [$box yMax])}]
      }
    }
  }
  lappend allowed [list $sram_west $sram_east]
  if {$edge eq "north"} {
    set reach($edge) [expr {$inner_edge - $sram_halo}]
  } else {
    set reach($edge) [expr {$inner_edge + $sram_halo}]
  }
  foreach column $tap_columns {
    set inside 0
    foreach range $allowed {
      if {$column - $half_band >= [lindex $range 0] && $column + $half_band <= [lindex $range 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      error "the tap column at [expr {$column / double($dbu)}] um lies over neither a partition nor the FFT SRAMs at the $edge edge"
    }
  }
  set columns($edge) $tap_columns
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

  foreach edge {north south} {
    foreach column $columns($edge) {
      set x1 [expr {$column + $side * $column_offset - $spur_width / 2}]
      set x2 [expr {$x1 + $spur_width}]
      # The rail's straps under the spur, from the edge
      set straps {}
      foreach box [supply_wires $net $topmetal2] {
        if {[$box xMin] <= $x1 && [$box xMax] >= $x2} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
      if {$edge eq "north"} {
        set straps [lsort -integer -decreasing -index 0 $straps]
        set past [lsearch -exact [lmap strap $straps {expr {[lindex $strap 1] <= $reach(north)}}] 1]
      } else {
        set straps [lsort -integer -index 0 $straps]
        set past [lsearch -exact [lmap strap $straps {expr {[lindex $strap 0] >= $reach(south)}}] 1]
      }
      if {$past < 0} {
        error "$net_name tap at [expr {$column / $dbu}] um finds no strap past the FFT SRAMs at the $edge edge"
      }
      set straps [lrange $straps 0 [expr {max($past, $spur_straps - 1)}]]
      if {[llength $straps] < $spur_straps} {
        error "$net_name tap at [expr {$column / $dbu}] um crosses [llength $straps] TopMetal2 straps"
      }
      if {$edge eq "north"} {
        set y1 [lindex $straps end 0]
        set y2 [$die yMax]
        set pin_y1 [lindex $straps 0 0]
        set pin_y2 $y2
      } else {
        set y1 [$die yMin]
        set y2 [lindex $straps end 1]
        set pin_y1 $y1
        set pin_y2 [lindex $straps 0 1]
      }

      # Pin over the spur's end and its first strap
      # A pin that only abuts the end of a strap can be left out of the drop analysis's network.
      clear_topmetal2 $other $x1 $y1 $x2 $y2 $clearance
      odb::dbSBox_create $swire $topmetal2 $x1 $y1 $x2 $y2 STRIPE
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $topmetal2 $x1 $pin_y1 $x2 $pin_y2
      $bpin setPlacementStatus FIRM

      # TopMetal1 under the spur's outer strap carried to the edge, and joined to the spur between
      # the straps wherever it runs under it
      set outer [lindex $straps 0]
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
        set ty1 [$box yMin]
        set ty2 [$box yMax]
        if {$edge eq "north" && $ty2 > [lindex $outer 0] && $ty2 < $y2} {
          odb::dbSBox_create $swire $topmetal1 [$box xMin] $ty2 [$box xMax] $y2 STRIPE
          set ty2 $y2
        }
        if {$edge eq "south" && $ty1 < [lindex $outer 1] && $ty1 > $y1} {
          odb::dbSBox_create $swire $topmetal1 [$box xMin] $y1 [$box xMax] $ty1 STRIPE
          set ty1 $y1
        }
        foreach {from to} $gaps {
          if {$from < $ty2 && $to > $ty1} {
            add_topvia2 $swire $tx1 [expr {max($from, $ty1)}] $tx2 [expr {min($to, $ty2)}]
          }
        }
      }
    }
  }
  puts "$net_name: $taps_per_edge taps on each of the north and south edges"
}

# Arm links
# A strap that lies wholly in an arm between two partitions is fed only from the spine. Links every
# 200 um join the arm's outer straps to their rail's nearest strap over a partition, across the
# other rail's strap there, which the partition's pins still feed between the cuts.
# From about 80 um an arm holds three straps or more, and the next strap in from each edge is then
# linked too, across the outer strap, at the midpoints between the outer strap's own links. Every
# piece of the cut strap keeps a link of its own. Straps further in are joined to a linked strap
# of their rail by the arm's TopMetal1 straps.
set link_width [expr {round(20.0 * $dbu)}]
set link_pitch [expr {round(200.0 * $dbu)}]

# Link from an arm strap to a strap over a partition
# On the manufacturing grid: evenly spaced links fell between its 5 nm steps and gave 160 off-grid
# TopMetal2 edges at sign-off (run signoff-1).
proc add_link {swire net other x strap target width clearance} {
  set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid <= 0} {
    error "the technology LEF gives no manufacturing grid"
  }
  set x1 [expr {($x - $width / 2) / $grid * $grid}]
  set x2 [expr {$x1 + $width}]
  lassign $strap strap_y1 strap_y2
  lassign $target target_y1 target_y2
  foreach band [list $strap $target] {
    set landed 0
    foreach box [supply_wires $net $topmetal2] {
      if {[$box yMin] == [lindex $band 0] && [$box yMax] == [lindex $band 1] && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
        set landed 1
      }
    }
    if {!$landed} {
      error "[$net getName] link at [expr {$x1 / 1000.0}] um finds no strap at [expr {[lindex $band 0] / 1000.0}] um under it"
    }
  }
  clear_topmetal2 $other $x1 [expr {min($strap_y2, $target_y2)}] $x2 [expr {max($strap_y1, $target_y1)}] $clearance
  odb::dbSBox_create $swire $topmetal2 $x1 [expr {min($strap_y1, $target_y1)}] $x2 [expr {max($strap_y2, $target_y2)}] STRIPE
}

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

    # The arm's straps from south to north, and the rails' straps over the partitions beside it
    set straps {}
    set outside {}
    foreach net_name {VDD VSS} {
      foreach box [supply_wires [$block findNet $net_name] $topmetal2] {
        if {[$box xMax] <= $ax1 || [$box xMin] >= $ax2} {
          continue
        }
        set band [list [$box yMin] [$box yMax] $net_name]
        if {[$box yMin] >= $ay1 && [$box yMax] <= $ay2} {
          if {$band ni $straps} {
            lappend straps $band
          }
        } elseif {$band ni $outside} {
          lappend outside $band
        }
      }
    }
    set straps [lsort -integer -index 0 $straps]
    set count [llength $straps]
    if {$count == 0} {
      error "no TopMetal2 strap lies in the arm at [expr {$ay1 / $dbu}] um"
    }

    # Links from each edge: the outer strap at the own positions, the next one in at the midpoints
    set links [expr {($ax2 - $ax1) / $link_pitch}]
    set own {}
    set midpoints {}
    for {set link 0} {$link < $links} {incr link} {
      lappend own [expr {$ax1 + ($link + 1) * ($ax2 - $ax1) / ($links + 1)}]
      if {$link > 0} {
        lappend midpoints [expr {$ax1 + (2 * $link + 1) * ($ax2 - $ax1) / (2 * ($links + 1))}]
      }
    }
    set plan {}
    if {$count == 1} {
      lappend plan [list 0 nearest $own]
    } else {
      lappend plan [list 0 south $own] [list [expr {$count - 1}] north $own]
    }
    if {$count >= 3} {
      if {[llength $midpoints] == 0} {
        error "the arm at [expr {$ay1 / $dbu}] um is too short for links between links"
      }
      lappend plan [list 1 south $midpoints] [list [expr {$count - 2}] north $midpoints]
    }

    set linked {}
    foreach step $plan {
      lassign $step index direction positions
      lassign [lindex $straps $index] y1 y2 net_name
      set other_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
      set net [$block findNet $net_name]
      set other [$block findNet $other_name]

      # Nearest strap of the rail over a partition, south or north
      set target ""
      foreach band $outside {
        lassign $band by1 by2 band_net
        if {$band_net ne $net_name} {
          continue
        }
        if {$by2 <= $y1 && $direction ne "north"} {
          set distance [expr {$y1 - $by2}]
        } elseif {$by1 >= $y2 && $direction ne "south"} {
          set distance [expr {$by1 - $y2}]
        } else {
          continue
        }
        if {$target eq "" || $distance < $nearest} {
          set target $band
          set nearest $distance
        }
      }
      if {$target eq ""} {
        error "no $net_name strap over a partition to link the arm strap at [expr {$y1 / $dbu}] um"
      }

      set swire [odb::dbSWire_create $net ROUTED]
      foreach x $positions {
        add_link $swire $net $other $x [list $y1 $y2] $target $link_width $clearance
      }
      lappend linked [lindex $straps $index]
      puts "$net_name: [llength $positions] links from the arm strap at [expr {$y1 / $dbu}] um"
    }

    # Straps further in, joined by the arm's TopMetal1 straps
    foreach strap $straps {
      if {$strap in $linked} {
        continue
      }
      lassign $strap y1 y2 net_name
      set joints 0
      foreach box [supply_wires [$block findNet $net_name] $topmetal1] {
        if {[$box xMax] <= $ax1 || [$box xMin] >= $ax2 || [$box yMin] >= $y2 || [$box yMax] <= $y1} {
          continue
        }
        foreach band $linked {
          if {[lindex $band 2] eq $net_name && [$box yMin] < [lindex $band 1] && [$box yMax] > [lindex $band 0]} {
            incr joints
            break
          }
        }
      }
      if {$joints == 0} {
        error "no TopMetal1 strap joins the $net_name arm strap at [expr {$y1 / $dbu}] um to a linked one"
      }
      puts "$net_name: the arm strap at [expr {$y1 / $dbu}] um joins a linked one over $joints TopMetal1 straps"
    }
  }
}

# Each rail one connected grid
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
