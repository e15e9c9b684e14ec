# Standalone hand-off SDC of one level, mode and corner, with every value resolved

source [file join [file dirname [info script]] sta_load.tcl]

set design [setting DESIGN]
set mode [setting MODE]
set corner [setting CORNER]
set source_sdc [file normalize [file join [setting PROJECT_ROOT] [setting SDC]]]
set spef [setting SPEF]
set out [setting OUT]
set stem [setting LOG_STEM [file rootname $out]]

# Design as the sign-off command times it
foreach library [setting LIBS] {
  read_liberty $library
}
read_db [setting ODB]
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "[setting ODB] holds [$block getName], not $design"
}
plain_layout_names $block
read_spef_checked $spef $stem.spef.log

# Names of the objects in a command's arguments
namespace eval handoff {
  variable calls {}
  variable buses {}
}

proc handoff::object_kind {word} {
  if {[regexp {^_[0-9a-f]+_p_(Port|Pin|Clock|Instance|Net|LibertyCell)$} $word -> kind]} {
    return $kind
  }
  return ""
}

# A whole bus is written as NAME[*], in the place of its first bit
proc handoff::port_names {ports} {
  variable buses
  if {![dict size $buses]} {
    foreach port [get_ports *] {
      if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
        dict lappend buses $base [get_full_name $port]
      }
    }
  }
  set order {}
  set bits {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      if {![dict exists $bits $base]} {
        lappend order [list bus $base]
      }
      dict lappend bits $base $name
    } else {
      lappend order [list port $name]
    }
  }
  set names {}
  foreach item $order {
    lassign $item kind name
    if {$kind eq "port"} {
      lappend names $name
    } elseif {[lsort -unique [dict get $bits $name]] eq [lsort [dict get $buses $name]]} {
      lappend names "$name\[*\]"
    } else {
      lappend names {*}[dict get $bits $name]
    }
  }
  return $names
}

# Names go in braces as write_sdc gives them, so that brackets and dollar signs stay literal
proc handoff::name_list {names} {
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} {
      error "cannot write the name {$name} in braces"
    }
  }
  if {[llength $names] == 1} {
    return "{[lindex $names 0]}"
  }
  return "{[join $names]}"
}

proc handoff::same_objects {first second} {
  expr {[lsort [lmap object $first { get_full_name $object }]] eq [lsort [lmap object $second { get_full_name $object }]]}
}

proc handoff::clock_names {clocks} {
  lmap clock $clocks { get_name $clock }
}

proc handoff::object_text {word} {
  set kinds [lsort -unique [lmap object $word { object_kind $object }]]
  if {[llength $kinds] != 1 || $kinds eq ""} {
    return ""
  }
  switch $kinds {
    Port {
      if {[same_objects $word [all_inputs]]} {
        return {[all_inputs]}
      }
      if {[same_objects $word [all_outputs]]} {
        return {[all_outputs]}
      }
      return "\[get_ports [name_list [port_names $word]]\]"
    }
    Clock {
      if {[lsort [clock_names $word]] eq [lsort [clock_names [all_clocks]]]} {
        return {[all_clocks]}
      }
      return "\[get_clocks [name_list [clock_names $word]]\]"
    }
    Pin {
      return "\[get_pins [name_list [lmap pin $word { get_full_name $pin }]]\]"
    }
    Instance {
      return "\[get_cells [name_list [lmap cell $word { get_full_name $cell }]]\]"
    }
    Net {
      return "\[get_nets [name_list [lmap net $word { get_full_name $net }]]\]"
    }
    LibertyCell {
      return "\[get_lib_cells [name_list [lmap cell $word { get_name $cell }]]\]"
    }
  }
}

# The line of the source SDC that made the call
proc handoff::site {file} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $file} {
      return [dict get $frame line]
    }
  }
  return 0
}

# Every constraint command is recorded with its arguments as text, then run
proc handoff::record {command args} {
  set words {}
  set clock ""
  set reference ""
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    if {$word eq "-reference_pin"} {
      incr at
      set reference [lindex [lindex $args $at] 0]
      continue
    }
    if {$word eq "-clock"} {
      set clock [lindex $args $at+1]
      if {[object_kind [lindex $clock 0]] eq "Clock"} {
        set clock [get_name [lindex $clock 0]]
      }
    }
    set text [object_text $word]
    if {$text ne ""} {
      lappend words [list object $text]
    } elseif {[string match -* $word] && ![string is double $word]} {
      lappend words [list flag $word]
    } else {
      lappend words [list value $word]
    }
  }
  variable calls
  lappend calls [dict create command $command line [site $::source_sdc] words $words clock $clock reference $reference \
    arguments $args]
  tailcall ::handoff::real_$command {*}$args
}

set recorded {
  create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_latency
  set_clock_transition set_clock_groups set_timing_derate set_case_analysis set_disable_timing
  set_driving_cell set_drive set_input_transition set_load set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_max_transition
  set_max_capacitance set_max_fanout set_clock_gating_check set_sense set_logic_zero set_logic_one
}
foreach command $recorded {
  rename ::$command ::handoff::real_$command
  interp alias {} ::$command {} ::handoff::record $command
}

# Source constraints in this mode, named as the sign-off command names them
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER [setting CORNER_NAME] \
                        SIGNOFF_ROLE [dict get {slow slow typ typical fast fast} $corner]] {
  set ::env($name) $value
  set ::$name $value
}
set ::clock_tree_built 1
set here [pwd]
cd [setting PROJECT_ROOT]
source $source_sdc
cd $here

foreach command $recorded {
  rename ::$command {}
  rename ::handoff::real_$command ::$command
}

# The reduced net models made before set_load would stay in use otherwise
read_spef_checked $spef $stem.spef.log

# Reference arrivals. An input delay with -reference_pin counts from the clock's arrival at
# that pin, late for -max and early for -min, and an output delay is taken off it. A delay
# with -clock alone counts from the clock's edge plus its source latency, which for a
# generated clock is its master's arrival at the generated clock's source pin.
proc handoff::arrival {pin side} {
  get_property $pin arrival_${side}_rise
}

proc handoff::source_latency {clock side} {
  if {![$clock is_generated]} {
    return 0.0
  }
  set sources [$clock sources]
  if {[llength $sources] != 1} {
    error "generated clock [get_name $clock] has [llength $sources] source pins"
  }
  arrival [lindex $sources 0] $side
}

proc handoff::resolved_delay {call} {
  set command [dict get $call command]
  set flags {}
  set delays {}
  set targets {}
  foreach word [dict get $call words] {
    lassign $word kind content
    switch $kind {
      flag { lappend flags $content }
      value { if {[string is double -strict $content]} { lappend delays $content } }
      object { lappend targets $content }
    }
  }
  foreach unsupported {-clock_fall -rise -fall -source_latency_included -network_latency_included} {
    if {$unsupported in $flags} {
      error "line [dict get $call line]: $command $unsupported with -reference_pin is not resolved here"
    }
  }
  if {[llength $delays] != 1 || [llength $targets] != 1} {
    error "line [dict get $call line]: $command is not one delay on one set of ports"
  }
  set sides [lmap side {max min} { if {"-$side" ni $flags} continue; set side }]
  if {![llength $sides]} {
    set sides {max min}
  }
  set clock [sta::find_clock [dict get $call clock]]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set add [expr {"-add_delay" in $flags ? " -add_delay" : ""}]
  set lines {}
  foreach side $sides {
    set offset [expr {[arrival [dict get $call reference] $side] - [source_latency $clock $side]}]
    set value [format %.4f [expr {[lindex $delays 0] + $sign * $offset}]]
    lappend lines "$command -clock [dict get $call clock] -$side$add $value [lindex $targets 0]"
  }
  return $lines
}

proc handoff::plain_line {call} {
  set text [dict get $call command]
  foreach word [dict get $call words] {
    lassign $word kind content
    if {$kind eq "object"} {
      append text " $content"
    } elseif {$kind eq "value" && ([string is double $content] || [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $content])} {
      append text " $content"
    } else {
      append text " [list $content]"
    }
  }
  return $text
}

# Comment block above a call: the nearest comment lines, passing over the Tcl that chooses
# the mode, up to a blank line or another constraint
set channel [open $source_sdc]
set source_lines [split [read $channel] \n]
close $channel

proc handoff::comment_above {line} {
  set block {}
  for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
    set text [string trim [lindex $::source_lines $at]]
    if {[string match #* $text]} {
      set block [linsert $block 0 $text]
      continue
    }
    if {[llength $block] || $text eq "" || [lindex [split $text] 0] in $::recorded} {
      break
    }
  }
  return $block
}

proc handoff::comment_below {line} {
  set block {}
  for {set at $line} {$at < [llength $::source_lines]} {incr at} {
    set text [string trim [lindex $::source_lines $at]]
    if {![string match #* $text]} break
    lappend block $text
  }
  return $block
}

# Exceptions must keep their written reason
proc handoff::is_exception {call} {
  set command [dict get $call command]
  if {$command in {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
                   set_disable_timing set_clock_groups set_sense set_logic_zero set_logic_one}} {
    return 1
  }
  expr {$command in {create_clock create_generated_clock} && [string match {*get_pins*} [plain_line $call]]}
}

# Bounds that ignore clock latency. Such a bound leaves out the arrival at the reference pin
# of an output delay, and a resolved output delay holds that arrival, so each bound gets a
# second one to exactly the output ports that it reaches, shortened by the arrival.
proc handoff::delay_sides {call} {
  set sides [lmap side {max min} { if {"-$side" ni [dict get $call arguments]} continue; set side }]
  expr {[llength $sides] ? $sides : {max min}}
}

proc handoff::referenced_outputs {} {
  variable calls
  set outputs {}
  foreach call $calls {
    if {[dict get $call command] ne "set_output_delay" || [dict get $call reference] eq ""} continue
    foreach port [lindex [dict get $call arguments] end] {
      foreach side [delay_sides $call] {
        dict set outputs $side [get_full_name $port] [list $port [dict get $call clock] [dict get $call reference]]
      }
    }
  }
  return $outputs
}

proc handoff::latency_free_bounds {call outputs} {
  set command [dict get $call command]
  set arguments [dict get $call arguments]
  if {$command ni {set_max_delay set_min_delay} || "-ignore_clock_latency" ni $arguments} {
    return {}
  }
  set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
  if {![dict exists $outputs $side]} {
    return {}
  }
  set bound ""
  set search {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word in {-from -through}} {
      lappend search $word [lindex $arguments [incr at]]
    } elseif {$word eq "-to"} {
      incr at
    } elseif {[string is double -strict $word]} {
      set bound $word
    } elseif {[string match -* $word] && $word ne "-ignore_clock_latency"} {
      error "line [dict get $call line]: $command $word is not resolved here"
    }
  }
  set candidates [lmap {name entry} [dict get $outputs $side] { lindex $entry 0 }]
  set groups {}
  foreach end [sta::find_timing_paths -path_delay $side {*}$search -to $candidates -group_path_count 10000000] {
    if {![$end is_path_delay]} continue
    lassign [dict get $outputs $side [get_full_name [$end pin]]] port clock reference
    dict lappend groups [list $clock $reference] $port
  }
  set lines {}
  dict for {key ports} $groups {
    lassign $key clock_name reference
    set clock [sta::find_clock $clock_name]
    set offset [expr {[arrival $reference $side] - [source_latency $clock $side]}]
    set text "$command [format %.4f [expr {$bound - $offset}]]"
    set skip 0
    foreach word [dict get $call words] {
      lassign $word kind content
      if {$skip} {
        set skip 0
        continue
      }
      if {$kind eq "flag" && $content eq "-to"} {
        set skip 1
        continue
      }
      if {$kind eq "value" && $content eq $bound} continue
      append text " $content"
    }
    append text " -to [object_text [lsort -unique $ports]]"
    lappend lines \
      "# The output delays of these ports hold $clock_name's arrival at [get_full_name $reference], which" \
      "# the bound above ignores, so the bound to them is shorter by that arrival ([format %.4f $offset] ns)" \
      $text
  }
  return $lines
}

# Write the file
set lines {}
set previous {}
set references {}
set outputs [handoff::referenced_outputs]
foreach call $handoff::calls {
  set line [dict get $call line]
  if {$line == 0} {
    error "[dict get $call command] was called from outside $source_sdc"
  }
  set comment [handoff::comment_above $line]
  if {[handoff::is_exception $call] && ![llength $comment]} {
    set comment [handoff::comment_below $line]
    if {![llength $comment]} {
      error "$source_sdc:$line: [dict get $call command] has no written reason"
    }
  }
  if {[llength $comment] && $comment ne $previous} {
    lappend lines "" {*}$comment
    set previous $comment
  }
  if {[dict get $call reference] ne ""} {
    lappend lines {*}[handoff::resolved_delay $call]
    dict set references [dict get $call clock] [dict get $call reference]
  } else {
    lappend lines [handoff::plain_line $call]
    set bounds [handoff::latency_free_bounds $call $outputs]
    if {[llength $bounds]} {
      lappend lines {*}$bounds
      set previous {}
    }
  }
}

set header [list \
  "# $design constraints for hand-off, mode $mode, corner $corner ([setting CORNER_NAME])" \
  "# Generated by scripts/write_handoff_sdc.tcl from [file tail $source_sdc] and the final layout's parasitics. Do not edit." \
  "#" \
  "# Port delays count from the clock edge at the port. Each is the budget of the source" \
  "# constraints plus the clock's arrival at the register nearest its mean arrival, late" \
  "# for -max and early for -min, less the clock's source latency (ns):"]
dict for {clock pin} $references {
  set object [sta::find_clock $clock]
  lappend header [format "#   %s at %s: early %.4f, late %.4f, source latency %.4f to %.4f" $clock [get_full_name $pin] \
    [handoff::arrival $pin min] [handoff::arrival $pin max] \
    [handoff::source_latency $object min] [handoff::source_latency $object max]]
}
lappend header "" "current_design $design" "set_units -time ns -capacitance pF" \
  "set_operating_conditions -analysis_type on_chip_variation"

file mkdir [file dirname $out]
set channel [open $out.tmp w]
puts $channel [join [concat $header $lines] \n]
close $channel

# Every kind of constraint that the timer holds must be in the file
write_sdc -no_timestamp $out.held
set channel [open $out.held]
set held [string map {"\\\n" " "} [read $channel]]
close $channel
set written [lsort -unique [lmap call $handoff::calls { dict get $call command }]]
foreach line [split $held \n] {
  set command [lindex [split [string trim $line]] 0]
  if {$command eq "" || [string match #* $command] || $command eq "current_design"} continue
  if {$command ni $written} {
    error "the timer holds $command, which the hand-off SDC leaves out"
  }
}
file delete $out.held
file rename -force $out.tmp $out
puts "wrote $out ([llength $handoff::calls] constraints)"
