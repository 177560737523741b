# Repair after global routing, with hold delays at their loads

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir grt_repair.tcl]
source [file join $flow_dir hold_delays.tcl]

# hold delays that this repair added, moved to their loads and routed again
global_route -start_incremental
::move_hold_delays
detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_moves.rpt

# and sized against the new routes
global_route -start_incremental
estimate_parasitics -global_routing
::size_hold_delays
detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_sizes.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
