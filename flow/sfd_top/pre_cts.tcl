# A clock net for each arm
# The tree builder's H-tree spans the die from one arm end to the other, and with nine tenths of
# the registers in the spine it joined the arms' register clusters to taps beside the spine, over
# leaf wires of up to 1,300 um. Each arm's registers get a net of their own here, driven by a
# buffer at the arm's spine end, so that the tree builder gives each arm a tree along it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spine edges and arm centre line from the partitions
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set west_edge [$die xMin]
set east_edge [$die xMax]
set arm_bottom [$die yMin]
set arm_top [$die yMax]
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FLOORPLAN_PARTITION_MASTER)} {
    continue
  }
  incr partitions
  set box [$inst getBBox]
  if {[$box xMax] < $middle_x} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  if {[$box yMax] < $middle_y} {
    set arm_bottom [expr {max($arm_bottom, [$box yMax])}]
  } else {
    set arm_top [expr {min($arm_top, [$box yMin])}]
  }
}
if {$partitions != 4} {
  utl::error FLW 961 "pre_cts: found $partitions partitions, expected 4"
}
set arm_y [expr {($arm_bottom + $arm_top) / 2.0 / $dbu}]

# Register clock pins on the port's net, by side
set clock_net [[$block findBTerm clk] getNet]
set west {}
set east {}
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$x < $west_edge} {
    lappend west $pin
  } elseif {$x > $east_edge} {
    lappend east $pin
  }
}

# Arm drivers
foreach side {west east} edge [list $west_edge $east_edge] {
  set pins [set $side]
  if {![llength $pins]} {
    utl::error FLW 962 "pre_cts: no clock pins in the $side arm"
  }
  set driver [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
                -location [list [expr {double($edge) / $dbu}] $arm_y] \
                -buffer_name clkarm_$side -net_name clk_arm_$side]
  # The tree builder skips a clock net that already holds a buffer of its own making
  [sta::sta_to_db_inst $driver] setSourceType NETLIST
  puts "pre_cts: [llength $pins] clock pins of the $side arm on [get_full_name $driver]"
}
