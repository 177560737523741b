# Repair after global routing

# The stock step legalizes its repair buffers within 27 um, which cannot reach out of the
# lane's macro rows or past the packer. The same repair runs here, legalized with the
# flow's own window.
proc ::reroute_changes { report } {
  global_route -start_incremental
  detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
  set congestion {}
  if { [lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 } {
    set congestion -allow_congestion
  }
  global_route -end_incremental {*}$congestion -congestion_report_file $::env(REPORTS_DIR)/$report
}

# slew and capacitance with routed parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
::reroute_changes congestion_post_repair_design.rpt

# setup and hold
estimate_parasitics -global_routing
# Hold delay cells of the LVT and RVT flavours only: the top also loads SLVT buffers, for its
# partition clock pads alone.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing_helper
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
::reroute_changes congestion_post_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
