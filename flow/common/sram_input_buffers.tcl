# Buffers at the SRAM inputs
# An SRAM input takes at most 0.6 ns of slew, and the registers of sfd_sram are placed up to
# 600 um from the macro, near the logic that feeds them. A repeater that the slew repair puts
# near the driver then leaves hundreds of micrometres of wire on the macro pin (finding P3).
# Each input net whose driver is farther than 100 um gets a buffer beside the pins, so that
# the long wire ends on a cell input.

set block [ord::get_db_block]
# Outside the macros' placement halo of 10 um
set halo [ord::microns_to_dbu 12]
set min_distance [ord::microns_to_dbu 100]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffers 0
set ::sram_ties 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }

  # Input pins by net, clock and constants left out
  set loads [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [string match {*CLK} [[$iterm getMTerm] getName]]} {
      continue
    }
    dict lappend loads [$net getId] $iterm
  }

  set box [$inst getBBox]
  dict for {net_id pins} $loads {
    set net [odb::dbNet_getNet $block $net_id]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }

    # Beside the macro edge that holds the pin, outside the halo
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set distances [dict create \
      west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}] \
      south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    switch $side {
      west { set x [expr {[$box xMin] - $halo}]; set y $pin_y }
      east { set x [expr {[$box xMax] + $halo}]; set y $pin_y }
      south { set x $pin_x; set y [expr {[$box yMin] - $halo}] }
      north { set x $pin_x; set y [expr {[$box yMax] + $halo}] }
    }

    # Constant inputs: the flow gives each pin a tie cell of its own, which global placement
    # left up to 480 um from the macro at the top, beyond the repair's reach, since it does
    # not buffer constants (65 slew misses, run top-route-5). Where SRAM_TIES_AT_PINS is set,
    # the tie cell goes beside its pin and the resizer may not touch it.
    set driver_inst [$driver getInst]
    if {[string match {sg13g2_tie*} [[$driver_inst getMaster] getName]]} {
      if {[info exists ::env(SRAM_TIES_AT_PINS)] && $::env(SRAM_TIES_AT_PINS)} {
        $driver_inst setLocation $x $y
        $driver_inst setPlacementStatus PLACED
        $driver_inst setDoNotTouch 1
        $net setDoNotTouch 1
        incr ::sram_ties
      }
      continue
    }

    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) < $min_distance} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "sram_input_buffer_$buffers"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "sram_input_$buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach pin $pins {
      $pin connect $buffered
    }
    incr buffers
  }
}
puts "SRAM input buffers: $buffers"
puts "SRAM tie cells beside their pins: $::sram_ties"
