# Generator of a bad input for the utilization report: a floorplan whose netlist gained five points of the
# core area in buffers after the outline was set.
# Run as: openroad -exit add_cells.tcl with IN_ODB and OUT_ODB in the environment.
read_db $::env(IN_ODB)
set block [ord::get_db_block]

set buffer NULL
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set buffer [$inst getMaster]
    break
  }
}
if {$buffer eq "NULL"} {
  error "[$block getName] has no buffer to copy"
}

set core [$block getCoreArea]
set extra_area [expr {0.05 * [$core dx] * [$core dy]}]
set count [expr {int(ceil($extra_area / ([$buffer getWidth] * [$buffer getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer extra_buffer_$index
}
puts "[$block getName]: $count [$buffer getName] added"
write_db $::env(OUT_ODB)
