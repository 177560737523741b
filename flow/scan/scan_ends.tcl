# Scan chain ends against the built clock tree, sourced by cts_repair.tcl
#
# Functional mode times scan_out as a port, so the last flop of each chain is a port
# register and its clock must arrive within the port window of the mean. Stitching
# ends a chain at the far end of its stripe before the tree exists, and in run 033 two
# chains ended on the lane's latest leaves beside the SRAMs, 52 ps after the mean. Here
# a chain whose last flop is more than SCAN_END_WINDOW_PS from the mean takes instead
# the flop of its last SCAN_END_REACH that is nearest the mean. The chains are traced in
# the database and scan_chains.txt is written again. The lane has one clock and no
# asynchronous input, so none of its flops is a synchronizer's first stage.

set block [ord::get_db_block]
set window $::env(SCAN_END_WINDOW_PS)
set reach $::env(SCAN_END_REACH)
set mean [mean_clock_arrival clk slow]

set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc ::clock_offset { inst mean } {
  set pin [get_pins [$inst getName]/CLK]
  return [expr {[get_property $pin arrival_max_rise] - $mean}]
}

# the load on a flop's output net that starts the path to scan_out, through buffers
proc ::scan_out_head { bterm } {
  set net [$bterm getNet]
  set head {}
  while { 1 } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq {} } {
      utl::error FLW 931 "[$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return $head
    }
    set head [$inst findITerm A]
    set net [$head getNet]
  }
}

# buffers left without loads by the new links
proc ::remove_idle_buffers { net } {
  while { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# chains as the database holds them, from scan_in through buffers to each flop's SI
proc ::scan_loads { net } {
  set found {}
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

set lines {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port] } {
    continue
  }
  set net [$bterm getNet]
  set order {}
  while { 1 } {
    set loads [::scan_loads $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 936 "chain $port: [llength $loads] scan loads after [llength $order] flops"
    }
    lassign [lindex $loads 0] kind object
    if { $kind eq "port" } {
      break
    }
    lappend order [string map {\\ {}} [$object getName]]
    set net [[$object findITerm QN] getNet]
  }
  lappend lines [join [concat [list $port clk [llength $order]] $order]]
}
set lines [lsort -integer -index 0 $lines]

set moved 0
set report [list "# chain clock length flops, from scan_in to scan_out"]
foreach line $lines {
  set order [lassign $line port clock length]
  set last [dict get $by_name [lindex $order end]]
  set offset [::clock_offset $last $mean]
  if { abs($offset) <= $window } {
    lappend report $line
    continue
  }

  # the flop nearest the mean among the chain's last ones
  set first [expr {max(0, [llength $order] - $reach)}]
  set best {}
  for { set index $first } { $index < [llength $order] } { incr index } {
    set candidate [::clock_offset [dict get $by_name [lindex $order $index]] $mean]
    if { $best eq {} || abs($candidate) < abs([lindex $best 1]) } {
      set best [list $index $candidate]
    }
  }
  lassign $best index best_offset
  if { abs($best_offset) > $window } {
    utl::warn FLW 932 [format "chain %d: no flop of its last %d lies within %.1f ps of the mean" $port $reach $window]
  }
  if { $index == [llength $order] - 1 } {
    lappend report $line
    continue
  }

  # F leaves its place, its successor takes F's scan input, and F follows the old last flop
  set flop [dict get $by_name [lindex $order $index]]
  set next [dict get $by_name [lindex $order [expr {$index + 1}]]]
  set flop_in [[$flop findITerm SI] getNet]
  set flop_out [[$flop findITerm QN] getNet]
  set next_in [[$next findITerm SI] getNet]
  set last_out [[$last findITerm QN] getNet]
  set head [::scan_out_head [$block findBTerm "scan_out\[$port\]"]]
  if { $head eq {} || [$head getNet] ne $last_out } {
    utl::error FLW 933 "chain $port: scan_out is not reached from the QN of [$last getName]"
  }

  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $flop_in
  if { $next_in ne $flop_out } {
    ::remove_idle_buffers $next_in
  }
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $last_out
  $head disconnect
  $head connect $flop_out

  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  lappend report [join [concat [list $port $clock $length] $order]]
  utl::info FLW 934 [format "chain %d ends on %s (%+.1f ps from the mean) instead of %s (%+.1f ps)" \
    $port [lindex $order end] $best_offset [lindex $order end-1] $offset]
  incr moved
}

set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $stream [join $report \n]
close $stream
utl::info FLW 935 [format "%d chain ends moved, mean clock arrival %.1f ps, window %.1f ps" $moved $mean $window]
