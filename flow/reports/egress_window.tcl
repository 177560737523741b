# Delays from eg_ready to each register it reaches, and from the egress registers to the eg_* outputs

# Runs in the top's ORFS environment (make ... CORNERS=slow RUN_SCRIPT=this run), one corner a session,
# on $RESULTS_DIR/$WINDOW_STAGE.odb, with the SPEF of the same name when there is one, else with the
# parasitics that placement or global routes give. Delays exclude the clocks, so that they can be set
# against the window that the flat clocks leave (see the run records). From the clock tree on it also
# gives the slack of the eg_ready paths and the lead of each output gate's clock.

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

# slack and gate lead, once the clock tree is built
# Slack is counted from the top's own reference register, as the top's sign-off does. A
# gate's lead is how far its clock pin runs ahead of the mean of its registers.
if { $stage ne "3_place" } {
  set_propagated_clock [all_clocks]
  foreach kind {max min} {
    set paths [find_timing_paths -from [get_ports eg_ready] -path_delay $kind -group_path_count 2000 \
      -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set worst_pin [get_full_name [get_property $path endpoint]]
      }
    }
    puts [format "eg_ready slack %s: worst %.1f ps (%s)" $kind $worst $worst_pin]
  }
  set leads {}
  foreach gate [get_cells -quiet u_egress.g_output*.u_output_gate.u_icg] {
    set clock_pin [get_pins [get_full_name $gate]/CLK]
    set gated_pin [get_pins [get_full_name $gate]/GCLK]
    set sinks [get_pins -quiet -of_objects [get_nets -of_objects $gated_pin] -filter "direction == input"]
    if { [llength $sinks] == 0 } {
      fail "[get_full_name $gate] drives no register"
    }
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [get_property $sink arrival_max_rise]}]
    }
    lappend leads [expr {$total / [llength $sinks] - [get_property $clock_pin arrival_max_rise]}]
  }
  if { [llength $leads] } {
    set leads [lsort -real $leads]
    puts [format "output gates: %d, lead of the gate clock over its registers %.1f to %.1f ps" [llength $leads] \
      [lindex $leads 0] [lindex $leads end]]
  }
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
