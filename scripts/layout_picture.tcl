# LAYOUT PICTURE
# The platform's technology LEF holds the via rules that the grid's DEF names.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $sram/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# SPARE CELLS
source [file dirname [info script]]/spare_marks.tcl
mark_spare_clusters 10

# IMAGE
# Signal wires and straps would hide everything at this size, so the picture
# shows the macros, the clock tree's wires and the spare clusters.
set die [[ord::get_db_block] getDieArea]
set margin 15
set area [list -$margin -$margin [expr {[ord::dbu_to_microns [$die dx]] + $margin}] \
    [expr {[ord::dbu_to_microns [$die dy]] + $margin}]]
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 620}]
gui::fit
save_image -area $area -width $width \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(LAYOUT_PNG)
