# LAYOUT PICTURE
# Reads the final DEF with the kit's views and writes a small PNG of the block.
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                   $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                   $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                   $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -resolution 3.0 $::env(LAYOUT_PNG)
