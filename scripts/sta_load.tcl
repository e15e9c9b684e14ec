# Settings, design loading and parasitics shared by the OpenSTA scripts

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "environment variable $name is not set"
  }
  return $default
}

# The level of a pin or instance name: a partition instance or the top
proc level {name} {
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc corner_name {corner} {
  dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner
}

proc corner_libraries {corner} {
  set stdcell_dir [setting STDCELL_LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib]
  set sram_dir [setting SRAM_LIB_DIR build/flow/platform]
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  list $stdcell_dir/sg13g2_stdcell_[corner_name $corner].lib \
    $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
}

proc require_files {files} {
  set missing {}
  foreach file $files {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    error "missing input: [join $missing {, }]"
  }
}

# The SPEFs must be of the levels they are read for
proc check_spef_designs {files} {
  foreach {file design} $files {
    if {$file eq ""} continue
    set channel [open $file]
    set head [read $channel 4096]
    close $channel
    if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> found] || $found ne $design} {
      error "$file is no SPEF of $design"
    }
  }
}

proc count_not_found {log} {
  set channel [open $log]
  set count [regexp -all -line {not found} [read $channel]]
  close $channel
  return $count
}

# Libraries and netlists. link_design reports a missing module or cell as a warning, so we
# also count those lines in its log.
proc link_netlists {design libraries netlists log} {
  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  log_begin $log
  set linked [link_design -no_black_boxes $design]
  log_end
  set unlinked [count_not_found $log]
  if {!$linked || $unlinked} {
    error "$design does not link: $unlinked missing modules or cells, see $log"
  }
}

# Every sfd_chan copy is linked as the expected model and named in PARTITION_INSTANCES
proc check_partition_copies {hierarchical mismatch holder} {
  set copies {}
  foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq "sfd_chan"} {
      if {[get_property $cell is_hierarchical] != $hierarchical} {
        error "[get_full_name $cell] $mismatch"
      }
      lappend copies [get_full_name $cell]
    }
  }
  if {[lsort $copies] ne [lsort $::partitions]} {
    error "$holder holds sfd_chan as {$copies}, and PARTITION_INSTANCES names {$::partitions}"
  }
}

# Parasitics, with the count of SPEF names not in the netlist by level. The top's SPEF goes
# first: a partition's SPEF adds its port nets to the top nets that they join, and reading
# the top's after it would drop those parts.
proc read_parasitics {top_spef top_log partition_spef log_stem} {
  set reads {}
  if {$top_spef ne ""} {
    lappend reads top $top_spef $top_log
  }
  if {$partition_spef ne ""} {
    foreach instance $::partitions {
      lappend reads $instance $partition_spef $log_stem.spef_$instance.log
    }
  }
  set unmatched {}
  foreach {scope file log} $reads {
    log_begin $log
    if {$scope eq "top"} {
      read_spef $file
    } else {
      read_spef -path $scope $file
    }
    log_end
    dict set unmatched $scope [count_not_found $log]
  }
  return $unmatched
}

# Pins of loaded nets without parasitics, as driver and load pairs. The load is empty where
# the driver's whole net lacks them.
proc unannotated_pins {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    error "report_parasitic_annotation gave no counts to read"
  }
  set pins {}
  set partial 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ partially} $line]} {
      set partial 1
    } elseif {[regexp {^  (\S+)} $line -> load]} {
      lappend pins $driver $load
    } elseif {[regexp {^ (\S+)} $line -> driver] && !$partial} {
      # Cell outputs left open, such as the tree builder's dummy loads, need no parasitics
      set pin [get_pins -quiet $driver]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set net [get_nets -quiet $driver]
      }
      if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
      lappend pins $driver ""
    }
  }
  return $pins
}

# A layout's names as the sign-off command exports them. Under a kept module the tree builder
# escapes the slashes in the names it makes, and where other names hold plain slashes the
# export turns those escapes into plain slashes too, since parasitics carry one form only.
proc plain_layout_names {block} {
  set named [concat [$block getInsts] [$block getNets]]
  if {[lsearch -regexp [lmap object $named { $object getName }] {[^\\]/}] < 0} {
    return 0
  }
  set renamed 0
  foreach object $named {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  return $renamed
}

# One SPEF, with every name found and every loaded pin annotated. The sign-off command
# writes a flat layout's SPEF with a divider of its own where names hold slashes. OpenROAD's
# database network must read it with that divider, and OpenSTA's netlist network with its
# own, where the slashes in escaped names stay part of the name.
proc read_spef_checked {spef log} {
  set channel [open $spef]
  set head [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
    error "$spef has no DIVIDER line"
  }
  if {[info commands ::ord::get_db] ne ""} {
    sta::set_path_divider $divider
  }
  log_begin $log
  set failed [catch { read_spef $spef } message]
  log_end
  sta::set_path_divider /
  if {$failed} {
    error "reading $spef: $message"
  }
  set unmatched [count_not_found $log]
  if {$unmatched} {
    error "$unmatched names of $spef are not in the design, see $log"
  }
  set unannotated [unannotated_pins]
  if {[llength $unannotated]} {
    error "[expr {[llength $unannotated] / 2}] loaded pins have no parasitics from $spef, the first [lindex $unannotated 0]"
  }
}
