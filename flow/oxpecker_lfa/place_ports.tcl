# Port buffers at their pins, then the common setup repair

# Timing-driven placement pulled the egress port buffers up to 40 um into the egress
# logic, so each port's own wire ran that far from the pin with the weak driver that the
# constraints give it. eg_ready lost 42 ps on that wire and 54 ps in its buffer, and the
# output buffers drove 24 fF with 200 ps of slew. Every buffer that stands alone on a
# port's net is put on its pin, and legalization moves it to the nearest free site.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed] } {
    continue
  }
  lassign [$bterm getFirstPinLocation] valid pin_x pin_y
  if { !$valid } {
    utl::error FLW 161 "Port [$bterm getName] has no placed pin."
  }
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 160 "$moved port buffers moved to their pins."

source [file join [file dirname [info script]] .. common place_repair.tcl]
