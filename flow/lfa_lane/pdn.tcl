# Lane power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps
# The M5 straps are also the lane's supply pins, where the top's M6 lands. A strap pair
# over an SRAM's pin edge blocks the vias and the M5 tracks that its read-data pins need
# at the foot of the spine (run 013). The spine is 19.009 um and two SRAMs 66.5 um, both
# close to whole multiples of 4.752 um (99 M5 tracks), so at that pitch every pin edge
# falls at one phase and the pairs can stand halfway between, 2.4 um from each edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro $inst
    break
  }
}
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pin_edge [ord::dbu_to_microns [[$macro getBBox] xMin]]
if { [$macro getOrient] eq "MY" } {
  set pin_edge [ord::dbu_to_microns [[$macro getBBox] xMax]]
}
set strap_pitch 4.752
set strap_offset [expr {fmod($pin_edge - $core_left + $strap_pitch / 2 - 0.096 + 10 * $strap_pitch, $strap_pitch)}]
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# SRAM supply pins
# The macros carry VDD and VSS as M4 bars across their full width. The lane straps
# pass over them, so vias at each crossing are all they need.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
