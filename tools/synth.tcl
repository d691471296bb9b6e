lassign $argv out sdc
set rtl [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Scan flops are left to the flow, which swaps them in after the floorplan.
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $sram/lef/$macro.lef
}

# DESIGN
read_rtl -top ace_top {*}$rtl

# The links of the ring's read chain and the SRAM wrappers with their collars
# stay whole, so that their cells keep their place names and the floorplan can
# put each into the channel of its bank.
set_keep_hierarchy {ring_chain ace_sram_1p_256x64 ace_sram_2p_256x32 ace_sram_1p_256x32 ace_sram_1p_64x64 mbist_collar}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1
set synthesis 1
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc

# BUILD
synthesize -stages $out/stages
write_netlist -flat -paths $out/ace_top.v
write_hints $out/hints
report_cell_usage
report_wns
report_tns
