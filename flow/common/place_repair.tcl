# Setup repair after detailed placement

# The stock placement step runs repair_design only and leaves setup to the clock tree step,
# so the placed figures would show unrepaired paths. Setup is repaired here against ideal
# clocks, and the cells that it adds or resizes are legalized again.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

detailed_placement {*}[env_var_or_empty LEGALIZE_ARGS]
optimize_mirroring
utl::info FLW 301 "Placement violations [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
