# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]

# FABRIC CLOCK
create_clock -name hclk -period $hclk_period [get_ports hclk]

# TAP CLOCK
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DRIVERS AND LOADS
set clock_ports [get_ports {clk hclk tck}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# PIXEL INPUT
set outside [at_mean_arrival clk]
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$outside -max $pixel_budget $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max $pixel_budget [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# SCORE OUTPUT
set score_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max $score_budget [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max $score_budget $score_outputs
set_output_delay {*}$outside -min 0.0 $score_outputs

# SCAN ON CLK
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $test_budget $core_test_inputs
set_input_delay {*}$outside -min 0.0 $core_test_inputs
set_output_delay {*}$outside -max $test_budget $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

# CORE RESET
# Outside test mode rst_n reaches the reset synchronizers, which sample it, and
# the gates of s_axis_tready and m_axis_tvalid, which it clears at once. In test
# mode it reaches every core flop directly and is timed as an input.
if {$reset_synchronized} {
    # The reset pin is asynchronous to clk, so its path is bounded like a crossing
    set_max_delay $crossing_bound -from [get_ports rst_n] -ignore_clock_latency
    # The synchronizers sample it and the port gates pass it on, so it has no hold check
    set_false_path -hold -from [get_ports rst_n]
} else {
    set_input_delay {*}$outside -max $test_budget [get_ports rst_n]
    set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
}

# AHB-LITE
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# SCAN ON HCLK
set fabric_test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max $test_budget -add_delay $fabric_test_inputs
set_input_delay {*}$outside -min 0.0 -add_delay $fabric_test_inputs
set_input_delay {*}$outside -max $test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# TAP
set outside [at_mean_arrival tck]
set tap_inputs [get_ports {trst_n tms tdi}]
set_input_delay {*}$outside -max $test_budget $tap_inputs
set_input_delay {*}$outside -min 0.0 $tap_inputs
set_output_delay {*}$outside -max $test_budget [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]

# CROSSINGS
# The three clocks are asynchronous. Every crossing passes a synchronizer or is
# held data behind a synchronized handshake. In shift the tester drives clk and
# hclk as one 40 ns clock, which the budget of scan_en against both implies, so
# the paths between them are timed over its cycle rather than bounded. Their
# hold stays cut, and the hold of scan_en is checked against each flop's clock.
foreach {launch capture} {clk hclk hclk clk clk tck tck clk} {
    # The receiving synchronizer or handshake makes hold meaningless here
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    if {$tester_clock && "tck" ni [list $launch $capture]} {
        continue
    }
    # A crossing is bounded to one core period, not timed as a synchronous path
    set_max_delay $crossing_bound -from [get_clocks $launch] -to [get_clocks $capture] -ignore_clock_latency
}

# SYNCHRONIZER GROUPS
# The filter behind a group synchronizer passes a group only when two edges
# sample it alike, so the bits of one change must resolve on one receiving
# edge or on two neighbouring ones. The paths into the first stages are held
# to 1.5 ns, setup included. With the skew limit of 0.6 ns in the sending and
# in the receiving tree, the bits of one change then reach their flops within
# 2.7 ns of each other, against a receiving period of at least 7.518 ns.
set group_bound 1.5
# Synthesis maps no logic on these wires, so it reads the constraints without them
if {![info exists synthesis]} {
    foreach {launch capture synchronizer} {hclk clk u_regs.u_sync_to_clk clk hclk u_regs.u_sync_to_hclk tck clk u_mbist_sync} {
        if {$tester_clock && "tck" ni [list $launch $capture]} {
            continue
        }
        # A tighter crossing bound on the group's first stages, for the filter
        set_max_delay $group_bound -from [get_clocks $launch] -to [get_pins $synchronizer.u_sync.meta*/D] -ignore_clock_latency
    }
    if {$reset_synchronized} {
        # The two reset synchronizers sample rst_n apart, and their resets must
        # assert and release at most one clk edge apart, so their first stages
        # take the same bound from the pin
        set_max_delay $group_bound -from [get_ports rst_n] -to [get_pins {u_clk_reset.meta*/D u_core_reset.meta*/D}] -ignore_clock_latency
    }
}

# RESETS INTO GROUPS
# A reset also changes group bits, through the reset pins of the flops that
# hold them, and timing traces no path beyond a reset pin. So the path from
# the reset to those pins is held to 4.0 ns after its own start. Behind the
# reset pins the change takes the flop's clear-to-output arc and the wire that
# the group bound holds. The bits of one reset change then reach their first
# stages within 4.0 + 1.5 ns, plus the skew limit of 0.6 ns in the receiving
# tree, of each other: 6.1 ns, which leaves 1.1 ns of a receiving period of
# at least 7.518 ns, after the clock uncertainty, for the clear-to-output
# delays. The reset pins of the block, hresetn and trst_n, take the bound in
# the flow's constraints: from a pin it counts the pin's budget, so that it
# would exceed the crossing bound here.
set reset_group_bound 4.0
if {![info exists synthesis] && $reset_synchronized} {
    # The core reset, from the reset synchronizer's clock edge, clears the
    # core's acknowledges and status, which cross to hclk
    set_max_delay $reset_group_bound -from [get_clocks clk] -ignore_clock_latency \
        -to [get_pins {u_regs.core_up*/RESET_B u_regs.config_ack*/RESET_B u_regs.target_ack*/RESET_B u_regs.hclk_down_seen*/RESET_B
            u_regs.clamp_sticky*/RESET_B u_regs.proto_sticky*/RESET_B u_regs.active_lib_q*/RESET_B u_regs.cfg_valid*/RESET_B}]
}

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
