# Packer outline from the synthesized netlist

source [file join [file dirname [info script]] .. lfa_lane read_port.tcl]

set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [ord::dbu_to_microns [$site getWidth]]

# cell area of the scan netlist
# Scan replacement runs after this step, so each flop is counted at its scan twin's size.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt] } {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# height from the lanes' read ports
# The packer spans the read port windows of the two lanes on each side and the
# channel between them. It is a whole number of rows and of M4 tracks.
proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set row_dbu [$site getHeight]
set track_dbu [[[ord::get_db_tech] findLayer M4] getPitch]
set step [ord::dbu_to_microns [expr {$row_dbu / [gcd $row_dbu $track_dbu] * $track_dbu}]]
set margin $::env(CORE_MARGIN)
set height [expr {ceil((2 * $read_port_window + $lane_channel) / $step) * $step - 2 * $margin}]

# width from the utilization target
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set width [expr {$cell_area / $utilization / $height}]
set width [expr {round($width / $site_width) * $site_width}]

# outline, with the same margin as the lane
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
utl::info FLW 121 [format "Packer cells %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $width $height [expr {100.0 * $cell_area / ($width * $height)}]]
