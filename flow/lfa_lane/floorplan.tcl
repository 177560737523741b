# Lane outline from the synthesized netlist

set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [ord::dbu_to_microns [$site getWidth]]

# cell and macro area of the scan netlist
# Scan replacement runs after this step, so each flop is counted at its scan twin's size.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt] } {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if { [llength $macros] != 8 } {
  utl::error FLW 101 "Expected 8 SRAM macros in the lane, found [llength $macros]."
}

# width from the macro row
# A row holds four macros and two spines. A spine of 19 um leaves 15 um of rows
# between the 2 um macro halos for the read mux and the write registers.
set sram [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$sram getWidth]]
set macro_height [ord::dbu_to_microns [$sram getHeight]]
set spine_width 19.0
set width [expr {4 * $macro_width + 2 * $spine_width}]
set width [expr {ceil($width / $site_width) * $site_width}]

# height from the utilization target
# The height is a whole number of rows and of M4 tracks, so that macros flush with
# the north edge keep their M4 pins on track.
proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set row_dbu [$site getHeight]
set track_dbu [[[ord::get_db_tech] findLayer M4] getPitch]
set step [ord::dbu_to_microns [expr {$row_dbu / [gcd $row_dbu $track_dbu] * $track_dbu}]]
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set height [expr {($cell_area + $macro_area) / $utilization / $width}]
set height [expr {round($height / $step) * $step}]

set aspect [expr {max($width, $height) / min($width, $height)}]
if { $aspect > $::env(MAX_ASPECT_RATIO) } {
  utl::error FLW 102 [format "Lane outline %.1f x %.1f um exceeds the aspect limit." $width $height]
}
if { $height < 2 * $macro_height + 20.0 } {
  utl::error FLW 103 [format "Lane height %.1f um leaves no logic band below the macros." $height]
}

# outline
# The margin keeps the rails and straps inside the outline. It is a whole number of
# rows, sites and M4 tracks, so the macros and pins stay on their grids.
set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
utl::info FLW 104 [format "Lane cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
