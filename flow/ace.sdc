# The flow times the functional mode with scan_en left free, so that placement
# and repair also see the scan shift paths.
set scan_free 1
source constraints/func.sdc

# Shift mode times the scan pins at the tester's pace, against 40 ns clocks.
# At the functional period the 20 ns budgets of scan_in and scan_out would
# only drive repair astray, so the flow keeps their hold checks and drops
# their setup.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# scan_en keeps a setup bound close to its shift budget, so that placement
# and repair build its tree for it. Five clk cycles (37.59 ns) less its 20 ns
# input delay leave 17.59 ns to every scan flop and clock gate on clk, and two
# hclk cycles leave 20 ns on hclk, against 20 ns in shift.
set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks clk]
# Hold stays at the launch edge, four clk cycles ahead of the setup edge
set_multicycle_path -hold 4 -from [get_ports scan_en] -to [get_clocks clk]
# The fabric side keeps two hclk cycles for setup
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks hclk]
# Hold stays at the launch edge, one hclk cycle ahead of the setup edge
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks hclk]

# The functional clocks are asynchronous, so the budget of scan_en on one
# clock says nothing at the other clock's flops, which shift mode times
# against their own. The crossing bound would hold these pairs to 7.5 ns.
set_false_path -setup -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
# The same pairing on the fabric side is cut for the same reason
set_false_path -setup -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# The reset pins of the block take the reset bound of the constraints'
# RESETS INTO GROUPS on the way to the flops whose bits cross in a group,
# counted from the pin's budget: hresetn clears the fabric's requests and
# flags, and trst_n the TAP's memory test controls, which all cross to clk.
# Synthesis maps no logic on these wires, so it reads the constraints
# without them.
if {![info exists synthesis]} {
    set_max_delay [expr {$ahb_budget + $reset_group_bound}] -from [get_ports hresetn] -ignore_clock_latency \
        -to [get_pins {u_regs.hclk_up*/RESET_B u_regs.config_req*/RESET_B u_regs.target_req*/RESET_B u_regs.core_down_seen*/RESET_B}]
    set_max_delay [expr {$test_budget + $reset_group_bound}] -from [get_ports trst_n] -ignore_clock_latency \
        -to [get_pins u_tap.control*/RESET_B]
}
