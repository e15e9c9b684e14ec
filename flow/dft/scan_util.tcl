# Netlist tracing shared by the scan scripts

namespace eval dft {}

# Buffers and inverters that a trace passes through
proc dft::is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc dft::is_inverter {inst} {
  return [string match {sg13g2_inv_*} [[$inst getMaster] getName]]
}

proc dft::is_clock_gate {inst} {
  return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

proc dft::driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

# Clock source of a clock pin: the port or pin at the root of its buffers, inverters and
# clock gates, and whether the edge is inverted on the way
proc dft::clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne ""} {
    lassign [dft::driver $net] kind term
    if {$kind eq "port"} {
      return [list [$term getName] $inverted]
    }
    if {$kind eq "none"} {
      return [list {} $inverted]
    }
    set inst [$term getInst]
    if {[dft::is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[dft::is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[dft::is_inverter $inst]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "[$inst getName]/[[$term getMTerm] getName]" $inverted]
    }
  }
  return [list {} $inverted]
}

# Net that a port drives, past the buffers that port buffering put behind it
proc dft::port_load_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![dft::is_buffer $inst]} {
      return $net
    }
    set net [[$inst findITerm X] getNet]
  }
}

# Net that drives a port, before the buffers that port buffering put in front of it
proc dft::port_driver_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    lassign [dft::driver $net] kind term
    if {$kind ne "pin"} {
      return $net
    }
    set inst [$term getInst]
    if {![dft::is_buffer $inst] || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Buffers between a port and the net that port_load_net or port_driver_net returns, port first
proc dft::port_buffers {bterm} {
  set buffers {}
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    while {1} {
      set loads [$net getITerms]
      if {[llength $loads] != 1 || ![dft::is_buffer [[lindex $loads 0] getInst]]} {
        return $buffers
      }
      set inst [[lindex $loads 0] getInst]
      lappend buffers $inst
      set net [[$inst findITerm X] getNet]
    }
  }
  while {1} {
    lassign [dft::driver $net] kind term
    if {$kind ne "pin"} {
      return $buffers
    }
    set inst [$term getInst]
    if {![dft::is_buffer $inst] || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
      return $buffers
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}

proc dft::center {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A point inside the core, 5 um in from its edge, nearest the centre of a box
proc dft::core_point_near {box} {
  set core [[ord::get_db_block] getCoreArea]
  set inset [ord::microns_to_dbu 5]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
  return [list $x $y]
}
