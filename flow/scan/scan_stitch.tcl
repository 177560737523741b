# Scan chain stitching by location, an ORFS hook after global placement
set block [ord::get_db_block]

# Chain counts come from lfa_pkg. The top's own chains follow the lanes' and the packer's on its scan
# ports, and the last of them is the pclk chain.
set package [open [file join [file dirname [info script]] .. .. rtl lfa_pkg.sv]]
set sizes {}
foreach {-> name value} [regexp -all -inline {localparam int (\w+) = (\d+);} [read $package]] {
  dict set sizes $name $value
}
close $package
set lane_chains [dict get $sizes LANE_SCAN_CHAINS]
set packer_chains [dict get $sizes PACKER_SCAN_CHAINS]
set top_first [expr {[dict get $sizes NUM_LANES] * $lane_chains + $packer_chains}]
set plans [dict create \
  lfa_lane [dict create first 0 clocks [list clk $lane_chains] asynchronous {}] \
  lfa_packer [dict create first 0 clocks [list clk $packer_chains] asynchronous {}] \
  oxpecker_lfa [dict create first $top_first clocks [list clk [expr {[dict get $sizes TOP_SCAN_CHAINS] - 1}] pclk 1] \
    asynchronous {rst_n presetn}]]
set plan [dict get $plans $::env(DESIGN_NAME)]
set max_length 300

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The port that a net's clock comes from, through buffers, inverters and clock gates.
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst [driver $net]
    if {$inst eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 911 "[$inst getName] is already on a scan chain"
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists [dict get $plan clocks] $clock]} {
    utl::error FLW 912 "[$inst getName] is clocked from '$clock', which has no chains at this level"
  }
  dict lappend flops_by_clock $clock $inst
}

# First stages of synchronizers never end a chain, because their output must feed the second stage alone.
# A flop is taken as one when its D cone starts at another clock's flop or at an asynchronous input.
set first_stages {}
dict for {clock flops} $flops_by_clock {
  foreach inst $flops {
    foreach start [get_fanin -to [get_pins [$inst getName]/D] -flat -startpoints_only] {
      if {[$start is_top_level_port]} {
        set crossing [expr {[get_full_name $start] in [dict get $plan asynchronous]}]
      } else {
        set crossing [expr {[clock_source [[sta::sta_to_db_pin $start] getNet]] ne $clock}]
      }
      if {$crossing} {
        dict set first_stages [$inst getName] 1
        break
      }
    }
  }
}
utl::info FLW 913 "[dict size $first_stages] synchronizer first stages kept off chain ends"

# Each clock's flops are cut into vertical stripes of equal count, one chain each, and a chain runs up its
# stripe in bands half a stripe wide, turning at each band's end.
proc stripe_order {flops} {
  set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
  set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
  set band [expr {max(1, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 2)}]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

proc distance {location inst} {
  lassign $location x y
  lassign [$inst getLocation] flop_x flop_y
  return [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
}

set chains {}
set index [dict get $plan first]
dict for {clock count} [dict get $plan clocks] {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 914 "no flop is clocked from $clock"
  }
  set flops [lsort -integer -index 0 [lmap inst [dict get $flops_by_clock $clock] {list [lindex [$inst getLocation] 0] $inst}]]
  set total [llength $flops]
  if {$total > $count * $max_length} {
    utl::error FLW 915 "$clock has $total flops, more than $count chains of $max_length"
  }

  # chain ports, west to east where they are placed
  set ports {}
  for {set chain 0} {$chain < $count} {incr chain} {
    foreach name [list "scan_in\[[expr {$index + $chain}]\]" "scan_out\[[expr {$index + $chain}]\]"] {
      if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 921 "$name is missing, though lfa_pkg asks for $count chains on $clock"
      }
    }
    set location [port_location "scan_in\[[expr {$index + $chain}]\]"]
    lappend ports [list [expr {$location eq {} ? $chain : [lindex $location 0]}] [expr {$index + $chain}] $location]
  }
  set ports [lsort -real -index 0 $ports]

  # A chain starts at the end of its stripe nearer its scan_in pin, and ends on a flop that is no first stage.
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set order [stripe_order [lmap entry [lrange $flops $start $end] {lindex $entry 1}]]
    lassign [lindex $ports $chain] -> port location
    if {$location ne {} && [distance $location [lindex $order end]] < [distance $location [lindex $order 0]]} {
      set order [lreverse $order]
    }
    set last [llength $order]
    while {[incr last -1] > 0 && [dict exists $first_stages [[lindex $order $last] getName]]} {}
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    if {[dict exists $first_stages [[lindex $order end] getName]]} {
      utl::error FLW 916 "chain $port holds synchronizer first stages only"
    }
    lappend chains [list $port $clock $order]
  }
  incr index $count
}

# Placement buffered only the ports that had loads, so the scan ports get their buffers here, in the
# flops' threshold voltage.
set flop_vt [lindex [split [[[lindex $flops 0 1] getMaster] getName] _] end]
set ::buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flop_vt]

proc add_buffer {name input output bterm} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set location [port_location [$bterm getName]]
  if {$location eq {}} {
    set core [[ord::get_db_block] getCoreArea]
    set location [list [$core xMin] [$core yMin]]
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

proc scan_input {bterm name} {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $port_net
  }
  if {[llength [$port_net getITerms]]} {
    utl::error FLW 917 "[$bterm getName] already drives [llength [$port_net getITerms]] pins"
  }
  set net [odb::dbNet_create [ord::get_db_block] ${name}_buffered]
  add_buffer ${name}_buffer $port_net $net $bterm
  return $net
}

# The RTL ties scan_out low. That tie, and any port buffer behind it, gives way to a new port buffer.
proc scan_output {bterm name tail} {
  set drivers {}
  set net [$bterm getNet]
  while {1} {
    set inst [driver $net]
    if {$inst eq ""} {
      utl::error FLW 918 "[$bterm getName] has no driver"
    }
    lappend drivers $inst
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} break
    if {![string match BUF* $master]} {
      utl::error FLW 919 "[$bterm getName] is driven by a $master, not by the RTL's tie"
    }
    set net [[$inst findITerm A] getNet]
  }

  $bterm disconnect
  foreach inst $drivers {
    set output [output_of $inst]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} break
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  set port_net [odb::dbNet_create [ord::get_db_block] $name]
  $bterm connect $port_net
  add_buffer ${name}_buffer $tail $port_net $bterm
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
  }
  return [$iterm getNet]
}

# stitching
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock length flops, from scan_in to scan_out"
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain port clock order
  set previous [scan_input [$block findBTerm "scan_in\[$port\]"] scan_in_$port]
  set wire 0
  set last {}
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    if {$last ne {}} {
      set wire [expr {$wire + [distance [$last getLocation] $inst]}]
    }
    set last $inst
  }
  scan_output [$block findBTerm "scan_out\[$port\]"] scan_out_$port $previous
  puts $report "$port $clock [llength $order] [join [lmap inst $order {string map {\\ {}} [$inst getName]}]]"
  utl::info FLW 920 [format "chain %d on %s: %d flops, %.0f um between flops" $port $clock [llength $order] \
    [expr {$wire / double([$block getDbUnitsPerMicron])}]]
}
close $report
