# ECO on the routed database: slew, load and hold repair on the sign-off parasitics
# Reads ECO_SOURCE (a routed 6_final.odb) and the sign-off command's SPEF in ECO_SPEF_DIR, and
# writes 6_1_fill.odb of this flow variant for the final report and GDS.

# ECO_PHASE splits the stage into two sessions for a level whose hold repair needs one corner
# alone: "hold" repairs hold with the corners that this session loads (CORNERS = fast) and writes
# 6_0_eco_hold.odb with the names of the nets it changed; "after_hold" starts from that database
# and runs the rest without a hold repair. "slew" starts again from the stage's own result,
# 6_2_slew_in.odb, on its sign-off extraction, and puts a buffer at the driver of each net that
# is over its slew or load limit there (buffer_limit_violators). "slew_hold" does the same on the
# slew phase's result, 6_3_hold_in.odb, and its sign-off extraction, and repairs hold too, with the
# corners that the session loads (CORNERS = slow at the top). Unset, one session runs it all.
# With slow and fast loaded in one session, OpenSTA gives the generated clock axil_clk the slow
# corner's latency up to its gate at the fast corner too, 1.55 ns for 0.72: the hold repair of
# run signoff-9 stalled at -0.774 ns on window register scan inputs that the fast corner alone
# times at +0.07 ns, and repaired none of the SRAM inputs behind them (finding P35).
if {[info exists ::env(ECO_PHASE)]} {
  set ::eco_phase $::env(ECO_PHASE)
} else {
  set ::eco_phase all
}
if {$::eco_phase ni {all hold after_hold slew slew_hold}} {
  utl::error FLW 934 "ECO_PHASE must be hold, after_hold, slew or slew_hold, not $::eco_phase"
}
set ::eco_changed_nets $::env(RESULTS_DIR)/6_0_eco_hold.nets

source $::env(SCRIPTS_DIR)/load.tcl
if {$::eco_phase eq "after_hold"} {
  load_design 6_0_eco_hold.odb 6_0_eco_hold.sdc
} elseif {$::eco_phase eq "slew"} {
  load_design 6_2_slew_in.odb 6_2_slew_in.sdc
} elseif {$::eco_phase eq "slew_hold"} {
  load_design 6_3_hold_in.odb 6_3_hold_in.sdc
} else {
  load_design 6_0_eco_in.odb 6_0_eco_in.sdc
}
set ::clock_tree_built 1
# The top keeps the SDC that its flow wrote. Its register bus inputs have input delays against
# two reference pins, and reading the project's SDC over them crashed OpenSTA (run signoff-9).
if {!([info exists ::env(ECO_WRITTEN_SDC_ONLY)] && $::env(ECO_WRITTEN_SDC_ONLY))} {
  read_sdc $::env(SFD_SDC)
}
set_propagated_clock [all_clocks]

# Sign-off parasitics, one file a corner
foreach corner $::env(CORNERS) {
  set matches [glob -nocomplain [file join $::env(ECO_SPEF_DIR) "${corner}_*.spef"]]
  if {[llength $matches] != 1} {
    utl::error FLW 931 "ECO_SPEF_DIR has [llength $matches] SPEF files for corner $corner"
  }
  read_spef -corner $corner [lindex $matches 0]
}

# Nets that the repairs make or change are estimated from their placement. With no source they
# got no wire at all (EST-0027), so the repeaters put ahead of 1 mm wires drove up to 352 fF
# against their 300 fF limit once routed (finding P20). The read parasitics stay on the rest.
est::set_parasitics_src placement

# The nets that the hold session made have no parasitics until the route, and those it changed
# keep the base route's extraction: est::estimate_parasitic_net on them crashed OpenSTA (signal
# 11 in computeAverageCutResistance, run top-eco-2). The hold session's buffers sit beside their
# loads, so their new nets are short; the route and sign-off's extraction then time them all.
if {$::eco_phase eq "after_hold"} {
  set stream [open $::eco_changed_nets]
  set changed [llength [split [string trim [read $stream]] "\n"]]
  close $stream
  puts "ECO: $changed nets made or changed by the hold session, timed on the base extraction"
}

# A net's pins with their cells' places and masters. A cell resized in place changes its pins'
# shapes, so its nets are routed again too: without the master, 58 cells resized in place kept
# their old wires on the new pins (run signoff-5).
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A buffer for each output port that a logic cell drives, beside the port. The top's own scan
# outputs were stitched with an AND at the port before they got their buffer (run top-route-4).
proc buffer_output_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu 5]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [string match {sg13g2_buf_*} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set buffer [odb::dbInst_create $block $master "eco_port_buffer_$added"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "eco_port_net_$added"]
    foreach iterm [$net getITerms] {
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    incr added
  }
  puts "Output port buffers added: $added"
}

source [file join [file dirname [info script]] antenna_repair.tcl]

# Pins over their max_slew or max_capacitance limit at any loaded corner, read from
# report_check_types; a line that is neither a heading nor a violator stops the stage
proc limit_violator_pins {} {
  set report [file join $::env(REPORTS_DIR) eco_slew_violators.rpt]
  report_check_types -max_slew -max_capacitance -violators -digits 4 -no_line_splits > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set pins {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+$|Scene:|Corner:)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+(-[0-9.e+-]+) \(VIOLATED\)$} $line -> pin slack]} {
      utl::error FLW 935 "unparsed line in $report: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# A buffer at the driver of each net over its slew or load limit on the sign-off extraction
# repair_design leaves a net whose routed wire is much longer than its placement: in run
# signoff-11 the route from u_ifft/u_sram0/_392_ (o21ai_1, the only size) to data_q[39] went
# about 1 mm round an obstacle for 234 um between the pins, 182 fF, and repair_design, which
# plans on the estimate, changed nothing on it. A buffer beside the driver drives the routed wire.
proc buffer_limit_violators {} {
  set block [ord::get_db_block]
  set pins [limit_violator_pins]
  set nets {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 936 "limit violator $name is not a pin of an instance"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  set added 0
  dict for {name net} $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 937 "net $name over a limit has no instance driver"
    }
    lassign [$driver getAvgXY] ok x y
    if {!$ok} {
      set location [[$driver getInst] getLocation]
      lassign $location x y
    }
    # insert_buffer appends a number to the names that it is given
    set buffer [insert_buffer -buffer_cell $::env(ECO_LIMIT_BUFFER) -net $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_limit_buffer -net_name eco_limit_net]
    puts "ECO: buffer [get_full_name $buffer] ($::env(ECO_LIMIT_BUFFER)) after [[$driver getInst] getName]/[[$driver getMTerm] getName] on $name"
    incr added
  }
  puts "ECO: [llength $pins] pins over a limit on [dict size $nets] nets, $added buffers added"
}

# Signal nets on the macro pins within reach of the macro pins of a net
# A net rerouted to an SRAM pin met the other nets' wires there and found no access point
# (DRT-1231, run signoff-5), so the nets of the neighbouring pins are routed again with it.
proc macro_neighbours {net reach} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || $other_net eq $net || [$other_net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      lassign [$other getAvgXY] ok other_x other_y
      if {$ok && abs($other_x - $x) + abs($other_y - $y) <= $reach} {
        lappend found $other_net
      }
    }
  }
  return $found
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# Detailed route of the nets without wires
# A detailed route that stops on a pin without access point (DRT-1231) leaves the router's own
# state behind in this session: a second route here, of every net of the top from its guides,
# stalled near 7,400 violations from its 4th pass on, where the same route in a session of its
# own came to 1,051 at its 4th pass, as the base route did (run top-eco-1). So that error stops
# the stage; a level whose incremental route meets it routes every net (ECO_ROUTE_ALL).
proc route_changed {args} {
  if {![catch {detailed_route {*}$args} message]} {
    return
  }
  if {$message eq "DRT-1231"} {
    utl::error FLW 933 "ECO detailed route found a pin without access point; set ECO_ROUTE_ALL = 1 for this level"
  }
  error "detailed route failed: $message"
}

# The clock tree's non-default rules taken off before the detailed route
# Read in a session of its own, the routed top breaks them at its tree cells' own pins: the
# detailed router found 1,857 spacing violations on the routed database of run signoff-5, all on
# nets with such a rule (876 on Metal1 between the rail and a tree buffer's pin), where the route
# that made it had ended with none. No rule took them, so the ECO's route kept them and stalled.
# The routed wires keep their width; nets routed again here get the default width and spacing.
proc clear_tree_rules {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "Non-default rules taken off $cleared nets before the detailed route"
}

# Every net of the level routed globally again, as the flow's own global route does
# The whole-top detailed route from the base route's guides, with new guides for the changed
# nets only, did not converge: 22 violations after 43 passes in run signoff-7, and 35 after 27
# passes where only the changed nets and those at macro pins were routed again (probe on the
# same layout). In the probe, the violations at pass 5 were all Metal4, Metal5 and TopMetal1
# shorts and spacings over the north FFT SRAM u_ifft/u_sram0, on nets that cross it, most of
# them new or changed (hold buffers, SRAM input buffers), against the SRAM's Metal4 supply pins.
# The incremental global route of a session that did not make the first route gave those nets
# guides over the SRAM where the kept nets already filled the tracks, where the flow's base
# route, from one global route of every net, ended with no violation at its 8th pass. So every
# wire is taken up and the flow's own sequence runs again: pin access, a global route of every
# net with the flow's arguments, the global route hook (antenna repair with its margin) and the
# detailed route hook (overflow guard, unmarked guides).
proc route_all_global {round} {
  set block [ord::get_db_block]
  set taken 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      incr taken [destroy_wire $net]
    }
  }
  puts "ECO round $round: ECO_ROUTE_ALL, $taken wires taken up, every net routed globally again"
  pin_access
  set ::global_route_congestion_report $::env(REPORTS_DIR)/congestion_eco_full_$round.rpt
  global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)
  # The antenna repair's routes after a full route with no overflow may not overflow, and the
  # route that ends the global route hook stops on any track left over (GRT-0116). In run
  # signoff-10 that stopped the top's ECO after 302 jumpers and 20 diodes on a full route with
  # none. Here the route is then made again with overflow allowed, and the detailed route hook
  # counts what it leaves against GRT_OVERFLOW_LIMIT and prints it.
  foreach hook {POST_GLOBAL_ROUTE_TCL PRE_DETAIL_ROUTE_TCL} {
    if {![info exists ::env($hook)] || $::env($hook) eq ""} {
      continue
    }
    puts "ECO round $round: $hook"
    if {[catch {source $::env($hook)} message]} {
      if {$hook ne "POST_GLOBAL_ROUTE_TCL" || ![string match {*GRT-0116*} $message]} {
        error $message
      }
      puts "ECO round $round: the antenna repair's routes left overflow (GRT-0116), routed again with overflow allowed"
      set ::global_route_overflow 1
      global_route -start_incremental
      global_route -end_incremental
    }
  }
}

# Repairs on the present parasitics, then the changed nets routed again
proc eco_round {round} {
  set block [ord::get_db_block]
  puts "ECO round $round: setup [sta::worst_slack_cmd max], hold [sta::worst_slack_cmd min]"
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set before [$net getName] [net_shape $net]
    }
  }

  global_route -start_incremental
  if {$::eco_phase in {slew slew_hold}} {
    buffer_limit_violators
    if {$::eco_phase eq "slew_hold"} {
      repair_timing_helper -hold
      puts "ECO round $round after the hold repair: setup [sta::worst_slack_cmd max], hold [sta::worst_slack_cmd min]"
    }
  } else {
    buffer_output_ports
    repair_design_helper
    repair_timing_helper -setup
    if {$::eco_phase eq "all"} {
      repair_timing_helper -hold
    }
  }
  # Antennas of the routed wires, where the flow left them to this stage
  if {[check_antennas]} {
    repair_antennas_legalized
  }
  detailed_placement
  check_placement -verbose

  # New and changed nets lose their wires, so the router takes them again
  set rerouted 0
  set neighbours {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_shape $net]} {
      continue
    }
    destroy_wire $net
    foreach neighbour [macro_neighbours $net [ord::microns_to_dbu 10]] {
      lappend neighbours $neighbour
    }
    incr rerouted
  }
  set opened 0
  foreach net [lsort -unique $neighbours] {
    incr opened [destroy_wire $net]
  }
  puts "ECO round $round: $rerouted nets to route, and $opened beside their macro pins"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  # The top's incremental route stopped at an SRAM pin off the routing grid on a net that it
  # kept (DRT-1231, runs signoff-5 and top-eco-1), so the top routes every net again
  if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
    route_all_global $round
  }
  if {$rerouted == 0} {
    return 0
  }

  # A level routed again from a global route of every net keeps the rules, as its base route did
  if {!([info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL))} {
    clear_tree_rules
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -verbose 1 -drc_report_iter_step 5]
  route_changed {*}$route_args
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas_legalized
    puts "ECO round $round: [unmark_congested_guides] guides marked congested by the antenna repair, unmarked"
    route_changed {*}$route_args
    incr antenna_rounds
  }
  return $rerouted
}

# The setup repair keeps the buffers that the slew repair has just put in, and a buffer may
# grow past its footprint
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(MATCH_CELL_FOOTPRINT) 0

# Hold session: hold repair on the base route's extraction with the fast corner alone, then the
# database and the names of the nets whose pins changed for the session after it
proc eco_hold_session {} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set before [$net getName] [net_shape $net]
    }
  }
  puts "ECO hold session at $::env(CORNERS): setup [sta::worst_slack_cmd max], hold [sta::worst_slack_cmd min]"
  repair_timing_helper -hold
  detailed_placement
  check_placement -verbose
  puts "ECO hold session after repair: setup [sta::worst_slack_cmd max], hold [sta::worst_slack_cmd min]"
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_shape $net]} {
      lappend changed $name
    }
  }
  set stream [open $::eco_changed_nets w]
  puts $stream [join $changed "\n"]
  close $stream
  puts "ECO hold session: [llength $changed] nets made or changed"
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_hold.odb
  file copy -force $::env(RESULTS_DIR)/6_0_eco_in.sdc $::env(RESULTS_DIR)/6_0_eco_hold.sdc
}

# One round, then fill and supplies. A second round on parasitics from extract_parasitics found
# nothing more, and that extraction drops the router's patches from the database (Metal2 minimum
# area at sign-off).
proc eco_repair_and_route {} {
  source $::env(FASTROUTE_TCL)
  if {[info exists ::env(ECO_ROUTE_SETTINGS)]} {
    source $::env(ECO_ROUTE_SETTINGS)
  }
  eco_round 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    utl::error FLW 932 "ECO left unrouted nets"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  set sdc [dict get {all 6_0_eco_in.sdc after_hold 6_0_eco_in.sdc slew 6_2_slew_in.sdc \
    slew_hold 6_3_hold_in.sdc} $::eco_phase]
  file copy -force $::env(RESULTS_DIR)/$sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}

remove_fillers
if {$::eco_phase eq "hold"} {
  eco_hold_session
} else {
  eco_repair_and_route
}
