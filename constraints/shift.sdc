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
set tester_clock 1

# Test mode selects the reset bypasses. scan_en stays free, so that the switch
# between shift and capture is timed at every scan flop, clock gate and scan
# output, and the functional paths with it at the tester's pace.
set_case_analysis 1 [get_ports test_mode]

source constraints/ace.sdc

# SCAN OUTPUTS
# Each scan output is its chain's last flop ANDed with scan_en, a path from a
# 20 ns input to a 20 ns output. The tester strobes scan_out only in a cycle
# that began with scan_en already at its new value, which the scan shift
# testbench asserts at every strobe, so this path gets two cycles for setup.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
# Hold stays at the launch edge, one cycle ahead of the setup edge
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
