# Clocked output tables of a timing model, timed again from the netlist with its parasitics.
# write_timing_model takes a clocked output's table from the driving cell's own table against
# the load at the port, which leaves out the wire between the driver and the port (0.20 ns at
# slow on the partition's drain_rdata outputs, run signoff-1). retime_output_tables replaces
# those tables. Needs read_spef_checked from sta_load.tcl.

# Clocked output arcs of a model, timed from the netlist: the arrival at the port after the
# launching edge and the slew there, for each load of the table's index
proc clock_port {clock} {
  set source [lindex [$clock sources] 0]
  if {[llength [$clock sources]] != 1 || ![$source is_top_level_port]} {
    error "clock [get_name $clock] is not defined at one port"
  }
  get_full_name $source
}

proc output_timing {port} {
  set found {}
  foreach transition {rise fall} {
    foreach end [sta::find_timing_paths -path_delay max -${transition}_to $port -group_path_count 1000 \
                   -endpoint_path_count 1000] {
      set clock [get_property $end startpoint_clock]
      if {$clock in {NULL {}} || [[get_property $end startpoint] is_top_level_port]} continue
      if {![regexp {^\S+ \S+ \S+ \S+ ([v^]) } [[$end path] tag] -> mark]} {
        error "cannot read the launching edge of the path to [get_full_name $port]"
      }
      set edge [dict get {^ rising v falling} $mark]
      set launch [lindex [$clock waveform] [expr {$edge eq "rising" ? 0 : 1}]]
      set key [list [clock_port $clock] ${edge}_edge cell_$transition]
      set arrival [expr {([[$end path] arrival] - $launch) * 1e9}]
      if {![dict exists $found $key] || $arrival > [dict get $found $key]} {
        dict set found $key $arrival
      }
    }
    foreach edge {rising_edge falling_edge} {
      foreach clock [all_clocks] {
        dict set found [list [clock_port $clock] $edge ${transition}_transition] [get_property $port slew_max_$transition]
      }
    }
  }
  return $found
}

# The model's clocked output tables, each line's role in them as {pin related type table}
proc clocked_output_lines {lines} {
  set roles {}
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^\s*\}} $line]} {
      set table ""
    }
    lappend roles [expr {$type in {rising_edge falling_edge} && $table ne "" ? [list $pin $related $type $table] : {}}]
  }
  return $roles
}

proc retime_output_tables {model out spef stem} {
  set channel [open $model]
  set lines [split [read $channel] \n]
  close $channel
  set roles [clocked_output_lines $lines]

  # One index for every clocked output table, the one most of them have
  set counts {}
  foreach line $lines role $roles {
    if {[llength $role] && [regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
      dict incr counts $text
    }
  }
  if {![dict size $counts]} {
    error "$model has no clocked output table"
  }
  set index [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set loads [lmap value [split $index ,] { string trim $value }]

  # Delays before derating, as the model holds them. The nets' reduced models keep the load
  # they were made with, so the parasitics are read again after each change of load.
  unset_timing_derate
  foreach clock [all_clocks] {
    set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
  }
  set timing {}
  foreach load $loads {
    set_load $load [all_outputs]
    read_spef_checked $spef $stem.spef.log
    foreach port [all_outputs] {
      dict set timing [get_full_name $port] $load [output_timing $port]
    }
  }

  # Rewrite those tables
  set written {}
  set changed 0
  foreach line $lines role $roles {
    if {[llength $role] && [regexp {^(\s*)index_1\(} $line -> indent]} {
      set line "${indent}index_1(\"$index\");"
    } elseif {[llength $role] && [regexp {^(\s*)values\(} $line -> indent]} {
      lassign $role pin related type table
      set values {}
      foreach load $loads {
        set key [list $related $type $table]
        if {![dict exists $timing $pin $load $key]} {
          error "no path from the $type of $related to $pin for its $table table"
        }
        lappend values [format %.5f [dict get $timing $pin $load $key]]
      }
      set line "${indent}values(\"[join $values ,]\");"
      incr changed
    }
    lappend written $line
  }
  set channel [open $out w]
  puts -nonewline $channel [join $written \n]
  close $channel
  puts "output_tables: $changed clocked output tables timed again at [llength $loads] loads"
}
