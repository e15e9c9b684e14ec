# Instance names apart from net names
# The clock tree step's insert_buffer counts instances and nets in one sequence under one base
# name, so a delay buffer can carry the name of another net of its chain (26 at the top in run
# signoff-1). The parasitics' name map then holds the name twice, and the sign-off command
# found those nets without parasitics. Such instances are renamed in the routed database.
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

set nets [dict create]
foreach net [$block getNets] {
  dict set nets [$net getName] 1
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $nets $name]} {
    continue
  }
  set new_name ${name}_cell
  if {[dict exists $nets $new_name] || [$block findInst $new_name] ne "NULL"} {
    utl::error FLW 981 "unique_names: $new_name is taken"
  }
  $inst rename $new_name
  incr renamed
}
puts "unique_names: $renamed instances renamed"
if {$renamed > 0} {
  write_db $::env(RESULTS_DIR)/6_final.odb
}
