# Clock tree completion and timing repair, with hold delays at their loads

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir cts_repair.tcl]
source [file join $flow_dir hold_delays.tcl]

# hold delays at their loads
::move_hold_delays
detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
estimate_parasitics -placement
::size_hold_delays
detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
