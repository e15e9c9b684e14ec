# Antenna repair with a fallback for its own legalization, shared by the top's global route
# and the ECO stage of both levels

# The antenna repair legalizes its diodes itself, with every other cell held FIRM, and stops
# (DPL-0036) where it finds no site within its default reach. At the top that was 2 or 3 diodes
# of front-end input nets at the crowded west end of the arm (run top-route-4). The diodes are
# inserted and connected by then, but the other cells stay FIRM, so their status is put back
# before the diodes are legalized further away.
# The nets from the SRAMs' tie cells are dont_touch, so that the resizer leaves them beside their
# pins, and a diode on one of them stopped the whole repair (ODB-0373, run signoff-5). They are
# opened to the repair alone.
proc repair_antennas_legalized {args} {
  set status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set status $inst [$inst getPlacementStatus]
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  if {[catch {repair_antennas {*}$args} message]} {
    if {![string match {DPL-*} $message]} {
      error "antenna repair failed: $message"
    }
    puts "Antenna repair stopped in its legalization: $message"
    dict for {inst placement} $status {
      $inst setPlacementStatus $placement
    }
    detailed_placement -max_displacement {1500 100}
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# The marked guides again, unmarked
# The antenna repair saves the guides of the nets it changes marked congested when the route
# before it overflowed, and the detailed router refuses them (DRT-0352, 11,582 guides in run
# signoff-1, and the ECO's repair after its detailed route in run signoff-10). Each marked guide
# is made again unmarked; returns how many there were.
proc unmark_congested_guides {} {
  set marked {}
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend marked $guide
      }
    }
  }
  foreach guide $marked {
    set net [$guide getNet]
    set layer [$guide getLayer]
    set via_layer [$guide getViaLayer]
    set box [$guide getBox]
    set jumper [$guide isJumper]
    odb::dbGuide_destroy $guide
    set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
    $copy setIsJumper $jumper
  }
  return [llength $marked]
}
