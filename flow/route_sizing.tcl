# SIZING ON THE GLOBAL ROUTES
# The lanes' pivots reach the rotation unit's multiplier operands through
# single-drive gates over 600 to 700 um, and their wires go round the lane
# SRAMs. Estimates from the placement put those nets at two thirds or less of
# their extracted load, so the repairs before this leave the gates weak, and
# the path came out worst at sign-off. Here the estimates follow the kit's
# extraction rules on the global routes, and the paths that keep under 1 ns
# get larger gates and swapped pins, a few cells at a time, with no buffer
# added and no cell moved. Sign-off's extraction reads about 12% more wire
# load still, so 1 ns here is about 0.5 ns there.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 1.0 -sequence {size swap} -few_cells
detailed_placement
global_route -end_incremental
