# No latency balancing
# The tree builder delays macro clocks (SRAMs, and at the top the partitions' clock pins) and
# gated branches to its estimate of the deepest register latency with chains of delay
# buffers. At the top it put the register bus's gated branch 4 ns behind the core registers.
# Without the chains the branches of both levels come within 0.8 ns of each other, each SRAM
# is clocked 0.6 to 1.2 ns early from its own gate branch, which the read path needs and
# which takes most of the SRAM inputs' hold requirement away (finding R9), and a partition's
# registers come out near the top's. delay_buffer_derate 0 did not stop the chains.
# The buffers go by object: remove_buffers finds no name with escaped brackets (one chain in a
# window byte gate stayed in), and strips every buffer when given none.
set delay_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(^|/)delaybuf_[0-9]+_} [$inst getName]]} {
    lappend delay_buffers [get_cells [$inst getName]]
  }
}
puts "Clock delay buffers removed: [llength $delay_buffers]"
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}

# The level's own clock tree steps
if {[info exists ::env(CLOCK_TREE_TCL)] && $::env(CLOCK_TREE_TCL) ne ""} {
  source $::env(CLOCK_TREE_TCL)
}

# Timing repair after the clock tree
# Port budgets count from the tree's mean arrival, so the constraints are read again once it is built.
set ::clock_tree_built 1
read_sdc $::env(SFD_SDC)
estimate_parasitics -placement
repair_timing_helper

# At the top, the west end of the arm holds the front-end ports' buffers and registers in
# 60 um of height, and after the hold repair 9 of its cells found no site within the default
# 240 um (run top-route-4). Those go further along the arm.
if {[catch {detailed_placement} message]} {
  puts "Detailed placement with the default displacement failed: $message"
  detailed_placement -max_displacement {1500 100}
}
check_placement -verbose
