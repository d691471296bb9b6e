# SIZING ON THE GLOBAL ROUTES
# The lanes' pivots reach the rotation unit's multiplier operands through
# single-drive gates over 600 to 700 um, and their wires go round the lane
# SRAMs. Estimates from the placement put those nets at two thirds or less of
# their extracted load, so the repairs before this leave the gates weak, and
# the path came out worst at sign-off. Here the estimates follow the kit's
# extraction rules on the global routes, and the paths that keep under 1.3 ns
# get larger gates and swapped pins, a few cells at a time, with no buffer
# added and no cell moved. Sign-off, which extracts the detailed routes at the
# slow corner's largest wire load, reads about 0.5 ns less on the worst paths
# and 0.6 ns less on the pivot paths. The lane's output gate on those paths
# (sg13g2_a22oi_1) has no larger size, so the merge gate after it stays small
# too, since a larger one would only load it more.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 1.3 -sequence {size swap} -few_cells

# Faster drivers into the SRAMs' data and address pins take hold slack there
# (+0.026 ns left on release 1.0's placement). A hold repair here cost 149
# buffers and a capacitance miss, so sign-off's hold check decides instead.
detailed_placement
global_route -end_incremental
