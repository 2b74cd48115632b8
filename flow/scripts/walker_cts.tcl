# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the mean clock arrival, which exists only now, so the constraints are read again before
# repair. The flow copy of the SDC is gone by this stage, hence the path of our own.
set ::clock_tree_built 1
source $::env(WALKER_REPAIR_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
