# ECO PICTURE
# A close view of the ECO's region: the used spares and every net that the
# patch names, highlighted on the routed layout.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $sram/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# PATCHED NETS AND USED SPARES
set nets {}
set spares {}
set in [open $::env(ECO_PATCH)]
while {[gets $in line] >= 0} {
    regsub {#.*$} $line {} line
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        net { lappend nets [lindex $fields 1] }
        connect - move {
            lappend nets [lindex $fields 3]
            if {[lindex $fields 0] eq "connect"} {
                lappend spares [lindex $fields 1]
            }
        }
    }
}
close $in

set xs {}
set ys {}
foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the layout"
    }
    gui::highlight_net [$net getName] 1
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
foreach name [lsort -unique $spares] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no spare $name in the layout"
    }
    gui::highlight_inst $name 0
}
puts "highlighted [llength [lsort -unique $nets]] nets and [llength [lsort -unique $spares]] spares"

# IMAGE
# The window holds every pin of the patched nets.
set margin 20
set area [list [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] - $margin}] \
    [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] - $margin}] \
    [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] + $margin}] \
    [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] + $margin}]]
puts "area $area"
save_image -area $area -width 900 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(LAYOUT_PNG)
