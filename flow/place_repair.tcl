# Setup repair on the placed design, as the tree is not built yet and ideal
# clocks give the placed timing that the floorplan is judged by.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source $::env(ACE_FLOW_DIR)channels.tcl
detailed_placement
check_placement -verbose
