# Generator of a bad input for the floorplan check: a placed lane with one SRAM turned
# away from its spine and one matcher pin moved to the read port edge.
# Run as: openroad -exit break_floorplan.tcl with IN_ODB and OUT_ODB in the environment.
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# SRAM 1 turned to MY, so its pins face the encoded macro's back
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x256" && [regexp {\[1\\?\]} [$inst getName]] } {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
    $inst setPlacementStatus FIRM
    puts "[$inst getName] turned to MY"
  }
}

# raw_valid moved to the east edge, above the read port
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm raw_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set length [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $length}] 60000 [$die xMax] [expr {60000 + $height}]
puts "raw_valid moved to the east edge"

write_db $::env(OUT_ODB)
