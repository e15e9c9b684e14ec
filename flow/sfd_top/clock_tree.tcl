# Top clock tree after the tree builder
# Arrivals here are late arrivals at the slow corner. With both corners loaded, the early arrival
# of a generated clock such as axil_clk mixes in the fast corner's source latency.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# NULL for the tree builder's dummy loads
proc output_net {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    return NULL
  }
  $output getNet
}

# Whether a clock net leads to registers, through buffers and gates
proc drives_registers {net} {
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_buffer $inst] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set output [output_net $inst]
      if {$output ne "NULL" && [drives_registers $output]} {
        return 1
      }
    } else {
      return 1
    }
  }
  return 0
}

# Whether a clock pin hangs below a buffer through buffers only
proc below {iterm top} {
  set driver [net_driver [$iterm getNet]]
  while {$driver ne ""} {
    set inst [$driver getInst]
    if {$inst eq $top} {
      return 1
    }
    if {![is_buffer $inst]} {
      return 0
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
  }
  return 0
}

proc late_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Macro tree root
# The tree builder splits the port's net into a macro tree (partition pins, gates) and a register
# tree, each rooted at the spine centre. The macro root is the buffer on the port's net above the
# partitions' clock pins.
set port_net [[$block findBTerm clk] getNet]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_PARTITION_MASTER)} {
    lappend partition_pins [$inst findITerm clk]
  }
}
set macro_root ""
set driver [net_driver [[lindex $partition_pins 0] getNet]]
while {$driver ne "" && [is_buffer [$driver getInst]]} {
  set input [[$driver getInst] findITerm A]
  if {[$input getNet] eq $port_net} {
    set macro_root [$driver getInst]
    break
  }
  set driver [net_driver [$input getNet]]
}
if {$macro_root eq ""} {
  utl::error FLW 963 "clock_tree: no macro tree root above [[[lindex $partition_pins 0] getInst] getName]/clk"
}
set root_net [[$macro_root findITerm X] getNet]

# Early feeds
# The register bus gate sat at the end of the macro tree, and its own gate, its second tree and
# the window's byte gates behind it made its registers up to 0.7 ns later than the rest. The
# partitions' pins hung on that tree 560 to 780 um from shared buffers, 0.46 ns apart. Each is
# fed from the macro root instead, through its own repeaters every 300 um at most, which keeps
# them under the long-wire limit below and the four partition branches equal.
set feeds $partition_pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [drives_registers [[$inst findITerm GCLK] getNet]]} {
    lappend feeds [$inst findITerm CLK]
  }
}
lassign [[$macro_root findITerm X] getAvgXY] - root_x root_y
set emptied {}
foreach iterm $feeds {
  if {![below $iterm $macro_root]} {
    continue
  }
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set old_net [$iterm getNet]
  disconnect_pin [$old_net getName] $pin
  connect_pin [$root_net getName] $pin
  lappend emptied $old_net
  estimate_parasitics -placement
  lassign [$iterm getAvgXY] - pin_x pin_y
  set distance [expr {(abs($pin_x - $root_x) + abs($pin_y - $root_y)) / 1000.0}]
  set count [expr {max(1, int(ceil($distance / 300.0)))}]
  set load $pin
  for {set k $count} {$k >= 1} {incr k -1} {
    set x [expr {($root_x + ($pin_x - $root_x) * $k / double($count)) / 1000.0}]
    set y [expr {($root_y + ($pin_y - $root_y) * $k / double($count)) / 1000.0}]
    set repeater [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $load] \
                    -location [list $x $y] -buffer_name clkfeed -net_name clkfeed]
    [sta::sta_to_db_inst $repeater] setSourceType TIMING
    set load [get_full_name $repeater]/A
  }
  puts [format "clock_tree: %s fed from %s through %d repeaters over %.0f um" $pin [$macro_root getName] $count $distance]
}

# Tree buffers left without loads go, up the tree
while {[llength $emptied]} {
  set emptied [lassign $emptied net]
  set driver [net_driver $net]
  if {[llength [input_loads $net]] || $driver eq "" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  set above [[$inst findITerm A] getNet]
  disconnect_pin [$above getName] [$inst getName]/A
  delete_instance [$inst getName]
  delete_net [$net getName]
  lappend emptied $above
}

# One buffer under each small gate
# The tree builder puts a root and two leaf buffers under every gate, two levels for eight flops
# or one SRAM. The root buffer alone drives them; the gate's own output could not (0.27 ns of
# clock slew at the typical corner).
set removed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set top [input_loads [[$inst findITerm GCLK] getNet]]
  if {[llength $top] != 1 || ![is_buffer [[lindex $top 0] getInst]] || [output_net [[lindex $top 0] getInst]] eq "NULL"} {
    continue
  }
  set buffers {}
  set sinks 0
  set queue [list [output_net [[lindex $top 0] getInst]]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [input_loads $net] {
      set load [$iterm getInst]
      if {![is_buffer $load]} {
        incr sinks
      } elseif {[output_net $load] ne "NULL"} {
        lappend buffers $load
        lappend queue [output_net $load]
      }
    }
  }
  if {[llength $buffers] && $sinks <= 8} {
    lappend removed {*}$buffers
  }
}
puts "clock_tree: [llength $removed] leaf buffers under gates removed"
# By object: remove_buffers finds no name with escaped brackets, and strips every buffer when
# given none
if {[llength $removed]} {
  remove_buffers {*}[lmap inst $removed {get_cells [$inst getName]}]
}

# Long clock wires
# The port's 1,180 um to the spine centre and some gate outputs were left without repeaters
repair_clock_nets -max_wire_length 400
estimate_parasitics -placement

# Register trees to the gated registers
# The registers behind the byte gates come latest, after two gates and two trees. Each register
# tree (the tree builder's clkbuf_regs_ roots and the arm drivers) gets repeaters ahead of its
# root until its mean arrival is within half a repeater of theirs, with the cell of the tree so
# that the balance holds at the fast corner too.
set groups {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set here $iterm
  set anchor ""
  while {1} {
    set driver [net_driver [$here getNet]]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^(clkbuf_regs_|clkarm_)} [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set anchor $inst
      break
    }
    if {![is_buffer $inst]} {
      break
    }
    set here [$inst findITerm A]
  }
  if {$anchor ne ""} {
    dict lappend groups $anchor $pin
  }
}
set gated {}
set trees {}
dict for {anchor pins} $groups {
  if {[is_buffer $anchor]} {
    lappend trees $anchor
  } else {
    lappend gated {*}$pins
  }
}
if {![llength $gated] || ![llength $trees]} {
  utl::error FLW 964 "clock_tree: [llength $gated] gated registers and [llength $trees] register trees to balance"
}
set target [late_mean $gated]
puts [format "clock_tree: %d registers behind gates, mean late arrival %.3f ns" [llength $gated] $target]
set step 0.1
foreach root $trees {
  set pins [dict get $groups $root]
  set mean [late_mean $pins]
  set count 0
  while {$mean + $step / 2.0 < $target && $count < 20} {
    lassign [[$root findITerm A] getAvgXY] - x y
    set repeater [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$root getName]/A] \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkdelay -net_name clkdelay]
    [sta::sta_to_db_inst $repeater] setSourceType TIMING
    estimate_parasitics -placement
    set later [late_mean $pins]
    set step [expr {max(0.02, $later - $mean)}]
    set mean $later
    incr count
  }
  puts [format "clock_tree: %s, %d registers, %d repeaters ahead, mean late arrival %.3f ns" \
          [$root getName] [llength $pins] $count $mean]
}
