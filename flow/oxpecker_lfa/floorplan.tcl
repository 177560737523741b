# Top outline from the partition abstracts

source [file join [file dirname [info script]] .. lfa_lane read_port.tcl]

set db [ord::get_db]
set lane [$db findMaster lfa_lane]
set packer [$db findMaster lfa_packer]
if { $lane eq "NULL" || $packer eq "NULL" } {
  utl::error FLW 131 "The lane and packer abstracts are not loaded."
}
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set packer_width [ord::dbu_to_microns [$packer getWidth]]

# lanes, channels and the central column
# Port strips of top rows run along the west and east edges for the matcher port
# buffers. The lanes sit against the core's north and south edges, which carry no
# matcher pins.
set strip $::env(PORT_STRIP)
set margin $::env(CORE_MARGIN)
set width [expr {2 * $strip + 2 * $lane_width + 2 * $lane_channel + $packer_width}]
set height [expr {2 * $lane_height + $lane_channel + 2 * $margin}]

set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

set aspect [expr {max($width, $height) / min($width, $height)}]
if { $aspect > $::env(MAX_ASPECT_RATIO) } {
  utl::error FLW 132 [format "Top outline %.1f x %.1f um exceeds the aspect limit." $width $height]
}

# outline
# The margin keeps the rails inside the die.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 133 [format "Top outline %.3f x %.3f um, aspect %.2f" $width $height $aspect]
