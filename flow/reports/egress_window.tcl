# Delays from eg_ready to each register it reaches, and from the egress registers to the eg_* outputs

# Runs in the top's ORFS environment (make ... CORNERS=slow RUN_SCRIPT=this run), one corner a session,
# on $RESULTS_DIR/$WINDOW_STAGE.odb, with the SPEF of the same name when there is one, else with the
# parasitics that placement or global routes give. Delays exclude the clocks, so that they can be set
# against the window that the flat clocks leave (see the run records).

proc fail { message } {
  puts "FAIL $message"
  puts "egress window: FAIL"
  exit 1
}

set stage [expr {[info exists ::env(WINDOW_STAGE)] ? $::env(WINDOW_STAGE) : "3_place"}]
set window_corner $::env(CORNERS)
if { [llength $window_corner] != 1 } {
  fail "one corner a session, not '$window_corner'"
}
set odb_file $::env(RESULTS_DIR)/$stage.odb
set spef_file $::env(RESULTS_DIR)/$stage.spef
if { ![file exists $odb_file] } {
  fail "$odb_file does not exist"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
set ::HOLD_SCAN_EN 1
set ::clock_tree_built 1
source $::env(LFA_SDC)
if { [file exists $spef_file] } {
  read_spef $spef_file
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { [catch { estimate_parasitics -global_routing }] } {
    estimate_parasitics -placement
    set parasitics "placement"
  } else {
    set parasitics "global routes"
  }
}

# input side
# A path's delay runs from the eg_ready port to the register's data pin.
proc path_delay { path } {
  set start ""
  foreach point [get_property $path points] {
    if { [get_full_name [get_property $point pin]] eq "eg_ready" } {
      set start [get_property $point arrival]
    }
    set end [get_property $point arrival]
  }
  if { $start eq "" } {
    fail "a path from eg_ready does not pass the port"
  }
  return [expr {$end - $start}]
}

puts "egress window: $stage, corner $window_corner, parasitics $parasitics"
foreach kind {max min} {
  set paths [find_timing_paths -from [get_ports eg_ready] -path_delay $kind -group_path_count 2000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if { [llength $paths] == 0 } {
    fail "no path from eg_ready"
  }
  set delays {}
  foreach path $paths {
    lappend delays [list [path_delay $path] [get_full_name [get_property $path endpoint]]]
  }
  set delays [lsort -real -index 0 $delays]
  lassign [lindex $delays 0] low low_pin
  lassign [lindex $delays end] high high_pin
  puts [format "eg_ready %s: %d endpoints, delay %.1f ps (%s) to %.1f ps (%s)" $kind [llength $delays] \
    $low $low_pin $high $high_pin]
}

# output side
set paths [find_timing_paths -to [get_ports {eg_valid eg_last eg_data[*] eg_bytes[*]}] -path_delay max \
  -group_path_count 2000 -endpoint_path_count 1]
if { [llength $paths] == 0 } {
  fail "no path to the eg_* outputs"
}
set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
    set worst_pin [get_full_name [get_property $path endpoint]]
  }
}
puts [format "eg_* outputs max: %d ports, worst slack %.1f ps (%s)" [llength $paths] $worst $worst_pin]
puts "egress window: done"
