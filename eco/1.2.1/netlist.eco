# Release 1.2.1: target-library writes wait for the configuration crossing, a
# start raised during an MBIST run is kept and the last run's fail bits stay
# until the next run ends, and the IDCODE version is 2.

# LIBRARY WAIT (cluster 27, register block, hclk)
# lib_busy = dirty | (config_req != config_ack_h). The dirty flop holds its
# complement, so the nand takes its Q with config_idle.
net eco_config_busy
net eco_config_idle
net eco_lib_busy
net eco_lib_settle0
net eco_lib_settle1
net eco_lib_settled
net eco_lib_ready
net eco_hclk_up_target

connect spare_c27_xor0 A u_regs.config_req
connect spare_c27_xor0 B u_regs.u_sync_to_hclk.stable\[1\]
connect spare_c27_xor0 X eco_config_busy
connect spare_c27_inv0 A eco_config_busy
connect spare_c27_inv0 Y eco_config_idle
connect spare_c27_nand0 A _000631_
connect spare_c27_nand0 B eco_config_idle
connect spare_c27_nand0 Y eco_lib_busy

# lib_settle[1:0], on the register block's ungated leaf, the hresetn tree and
# scan_en, and stitched into the chain ahead of the dirty flop
connect spare_c27_flop0 CLK clknet_leaf_14_hclk
connect spare_c27_flop0 RESET_B net92805
connect spare_c27_flop0 SCE net103801
connect spare_c27_flop0 SCD u_regs.window_g\[2\]
connect spare_c27_flop0 D eco_lib_busy
connect spare_c27_flop0 Q eco_lib_settle0
connect spare_c27_flop1 CLK clknet_leaf_14_hclk
connect spare_c27_flop1 RESET_B net92805
connect spare_c27_flop1 SCE net103801
connect spare_c27_flop1 SCD eco_lib_settle0
connect spare_c27_flop1 D eco_lib_settle0
connect spare_c27_flop1 Q eco_lib_settle1
move u_regs.dirty$_DFFE_PN1P_ SCD eco_lib_settle1

# lib_wait = core_up_h & (lib_busy | lib_settle[0] | lib_settle[1]); the data
# phase of a target write then sees hclk_up & ~lib_wait
connect spare_c27_or0 A eco_lib_settle0
connect spare_c27_or0 B eco_lib_settle1
connect spare_c27_or0 X eco_lib_settled
connect spare_c27_oai0 A1 eco_lib_busy
connect spare_c27_oai0 A2 eco_lib_settled
connect spare_c27_oai0 B1 u_regs.u_sync_to_hclk.stable\[0\]
connect spare_c27_oai0 Y eco_lib_ready
connect spare_c27_and0 A u_regs.hclk_up
connect spare_c27_and0 B eco_lib_ready
connect spare_c27_and0 X eco_hclk_up_target
move _057398_ A eco_hclk_up_target
move _058616_ A eco_hclk_up_target
move _068557_ B1 eco_hclk_up_target

# MBIST START (cluster 31, MBIST controller, clk)
# start_armed clears when a run begins, (state == S_READY) & enable, in place
# of every S_RUN cycle. The flop holds its complement.
net eco_mbist_idle
net eco_mbist_enabled
net eco_mbist_begin

connect spare_c31_nor0 A u_mbist.state\[2\]
connect spare_c31_nor0 B u_mbist.state\[0\]
connect spare_c31_nor0 Y eco_mbist_idle
connect spare_c31_nor1 A _003177_
connect spare_c31_nor1 B _003131_
connect spare_c31_nor1 Y eco_mbist_enabled
connect spare_c31_and0 A eco_mbist_idle
connect spare_c31_and0 B eco_mbist_enabled
connect spare_c31_and0 X eco_mbist_begin
move _058434_ A2 eco_mbist_begin

# The fail register keeps its value when a run begins, and changes only on a
# clear outside a run or at the run's end: the hold term that it shares with
# done takes the clear alone (cluster 27) in place of the clear or the run's
# start, and done gets a hold term of its own that keeps the start.
net eco_mbist_clear
net eco_mbist_done_hold

connect spare_c27_nor0 A _003840_
connect spare_c27_nor0 B _003832_
connect spare_c27_nor0 Y eco_mbist_clear
move _082090_ B eco_mbist_clear
connect spare_c27_nor1 A _003834_
connect spare_c27_nor1 B _028305_
connect spare_c27_nor1 Y eco_mbist_done_hold
move _085921_ A1 eco_mbist_done_hold

# IDCODE VERSION 2 (TAP, no spares)
# Bit 28 captured 1 through an OR with ~state[2], bit 29 captured 0 through an
# AND with state[2]. The two gates swap their flops and their shift inputs.
move u_tap.dr_shift\[28\]$_DFFE_PN0P_ D _015085_
move u_tap.dr_shift\[29\]$_DFFE_PN0P_ D _015084_
move _061256_ B u_tap.dr_shift\[29\]
move _061255_ A u_tap.dr_shift\[30\]
