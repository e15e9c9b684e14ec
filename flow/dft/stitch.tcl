# Scan chains stitched in placement order, after global placement

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set design [$block getName]

# Registers left open by the scan replacement
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && [[$inst findITerm SCE] getNet] eq "NULL"} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  utl::error FLW 911 "no unstitched scan registers; was flow/dft/scan_replace.tcl run after the floorplan?"
}

# Scan ports
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 912 "port scan_en not found"
}
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} {
      utl::error FLW 913 "scan_in\[$index\] has no scan_out\[$index\]"
    }
    dict set chain_ports $index [list $bterm $scan_out]
  }
}

# Partition chains
# A chain that enters a partition reaches its scan_in pin from our scan_in port, and leaves
# it by its scan_out pin straight to our scan_out port of the same index.
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_in\[([0-9]+)\]$} $pin -> pin_index]} {
      continue
    }
    # Back from the pin through the port buffers to the scan_in port that feeds it
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL" && $found eq ""} {
      lassign [dft::driver $net] kind term
      if {$kind eq "port"} {
        regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> found
        break
      }
      if {$kind ne "pin" || ![dft::is_buffer [$term getInst]]} {
        break
      }
      set net [[[$term getInst] findITerm A] getNet]
    }
    if {$found eq "" || ![dict exists $chain_ports $found]} {
      utl::error FLW 914 "[$inst getName]/$pin is not fed by a scan_in port"
    }
    # Forward from the scan_out pin through the port buffers to the port it drives
    set out_net [[$inst findITerm "scan_out\[$pin_index\]"] getNet]
    set reached {}
    set net $out_net
    while {$net ne "NULL" && $reached eq ""} {
      foreach bterm [$net getBTerms] {
        regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> reached
      }
      if {$reached ne ""} {
        break
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1 || ![dft::is_buffer [[lindex $loads 0] getInst]]} {
        set loads_text {}
        foreach load $loads {
          lappend loads_text "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
        puts "scan_out trace of [$inst getName]/scan_out\[$pin_index\] stops at net [$net getName], loads: $loads_text"
        break
      }
      set net [[[lindex $loads 0] getInst] findITerm X]
      set net [$net getNet]
    }
    if {$out_net eq "NULL" || $reached ne $found} {
      utl::error FLW 915 "[$inst getName]/scan_out\[$pin_index\] does not drive scan_out\[$found\]"
    }
    dict set partition_pins $found [list $inst $iterm]
  }
}

# Registers and chain ends for the ordering
set order_input [file join $::env(OBJECTS_DIR) scan_order.in]
set order_output [file join $::env(OBJECTS_DIR) scan_order.out]
set stream [open $order_input w]
puts $stream "design $design"
foreach inst $scan_flops {
  set second_stage -
  set q_net [[$inst findITerm Q] getNet]
  if {[regexp {(^|[./])first(\$|$)} [$inst getName]] && $q_net ne "NULL"} {
    foreach iterm [$q_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $scan_flops [$iterm getInst]] >= 0} {
        set second_stage [[$iterm getInst] getName]
      }
    }
  }
  puts $stream "flop [$inst getName] [dft::center [$inst getBBox]] $second_stage"
}
dict for {index ports} $chain_ports {
  lassign $ports scan_in scan_out
  set head [dft::center [$scan_in getBBox]]
  set out [dft::center [$scan_out getBBox]]
  if {[dict exists $partition_pins $index]} {
    lassign [dict get $partition_pins $index] inst iterm
    puts $stream "chain $index $head [dft::center [$iterm getBBox]] [$inst getName] [[$iterm getMTerm] getName] $out"
  } else {
    puts $stream "chain $index $head $out - -"
  }
}
set partitions {}
dict for {index pin} $partition_pins {
  set inst [lindex $pin 0]
  if {[lsearch -exact $partitions $inst] < 0} {
    lappend partitions $inst
    set box [$inst getBBox]
    puts $stream "block [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
}
close $stream

set report [file join $::env(REPORTS_DIR) scan_chains.json]
set order_command [list python3 [file join [file dirname [info script]] chain_order.py] \
  $order_input $order_output $report]
if {[dict size $partition_pins] > 0} {
  if {![info exists ::env(DFT_PARTITION_CHAINS)]} {
    utl::error FLW 916 "DFT_PARTITION_CHAINS must name the partition's scan chain report"
  }
  lappend order_command --partition-report $::env(DFT_PARTITION_CHAINS)
}
if {[catch {exec {*}$order_command} message]} {
  utl::error FLW 917 "chain ordering failed: $message"
}
puts $message

# Connections
# Scan-in from the previous register's Q, scan enable from scan_en, and a lockup latch behind
# the last register of each run, clocked like that register. A partition chain sits inside
# its segment where the order puts it ("@" in the order).
set ::scan_en_net [dft::port_load_net $scan_en]
set ::latch_master [$db findMaster sg13g2_dllrq_1]
set ::tie_master [$db findMaster sg13g2_tiehi]
set ::port_gate_master [$db findMaster sg13g2_and2_1]
set ::port_buffer_master [$db findMaster sg13g2_buf_4]

# Registers in order from a net, then the lockup latch; returns the latch's Q net
proc stitch_run {names net latch_name} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $::scan_en_net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_q"]
      $q connect $net
    }
  }

  # Lockup latch, transparent while the clock is low, so the next register or port sees
  # this run's last bit for the whole low phase
  set location [$inst getLocation]
  set latch [odb::dbInst_create $block $::latch_master $latch_name]
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  set tie [odb::dbInst_create $block $::tie_master "${latch_name}_tie"]
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block "${latch_name}_reset_b"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
  set q_net [odb::dbNet_create $block "${latch_name}_q"]
  [$latch findITerm Q] connect $q_net
  return $q_net
}

# The port takes a run's latch through an AND with scan_en and a port buffer, at the core edge
# nearest the port, so that it is low outside shift. A chain can end on a register without a
# reset, and its port would otherwise be unknown after reset. The legalizer moves both cells
# onto a row.
proc gate_port {scan_out latch_name q_net} {
  set block [ord::get_db_block]
  set location [dft::core_point_near [$scan_out getBBox]]
  set port_buffer [odb::dbInst_create $block $::port_buffer_master "${latch_name}_port_buffer"]
  $port_buffer setLocation {*}$location
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm X] connect [dft::port_driver_net $scan_out]
  set gated [odb::dbNet_create $block "${latch_name}_gated"]
  [$port_buffer findITerm A] connect $gated
  set port_gate [odb::dbInst_create $block $::port_gate_master "${latch_name}_port_gate"]
  $port_gate setLocation {*}$location
  $port_gate setPlacementStatus PLACED
  [$port_gate findITerm X] connect $gated
  [$port_gate findITerm B] connect $::scan_en_net
  [$port_gate findITerm A] connect $q_net
}

# Frees the net that drives a scan_out port from its driver: a tie cell until now, or the
# partition pin that the chain used to end on
proc free_port_driver {scan_out allowed} {
  lassign [dft::driver [dft::port_driver_net $scan_out]] kind driver
  if {$kind ne "pin"} {
    return
  }
  set driver_inst [$driver getInst]
  if {[[$driver_inst getMaster] getName] eq "sg13g2_tielo"} {
    $driver disconnect
    odb::dbInst_destroy $driver_inst
  } elseif {$driver eq $allowed} {
    $driver disconnect
  } else {
    utl::error FLW 918 "[$scan_out getName] is driven by [$driver_inst getName], not a tie cell"
  }
}

set stream [open $order_output r]
while {[gets $stream line] >= 0} {
  set fields [split $line]
  set index [lindex $fields 1]
  set split [lsearch -exact $fields "@"]
  if {$split < 0} {
    set before [lrange $fields 2 end]
    set after {}
  } else {
    set before [lrange $fields 2 [expr {$split - 1}]]
    set after [lrange $fields [expr {$split + 1}] end]
  }
  lassign [dict get $chain_ports $index] scan_in scan_out
  set net [dft::port_load_net $scan_in]

  if {![dict exists $partition_pins $index]} {
    if {[llength $before] > 1} {
      free_port_driver $scan_out NULL
      set latch_name [lindex $before 0]
      gate_port $scan_out $latch_name [stitch_run [lrange $before 1 end] $net $latch_name]
    }
    continue
  }

  lassign [dict get $partition_pins $index] partition partition_pin
  if {[llength $before] > 1} {
    $partition_pin disconnect
    set latch_name [lindex $before 0]
    $partition_pin connect [stitch_run [lrange $before 1 end] $net $latch_name]
  }
  if {[llength $after] > 1} {
    set partition_out [$partition findITerm [string map {scan_in scan_out} [[$partition_pin getMTerm] getName]]]
    free_port_driver $scan_out $partition_out
    set net [odb::dbNet_create $block "[$partition getName]_[string map {[ _ ] {}} [[$partition_out getMTerm] getName]]_scan"]
    $partition_out connect $net
    set latch_name [lindex $after 0]
    gate_port $scan_out $latch_name [stitch_run [lrange $after 1 end] $net $latch_name]
  }
}
close $stream

# Port buffers beside their ports. Port buffering placed the buffer of each scan port that fed a
# partition pin before the stitch beside that pin, up to 1,000 um from the port, and the chain
# then ran from the port to the buffer and back: 13.9 mm of the 168 mm of routed scan wiring of
# run signoff-9, on chains 8 to 11. The legalizer moves them onto a row.
set moved 0
dict for {index ports} $chain_ports {
  foreach port $ports {
    set location [dft::core_point_near [$port getBBox]]
    foreach buffer [dft::port_buffers $port] {
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "Scan port buffers moved beside their ports: $moved"
puts "Scan chain report: $report"
