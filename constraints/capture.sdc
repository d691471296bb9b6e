# SCAN CAPTURE MODE
set clk_period 7.518
set hclk_period 20.0
set tck_period 50.0
set pixel_budget 3.0
set score_budget 3.8
set ahb_budget 9.0
set test_budget 20.0
set crossing_bound 7.5
set reset_synchronized 0
set tester_clock 0

# Test mode selects the reset bypasses
set_case_analysis 1 [get_ports test_mode]
# Capture pulses take the functional inputs of the scan flops
set_case_analysis 0 [get_ports scan_en]
# With scan_en low the scan inputs reach only scan data pins that are not
# selected, whose checks shift mode makes
set_false_path -from [get_ports {scan_in[*]}]
# The tester holds the core reset inactive through at-speed capture. In test mode
# the pin reaches every core flop directly, and its paths are timed in shift mode.
set_case_analysis 1 [get_ports rst_n]

source constraints/ace.sdc
