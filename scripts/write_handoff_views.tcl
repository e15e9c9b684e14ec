# Netlists and LEF abstract of one level from its final database, timing model from its netlist

source [file join [file dirname [info script]] sta_load.tcl]

set design [setting DESIGN]
set view [setting VIEW]
set out [setting OUT]
set stem [setting LOG_STEM [file rootname $out]]

# The timing model is written by OpenSTA from the hand-off netlist, since OpenROAD's
# write_timing_model leaves out the clocked arc of an output that an input also reaches
# through logic (s_axil_arready from axil_rst_n, for one)
if {$view eq "liberty"} {
  link_netlists $design [setting LIBS] [list [setting NETLIST]] $stem.link.log
} else {
  read_db [setting ODB]
  set block [ord::get_db_block]
  if {[$block getName] ne $design} {
    error "[setting ODB] holds [$block getName], not $design"
  }
}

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
      set arrival [expr {([$end data_arrival_time] - $launch) * 1e9}]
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
  puts "write_handoff_views: $changed clocked output tables timed again at [llength $loads] loads"
}

switch $view {
  netlist {
    # Names as in the sign-off command's extraction, which the netlist is read with
    puts "write_handoff_views: [plain_layout_names $block] names with escaped slashes made plain"

    # Fill, tap and decap cells have no signal pins and stay out of both netlists
    set physical {}
    foreach master [lsort -unique [lmap instance [$block getInsts] { $instance getMaster }]] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
    write_verilog -remove_cells $physical $out.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out.pg.v
  }

  abstract {
    write_abstract_lef -bloat_occupied_layers $out
  }

  liberty {
    # Constraints of every mode at once, with no case analysis (mode "view"). The port drivers
    # are left out, since the model would count a driver's delay into every arc, the clock's
    # too.
    set ::env(SIGNOFF_MODE) view
    set ::clock_tree_built 1
    rename ::set_driving_cell ::handoff_set_driving_cell
    proc ::set_driving_cell {args} {}

    # write_timing_model gives arcs only for clocks defined at ports, so a generated clock
    # (axil_clk) is left out here and its registers are clocked by the master through the
    # gate. Its budgets count from the master instead, and the model holds no budgets anyway.
    set ::generated_masters {}
    rename ::create_generated_clock ::handoff_create_generated_clock
    proc ::create_generated_clock {args} {
      set name [lindex $args [lsearch -exact $args -name]+1]
      set source [get_full_name [lindex [lindex $args [lsearch -exact $args -source]+1] 0]]
      foreach clock [all_clocks] {
        if {$source in [lmap pin [$clock sources] { get_full_name $pin }]} {
          dict set ::generated_masters $name [get_name $clock]
        }
      }
      if {![dict exists $::generated_masters $name]} {
        error "no clock at $source, the source of $name"
      }
    }

    # The SDC sources /opt/signoff/sdc.tcl, which defines at_mean_arrival, so the wrapper goes
    # on after it
    proc wrap_mean_arrival {args} {
      if {[info procs ::at_mean_arrival] eq "" || [string match *generated_masters* [info body ::at_mean_arrival]]} {
        return
      }
      rename ::at_mean_arrival ::handoff_at_mean_arrival
      proc ::at_mean_arrival {clock} {
        if {[dict exists $::generated_masters $clock]} {
          set clock [dict get $::generated_masters $clock]
        }
        ::handoff_at_mean_arrival $clock
      }
    }
    trace add execution source leave wrap_mean_arrival

    set here [pwd]
    cd [setting PROJECT_ROOT]
    source [setting SDC]
    cd $here
    trace remove execution source leave wrap_mean_arrival
    rename ::set_driving_cell {}
    rename ::handoff_set_driving_cell ::set_driving_cell
    rename ::create_generated_clock {}
    rename ::handoff_create_generated_clock ::create_generated_clock

    # Parasitics after the loads, so that the reduced nets see them
    read_spef_checked [setting SPEF] $stem.spef.log
    set_propagated_clock [all_clocks]

    # write_timing_model counts the source latency into the model
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name $design -cell_name $design $stem.model

    # write_timing_model takes a clocked output's table from the driving cell's own table
    # against the load at the port, which leaves out the wire between the driver and the
    # port (0.20 ns at slow on the partition's drain_rdata outputs). Those tables are timed
    # again here, all at the loads of one index.
    retime_output_tables $stem.model $out [setting SPEF] $stem
  }

  default {
    error "VIEW must be netlist, abstract or liberty, not $view"
  }
}
