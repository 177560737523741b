# Timing view of one corner and the abstract LEF of a routed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# constraints without drivers, against the built tree
set ::TIMING_VIEW 1
set ::clock_tree_built 1
source $::env(LFA_SDC)
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay, not the source latency.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}

# Mean register latency from the clock pin, for the top's tree balance and skew report.
# The midpoint of the view's shortest and longest clock tree path matches it only where
# the partition's tree is symmetric.
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256" } {
    continue
  }
  set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  incr count
}
set stream [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.latency w]
puts $stream [format "%.2f" [expr {$total / $count}]]
close $stream
