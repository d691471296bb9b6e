# SCAN SHIFT MODE
set clk_period 40.0
set hclk_period 40.0
set tck_period 50.0
set pixel_budget 20.0
set score_budget 20.0
set ahb_budget 20.0
set test_budget 20.0
set crossing_bound 7.5
set reset_synchronized 0

# Test mode selects the reset bypasses
set_case_analysis 1 [get_ports test_mode]
# Shift loads every scan flop from its chain, and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

source constraints/ace.sdc
