# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which at_mean_arrival only
# finds once the tree is built, so the constraints are read again here before
# the repair.
set ::clock_tree_built 1
set ::scan_free 1
source $::env(ACE_FLOW_DIR)ace.sdc
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
