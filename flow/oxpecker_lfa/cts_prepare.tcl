# Clock trunk of the top

source [file join [file dirname [info script]] .. common cts_prepare.tcl]

# The clock enters below the central column, and most of the top's registers sit behind
# the egress gates 320 um north of it. The stock tree reached them in about 600 ps with
# 200 ps of spread, so the top builds its own trunk up the column instead. Branches off
# the trunk feed the partitions and local groups of sinks, the tree builder then builds
# only the local trees, and the post-tree hook delays each group to one common latency.

set block [ord::get_db_block]
set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set reach 60.0

proc ::um { value } {
  return [ord::dbu_to_microns $value]
}

proc ::clock_buffer { master name x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# clock port and the column beside the packer
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set packer [$block findInst u_packer]
if { $packer eq "NULL" } {
  utl::error FLW 502 "The packer is missing."
}
set packer_box [$packer getBBox]
set packer_bottom [um [$packer_box yMin]]
set packer_top [um [$packer_box yMax]]
set column_left [expr {[um [$packer_box xMin]] + 1.0}]
set column_right [expr {[um [$packer_box xMax]] - 3.0}]
set trunk_x [expr {min(max($port_x, $column_left), $column_right)}]

# clock gates
# The wrapper's ICGx1 drives its gated tree with a 160 ps edge, which cost 70 ps of
# latency and ate into the egress ready budget, whose clock gate is clocked that much
# ahead of its registers. The gates are swapped for the x4 cell of the same pins.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
  }
}

# Each egress entry spreads its registers over the whole egress area, and placement left
# its gate at the area's south end. Every gate is moved to the middle of its registers,
# so that its gated tree starts at the centre of its sinks.
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] -> x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] } {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
}

# sinks: the partitions' clock pins and every register and clock gate on the port's net
set partitions {}
set sinks {}
foreach iterm [$port_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  lassign [$iterm getAvgXY] -> x y
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend partitions [list $iterm [um $x] [um $y]]
  } else {
    lappend sinks [list $iterm [um $x] [um $y]]
  }
}
set highest [tcl::mathfunc::max {*}[lmap entry [concat $partitions $sinks] {lindex $entry 2}]]

# trunk
# The trunk runs from the port to the foot of the packer, where it splits into a branch
# that crosses the packer and climbs the column and one that runs back down to the port.
# Sinks hang only on the split and on the two branches, so that every path to a register
# holds a similar mix of wire and buffers and the groups match at FF as well as at SS.
# Stages stand every 60 um at most, and none on the packer, which only a wire crosses.
set lowest [tcl::mathfunc::min {*}[lmap entry [concat $partitions $sinks] {lindex $entry 2}]]
set split [expr {$packer_bottom - 3.0}]
set feed {}
set pieces [expr {int(ceil(($split - $port_y) / $reach))}]
for { set piece 1 } { $piece < $pieces } { incr piece } {
  lappend feed [expr {$port_y + ($split - $port_y) * $piece / $pieces}]
}
set input $port_net
set index 0
foreach y $feed {
  set input [::clock_buffer $trunk_cell clock_trunk_$index $trunk_x $y $input]
  incr index
}
set input [::clock_buffer $trunk_cell clock_trunk_$index $trunk_x $split $input]
incr index
set stages [list [list $split $input]]
set split_net $input

set y [expr {$packer_top + 3.0}]
set input [::clock_buffer $trunk_cell clock_trunk_$index $trunk_x $y $split_net]
incr index
lappend stages [list $y $input]
while { $y < $highest - 10.0 } {
  set y [expr {min($y + $reach, $highest)}]
  set input [::clock_buffer $trunk_cell clock_trunk_$index $trunk_x $y $input]
  incr index
  lappend stages [list $y $input]
}

set y $split
set input $split_net
while { $y > $lowest + 10.0 } {
  set y [expr {max($y - $reach, $lowest)}]
  set input [::clock_buffer $trunk_cell clock_trunk_$index $trunk_x $y $input]
  incr index
  lappend stages [list $y $input]
}

proc ::nearest_stage { stages y } {
  return [lindex [lsort -real -index 0 [lmap stage $stages {
    list [expr {abs([lindex $stage 0] - $y)}] [lindex $stage 1]
  }]] 0 1]
}

# local groups
# Each trunk stage with sinks nearby gets a branch buffer whose net the tree builder
# takes. The clock gates get branches of their own, apart from the plain registers, and
# each drives its few gates directly, since they stand within a few microns.
set groups [dict create]
foreach entry $sinks {
  lassign $entry iterm x y
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
  set stage [lsearch -exact -index 1 $stages [::nearest_stage $stages $y]]
  dict lappend groups [list $stage $kind] $iterm
}
set ::clock_tap_nets {}
set tree_nets {}
dict for {key iterms} $groups {
  lassign $key stage kind
  lassign [lindex $stages $stage] y trunk_net
  set tap [::clock_buffer $branch_cell clock_tap_${kind}_$stage $trunk_x [expr {$y + 1.0}] $trunk_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend ::clock_tap_nets [$tap getName]
  if { $kind eq "registers" } {
    lappend tree_nets [$tap getName]
  }
}

# partition branches
# Each partition's clock pin gets a buffer in the column beside it, fed from the stage
# nearest its height. The post-tree hook adds delay at the pin.
set ::partition_clock_pins {}
foreach entry $partitions {
  lassign $entry iterm x y
  set name [[$iterm getInst] getName]
  set branch_x [expr {min(max($x, $column_left), $column_right)}]
  set branch [::clock_buffer $branch_cell partition_clock_$name $branch_x $y [::nearest_stage $stages $y]]
  $iterm disconnect
  $iterm connect $branch
  lappend ::partition_clock_pins $name
}

global_connect
detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
utl::info FLW 501 [format "clock trunk of %d stages, %d local branches, %d partition branches" \
  $index [llength $::clock_tap_nets] [llength $::partition_clock_pins]]

# The tree builder takes the branch nets, the nets behind the FIFO's clock gates and pclk.
# Left to itself it would buffer the trunk again. It finds no net whose name holds
# brackets (CTS-0056), so the gated nets are renamed first. The output register's gates
# drive their 16 registers directly, because a buffer there would add to the lead of the
# gate's clock over its registers, which the gate's enable, timed from eg_ready, pays.
set direct_limit 16
set gated_count 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    $gated rename gated_clock_$gated_count
    incr gated_count
    if { [llength [$gated getITerms]] - 1 > $direct_limit } {
      lappend tree_nets [$gated getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]

# The tree builder's buffer legalizer merges the partitions and the channel blockages into
# one shape and keeps only its bounding box, which is the whole core. It then moves every
# leaf buffer out of that box, to the core's north or south edge, up to 150 um from its
# sinks. The legalizer is turned off, because the trees stand in the column and the port
# strips, and detailed placement legalizes them.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -no_obstruction_aware -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
