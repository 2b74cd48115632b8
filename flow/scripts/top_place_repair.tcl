# SETUP REPAIR
# Setup only, since the clocks are still ideal here and hold waits for the
# tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
