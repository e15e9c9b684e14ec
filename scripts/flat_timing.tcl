# Flat static timing of sfd_top with every sfd_chan copy linked in, one corner and mode a session

source [file join [file dirname [info script]] sta_load.tcl]

proc unique_ends {ends} {
  set worst {}
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set slack [$end slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  return $worst
}

if {[catch {

  # Inputs
  set corner [setting CORNER]
  set mode [setting MODE func]
  set top_netlist [setting TOP_NETLIST]
  set partition_netlist [setting PARTITION_NETLIST]
  set partition_spef [setting PARTITION_SPEF]
  set sdc [setting TOP_SDC]
  set summary [setting SUMMARY]
  file delete -force $summary
  set ::partitions [setting PARTITION_INSTANCES "u_chan0 u_chan1 u_chan2 u_chan3"]
  set max_unannotated [setting MAX_UNANNOTATED 0]

  # The top's SPEF may be left out only in a test run before the top is routed
  set skip_top_spef [expr {[setting SKIP_TOP_SPEF 0] eq "1"}]
  if {$skip_top_spef} {
    set top_spef ""
    set top_parasitics "none (test run)"
    puts "flat_timing: TEST RUN, no SPEF for the top's own nets"
  } else {
    set top_spef [setting TOP_SPEF]
    set top_parasitics read
  }

  if {$mode ni {func scan_shift scan_capture mbist}} {
    error "MODE $mode is none of func, scan_shift, scan_capture, mbist"
  }
  set stdcell_corner [corner_name $corner]
  set libraries [corner_libraries $corner]
  require_files [concat $libraries $top_netlist $partition_netlist $top_spef $partition_spef $sdc]
  check_spef_designs [list $top_spef sfd_top $partition_spef sfd_chan]

  puts "flat_timing: corner $corner ($stdcell_corner), mode $mode"
  set started [clock seconds]

  # Libraries and netlists
  link_netlists sfd_top $libraries [list $partition_netlist $top_netlist] [file rootname $summary].link.log
  check_partition_copies 1 "is no sfd_chan netlist" "the top"
  puts "flat_timing: [llength [get_cells -hierarchical -quiet *]] instances, [llength [all_registers]] registers"

  # Parasitics
  set unmatched [read_parasitics $top_spef [file rootname $summary].spef_top.log $partition_spef [file rootname $summary]]

  # Annotation, by the level of each net that has no parasitics. A load that lacks them on
  # a net driven from another level is counted for the boundary, which needs both SPEFs.
  set unannotated {}
  foreach scope [concat top $::partitions boundary] {
    dict set unannotated $scope {}
  }
  foreach {driver load} [unannotated_pins] {
    if {$load eq ""} {
      dict lappend unannotated [level $driver] $driver
      continue
    }
    set scope [level $load]
    if {$scope ne [level $driver]} {
      set scope boundary
    }
    dict lappend unannotated $scope $load
  }

  set failed {}
  dict for {scope names} $unannotated {
    set unmatched_count [expr {[dict exists $unmatched $scope] ? [dict get $unmatched $scope] : 0}]
    if {$scope in {top boundary} && $skip_top_spef} {
      puts "flat_timing: annotation of $scope: not checked in a test run ([llength $names] pins without parasitics)"
      continue
    }
    puts "flat_timing: annotation of $scope: [llength $names] pins without parasitics, $unmatched_count SPEF names not in the netlist"
    foreach name [lrange $names 0 49] {
      puts "  unannotated $name"
    }
    if {[llength $names] > $max_unannotated || $unmatched_count > $max_unannotated} {
      lappend failed $scope
    }
  }
  if {[llength $failed]} {
    error "parasitics incomplete for [join $failed {, }] (at most $max_unannotated unannotated or unmatched allowed), see [file rootname $summary].spef_*.log"
  }

  # The top's hand-off constraints of this mode and corner, whose port budgets are resolved
  # against the top's own clock arrival
  set sdc_log [file rootname $summary].sdc.log
  log_begin $sdc_log
  read_sdc $sdc
  log_end
  set channel [open $sdc_log]
  set warnings [regexp -all -line {^Warning} [read $channel]]
  close $channel
  if {$warnings} {
    error "$warnings warnings reading $sdc, see $sdc_log"
  }
  set_propagated_clock [all_clocks]
  puts "flat_timing: constraints from $sdc"

  # Clear arcs are timed, since the synchronized resets clear registers that another reset
  # domain samples, and the cleared value must settle within the cycle like any other data
  set ::sta_preset_clr_arcs_enabled 1
  # Each synchronizer's output register, with any copy that the flow's repairs cloned from it
  set reset_registers {}
  foreach pattern [setting RESET_REGISTERS "u_clk_rst/u_core_reset_sync/q* u_clk_rst/u_axil_reset_sync/q*"] {
    set found [get_cells $pattern]
    if {![llength $found]} {
      error "no synchronized reset register matches $pattern"
    }
    lappend reset_registers {*}$found
  }

  # Paths through any partition port cross the boundary between levels
  set boundary {}
  foreach instance $::partitions {
    lappend boundary {*}[get_pins $instance/*]
  }

  # Slack by endpoint
  set rows {}
  foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    foreach paths {all crossing reset} {
      set through [dict get [list all {} crossing [list -through $boundary] reset [list -from $reset_registers]] $paths]
      set ends [find_timing_paths -path_delay $delay {*}$through -sort_by_slack \
                  -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.0]
      set worst [unique_ends $ends]
      set violating 0
      set tns 0.0
      dict for {pin slack} $worst {
        if {$slack < 0} {
          incr violating
          set tns [expr {$tns + $slack}]
        }
      }
      if {[llength $ends]} {
        set wns [[lindex $ends 0] slack]
      } else {
        set top_end [lindex [find_timing_paths -path_delay $delay {*}$through -sort_by_slack -group_path_count 1] 0]
        set wns [expr {$top_end eq "" ? "" : [$top_end slack]}]
      }
      if {$wns eq ""} {
        set wns_text none
        set status "no paths"
      } else {
        set wns_text [format %.4f [sta::time_sta_ui $wns]]
        set status [expr {$violating ? "VIOLATED" : "met"}]
      }
      lappend rows [list $corner $mode $check $paths $wns_text [format %.4f [sta::time_sta_ui $tns]] $violating $status $top_parasitics]
      puts "flat_timing: $check $paths: WNS $wns_text ns, TNS [format %.4f [sta::time_sta_ui $tns]] ns, $violating violating endpoints"

      # Worst five paths, with their levels
      set shown [lrange [find_timing_paths -path_delay $delay {*}$through -sort_by_slack \
                           -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint] 0 4]
      puts "\n==== $check, $paths paths, worst [llength $shown]"
      foreach end $shown {
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [$end pin]]
        puts "---- [format %.4f [sta::time_sta_ui [$end slack]]] ns from [level $from] to [level $to]"
      }
      sta::report_path_ends $shown
    }
  }

  # Summary
  set channel [open $summary w]
  puts $channel [join {corner mode check paths wns_ns tns_ns violating_endpoints status top_parasitics} \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  puts "flat_timing: summary in $summary, [expr {[clock seconds] - $started}] s"

} message]} {
  puts stderr "flat_timing: ERROR: $message"
  exit 1
}
