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

# TREE BALANCE ON THE GLOBAL ROUTES
# The tree builder balances on placement estimates, which put branches up to
# 0.1 ns off what the routed tree shows. The global routes' estimates come
# within 0.04 ns of it, so the tree is evened out once more here.
estimate_parasitics -global_routing
global_route -start_incremental
repair_clock_tree -no_timing -max_skew 0.08 -rounds 4 -more_rounds

# Global routes that go round congestion can load a weak gate far beyond the
# placement's estimate (an o21ai_1 with 0.15 pF and 2.6 ns of slew at
# sign-off on the first such layout), so the limits are repaired again here.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# The flow's hold repair ran on the tree before this balance, which moved the
# SRAMs' clocks against their launching registers: sign-off then read hold
# into lane 0's SRAM at +0.007 ns. Hold is repaired again on the final tree,
# with the SRAM clock pins' extra margin of cts_repair.tcl.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
report_clock_skew

# Hold into the SRAMs on this estimate, to set against sign-off's
estimate_parasitics -global_routing
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] -filter "direction==input"]
report_checks -path_delay min -to $sram_inputs -format end -group_path_count 5

# CLOCK TREE ON THE GLOBAL ROUTES
# Each clock tree is judged ahead of detailed routing by the derated arrivals
# at every clock sink, timed in a session of its own at one corner (make
# clock-grt), since with both corners loaded the early arrivals would be the
# fast corner's. This writes the layout and the global routes' parasitics.
estimate_parasitics -global_routing -spef_file $::env(REPORTS_DIR)/global_route.spef
write_def $::env(REPORTS_DIR)/global_route.def
