# MEMORY BIST MODE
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

# Scan and the test bypasses are off while the memories are tested
set_case_analysis 0 [get_ports test_mode]
# Scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# With scan_en low the scan inputs reach only scan data pins that are not
# selected, whose checks shift mode makes
set_false_path -from [get_ports {scan_in[*]}]
# The controller holds the core from the synchronized MBIST enable on, which
# holds every unit clock gate open and the core in reset while the SRAMs run
# at core speed
set_case_analysis 1 [get_pins {u_mbist.hold*/Q}]
# The BIST ports of every SRAM are selected, by the controller and by the
# collar's register at each macro
set_case_analysis 1 [get_pins {u_mbist.bist_en*/Q *u_collar.macro_bist_en*/Q}]

source constraints/ace.sdc
