# Partition edges on the global routes: clock offsets and hold margin, then the flow's repair

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_latency.tcl]

# The tree was balanced on placement parasitics, with clock wires estimated on M5. On the
# global routes the top's own trees come out slower than that estimate, and unevenly, so
# each partition is set again against the top registers on its edges and against the
# packer, by delay buffers added at its clock pin or removed from there, of the flavour that
# also keeps the register mean of all levels near its aim at SS and FF (clock_latency.tcl).
set block [ord::get_db_block]

set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set packer [lindex [lmap inst $partitions {
  expr {[[$inst getMaster] getName] eq "lfa_packer" ? [$inst getName] : [continue]}
}] 0]
set edges [dict create]
foreach inst $partitions {
  dict set edges [$inst getName] [::edge_registers $inst]
}

# Buffer insertion places each new cell through the detailed placer, which this step has
# not started yet, so it legalizes the placement first and finds it unchanged.
detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]

estimate_parasitics -global_routing
lassign [::edge_offsets $partitions $edges] offsets latencies
set registers [::register_counts $partitions]
::report_offsets 611 before $partitions $edges $offsets $latencies
::report_reference 615 before $latencies $registers

# Each change to the netlist goes inside an incremental global route, or the parasitics
# of the routes no longer match it (EST-0104).
foreach round {1 2} {
  set flavours [dict create]
  foreach inst $partitions {
    dict set flavours [$inst getName] [lmap name [::pin_pads [$inst findITerm clk]] { ::pad_flavour $name }]
  }
  lassign [::pad_choice $offsets $latencies $flavours $registers $packer] chains key present_key predicted
  utl::info FLW 614 [format "round %d: pads and flavour at the partition clock pins %s (key %s, present %s; reference predicted %+.1f ps at SS, %+.1f at FF)" \
    $round $chains $key $present_key {*}$predicted]
  set changed 0
  foreach inst $partitions {
    lassign [dict get $chains [$inst getName]] pads flavour
    if { $pads != [llength [dict get $flavours [$inst getName]]] || ($flavour ne "" && [lsort -unique [dict get $flavours [$inst getName]]] ne [list $flavour] && $pads > 0) } {
      set changed 1
    }
  }
  if { !$changed } {
    break
  }

  global_route -start_incremental
  foreach inst $partitions {
    ::set_pads $inst {*}[dict get $chains [$inst getName]] clock_pad_route
  }
  detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_balance.rpt
  estimate_parasitics -global_routing
  lassign [::edge_offsets $partitions $edges] offsets latencies
}
::report_offsets 612 after $partitions $edges $offsets $latencies
::report_reference 616 after $latencies $registers

# hold margin at the partition edges
# Paths that start or end at a partition are held to 15 ps of hold slack at SS and FF, 10 ps
# more than the flow's margin, because the partition offsets above rest on estimated
# parasitics. Each endpoint under that gets a delay cell beside it, and the flow's repair
# then mends what is left. The edges have several hundred ps of setup slack to give. The
# cells go in ahead of that repair, because inserting them after it stopped the
# parasitics estimate (EST-0104).
set edge_margin 15.0
set edge_loads {}
foreach dir {-from -to} {
  foreach path [find_timing_paths $dir [get_cells [lmap inst $partitions {$inst getName}]] -path_delay min \
                  -slack_max $edge_margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend edge_loads [get_full_name [get_property $path endpoint]]
  }
}
set edge_loads [lsort -unique $edge_loads]
global_route -start_incremental
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}]
foreach load $edge_loads {
  set pin [get_pins $load]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] -> x y
  insert_buffer -net [[$iterm getNet] getName] -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name edge_hold_$::pad_added
  incr ::pad_added
}
set_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
utl::info FLW 613 "[llength $edge_loads] partition edge endpoints under $edge_margin ps of hold slack got a delay cell"
detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_edge_hold.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] .. common grt_repair_hold.tcl]
