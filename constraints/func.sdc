# FUNCTIONAL MODE
set clk_period 7.518
set hclk_period 20.0
set tck_period 50.0
set pixel_budget 3.0
set score_budget 3.8
set ahb_budget 9.0
set test_budget 20.0
set crossing_bound 7.5
set reset_synchronized 1
set tester_clock 0

# Scan and the test bypasses are off in operation
set_case_analysis 0 [get_ports test_mode]

# The flow sets scan_free to leave scan_en free, so that repair also sees the
# shift paths.
if {![info exists scan_free]} {
    # Scan flops and clock gates take their functional inputs
    set_case_analysis 0 [get_ports scan_en]
    # With scan_en low the scan inputs reach only scan data pins that are not
    # selected, whose checks shift mode makes
    set_false_path -from [get_ports {scan_in[*]}]
}

source constraints/ace.sdc
