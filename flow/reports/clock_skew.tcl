# Clock insertion delay and skew of one level at one corner

# Runs in the level's ORFS environment (make ... CORNERS=slow RUN_SCRIPT=this run), on
# $RESULTS_DIR/$SKEW_STAGE.odb with the SPEF of the same name when there is one, else with
# its global routes or its placement. The top also gets each partition's register arrival,
# its clock pin's arrival plus the mean register latency that its views give, against the mean
# of the top's own registers.

proc fail { message } {
  puts "FAIL $message"
  puts "clock skew: FAIL"
  exit 1
}

proc ps { seconds } {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

set stage [expr {[info exists ::env(SKEW_STAGE)] ? $::env(SKEW_STAGE) : "6_final"}]
set skew_corner $::env(CORNERS)
if { [llength $skew_corner] != 1 } {
  fail "one corner a session, not '$skew_corner'"
}
set odb_file $::env(RESULTS_DIR)/$stage.odb
set spef_file $::env(RESULTS_DIR)/$stage.spef
if { ![file exists $odb_file] } {
  fail "$odb_file does not exist"
}

# design, constraints and parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
set block [ord::get_db_block]
if { $block eq "NULL" || [$block getName] ne $::env(DESIGN_NAME) } {
  fail "$odb_file does not hold $::env(DESIGN_NAME)"
}
set ::HOLD_SCAN_EN 1
set ::clock_tree_built 1
source $::env(LFA_SDC)
set_propagated_clock [all_clocks]
if { [file exists $spef_file] } {
  read_spef $spef_file
  set parasitics "extracted ($stage.spef)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if { [catch { estimate_parasitics -global_routing }] } {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  } else {
    set parasitics "estimated from global routes"
  }
}

# A built tree leaves no register or clock gate on the clock port's own net.
set port [$block findBTerm clk]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  fail "no net on the clk port"
}
set direct 0
foreach iterm [[$port getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$iterm isInputSignal] && ![regexp {^(BUF|INV)} [$master getName]] && ![$master isBlock] } {
    incr direct
  }
}
if { $direct > 0 } {
  fail "$direct clock pins sit on the clk port's net, so $stage has no clock tree"
}

# registers of clk, macros apart
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if { ![dict exists $latencies clk] } {
  fail "no register is clocked by clk"
}
set values {}
dict for {pin corners} [dict get $latencies clk] {
  if { [dict size $corners] != 1 } {
    fail "[get_full_name $pin] has latencies at [dict size $corners] corners"
  }
  lappend values [lindex [dict values $corners] 0]
}
set count [llength $values]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
set mean [expr {[tcl::mathop::+ {*}$values] / $count}]

set report [open $::env(REPORTS_DIR)/clock_skew_$skew_corner.txt w]
proc line { text } {
  upvar #0 report report
  puts $text
  puts $report $text
}
line "level $::env(DESIGN_NAME), $stage, corner $skew_corner, parasitics $parasitics"
line "registers on clk: $count, latency min [ps $low] mean [ps $mean] max [ps $high] ps, skew [ps [expr {$high - $low}]] ps"

# insertion delay of the APB clock, for the integration notes
if { [dict exists $latencies pclk] } {
  set pclk_values {}
  dict for {pin corners} [dict get $latencies pclk] {
    lappend pclk_values [lindex [dict values $corners] 0]
  }
  set pclk_count [llength $pclk_values]
  set pclk_low [tcl::mathfunc::min {*}$pclk_values]
  set pclk_high [tcl::mathfunc::max {*}$pclk_values]
  set pclk_mean [expr {[tcl::mathop::+ {*}$pclk_values] / $pclk_count}]
  line "registers on pclk: $pclk_count, latency min [ps $pclk_low] mean [ps $pclk_mean] max [ps $pclk_high] ps, skew [ps [expr {$pclk_high - $pclk_low}]] ps"
}

# Macro clock pins: the lane's SRAMs, which hang on the tree early by design, and the
# top's partitions. A partition's registers stay within 30 ps of the top's mean, and
# within 15 ps at FF, as the plan's revised partition edge budget asks.
set partition_limit [expr {$skew_corner eq "fast" ? 15.0 : 30.0}]
set failed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    fail "macro [$inst getName] has no clock pin on a net"
  }
  set pin [get_pins [$inst getName]/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $arrivals clk] } {
    fail "[$inst getName]/clk is not reached by clk"
  }
  set arrival [lindex [dict values [dict get $arrivals clk]] 0]
  if { [$master getName] eq "fakeram7_64x256" } {
    line "SRAM [$inst getName]: clock pin [ps $arrival] ps, [ps [expr {$arrival - $mean}]] ps from the registers' mean"
    continue
  }

  # The partition's views give the mean latency of its registers beside each Liberty view.
  set lib_name [$master getName]_$skew_corner.lib
  set lib_file [lsearch -inline -glob $::env([string toupper $skew_corner]_LIB_FILES) */$lib_name]
  if { $lib_file eq "" || ![file exists $lib_file] } {
    fail "no Liberty view $lib_name for partition [$inst getName]"
  }
  set latency_file [file rootname $lib_file].latency
  if { ![file exists $latency_file] } {
    fail "no register latency $latency_file for partition [$inst getName]"
  }
  set stream [open $latency_file]
  set value [string trim [read $stream]]
  close $stream
  if { ![string is double -strict $value] } {
    fail "$latency_file does not hold a latency"
  }
  set inside [expr {$value * 1e-12}]
  set offset [expr {$arrival + $inside - $mean}]
  set verdict ok
  if { abs($offset) * 1e12 > $partition_limit } {
    set verdict "over $partition_limit ps"
    set failed 1
  }
  line [format "partition %s: clock pin %s ps, register latency %s ps, registers at %s ps, %+.1f ps from the top's mean, %s" \
    [$inst getName] [ps $arrival] [ps $inside] [ps [expr {$arrival + $inside}]] [expr {$offset * 1e12}] $verdict]
}
close $report

if { $failed } {
  puts "clock skew: FAIL"
  exit 1
}
puts "clock skew: PASS"
