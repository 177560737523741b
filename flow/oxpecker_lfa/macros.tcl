# Partition placement

source [file join [file dirname [info script]] .. lfa_lane read_port.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# partitions by master and instance name
set parts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "lfa_lane" || $master eq "lfa_packer" } {
    dict set parts [$inst getName] $inst
  }
}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_packer} {
  if { ![dict exists $parts $name] } {
    utl::error FLW 141 "Partition $name is missing from the netlist."
  }
}
set lane_master [[dict get $parts u_lane0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set packer_width [ord::dbu_to_microns [[[dict get $parts u_packer] getMaster] getWidth]]

# lanes in the corners, read ports facing the central column
# The lane's read port lies on its east edge, low in the lane. MX, MY and R180 turn
# that corner towards the packer for lanes 1, 2 and 3, and put every matcher port on
# the die's west or east edge.
# Channels are aimed 50 nm under the limit, because place_macro moves each partition
# by up to half a track to put its pins on the routing grid.
set channel [expr {$lane_channel - 0.05}]
set west [expr {($die_width - 2 * $lane_width - 2 * $channel - $packer_width) / 2}]
set east [expr {$die_width - $west - $lane_width}]
set south $core_bottom
set north [expr {$south + $lane_height + $channel}]

# The packer's lane groups start one read port window below the lower lanes' tops.
set packer_x [expr {$west + $lane_width + $channel}]
set packer_y [expr {$south + $lane_height - $read_port_window}]

set placements [list \
  u_lane0 $west $north R0 \
  u_lane1 $west $south MX \
  u_lane2 $east $north MY \
  u_lane3 $east $south R180 \
  u_packer $packer_x $packer_y R0]
foreach {name x y orient} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [dict get $parts $name] setPlacementStatus FIRM
}

# channel check after snapping
proc part_box { inst } {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
foreach {low high axis} {u_lane1 u_lane0 y u_lane3 u_lane2 y u_lane0 u_packer x u_packer u_lane2 x} {
  set first [part_box [dict get $parts $low]]
  set second [part_box [dict get $parts $high]]
  set gap [expr {$axis eq "x" ? [lindex $second 0] - [lindex $first 2] : [lindex $second 1] - [lindex $first 3]}]
  if { $gap > $lane_channel + 1e-6 || $gap <= 0 } {
    utl::error FLW 142 [format "Channel from %s to %s is %.3f um." $low $high $gap]
  }
}

# plain channels
# The channels carry only the nets between the partitions. Rows are cut out of them,
# so that neither cells nor taps land there, and a placement blockage over each keeps
# the global placer from spreading cells into them. Buffers that timing-driven placement
# adds late can still fall inside, and detailed placement moves them out.
set lane0 [part_box [dict get $parts u_lane0]]
set lane1 [part_box [dict get $parts u_lane1]]
set lane2 [part_box [dict get $parts u_lane2]]
set lane3 [part_box [dict get $parts u_lane3]]
set packer [part_box [dict get $parts u_packer]]
set channels [list \
  [list [lindex $lane1 0] [lindex $lane1 3] [lindex $lane1 2] [lindex $lane0 1]] \
  [list [lindex $lane3 0] [lindex $lane3 3] [lindex $lane3 2] [lindex $lane2 1]] \
  [list [lindex $lane1 2] [lindex $lane1 1] [lindex $packer 0] [lindex $lane0 3]] \
  [list [lindex $packer 2] [lindex $lane3 1] [lindex $lane3 0] [lindex $lane2 3]]]

foreach row [$block getRows] {
  set box [part_box $row]
  set pieces [list [list [lindex $box 0] [lindex $box 2]]]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if { [lindex $box 3] <= $y0 || [lindex $box 1] >= $y1 } {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece left right
      if { $right > $x0 && $left < $x1 } {
        lappend cut [list $left [expr {min($right, $x0)}]] [list [expr {max($left, $x1)}] $right]
      } else {
        lappend cut $piece
      }
    }
    set pieces $cut
  }
  if { [llength $pieces] == 1 && [lindex $pieces 0] eq [list [lindex $box 0] [lindex $box 2]] } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign [lmap value $piece {ord::microns_to_dbu $value}] left right
    set left [expr {int(ceil(double($left) / $site_width)) * $site_width}]
    set sites [expr {($right - $left) / $site_width}]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_$index $site $left $origin_y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}

foreach channel $channels {
  lassign [lmap value $channel {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
