# LAYOUT PICTURE BY UNIT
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

# COLOURS
# Highlight groups of the viewer: 0 green, 1 yellow, 3 magenta, 4 red,
# 5 dark green, 6 dark magenta, 7 blue, 8 orange. Cyan is left out, as the
# TopMetal1 straps are drawn in it. Tie cells, port buffers, scan port cells and
# antenna diodes stay unhighlighted.
array set colour {
    "lane 0" 0
    "lane 1" 0
    "lane 2" 0
    "lane 3" 0
    "rot" 1
    "ring" 5
    "score" 3
    "clock tree buffers" 4
    "hold repair buffers" 7
    "setup repair buffers" 7
    "logic remapped by setup repair" 7
    "slew, capacitance and fanout repair buffers" 7
    "seq" 8
    "fifo" 8
    "regs" 8
    "tlib" 8
    "mbist and collars" 8
    "tap" 8
    "top-level glue" 8
    "spare cells" 6
}

# The groups come from the cell breakdown of the same DEF.
set groups [open $::env(LAYOUT_GROUPS)]
set count 0
while {[gets $groups line] >= 0} {
    lassign [split $line "\t"] name unit
    if {![info exists colour($unit)]} {
        continue
    }
    if {[$block findInst $name] == "NULL"} {
        error "instance $name of the groups file is not in the DEF"
    }
    gui::highlight_inst $name $colour($unit)
    incr count
}
close $groups
if {$count == 0} {
    error "no instance of the groups file was highlighted"
}
puts "highlighted $count instances"

# SPARE CELLS
source [file dirname [info script]]/spare_marks.tcl
mark_spare_clusters 14

# PINS
# A pin is a few microns wide, so each signal pin gets a marker.
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] != "SIGNAL"} {
        continue
    }
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -color white -size 10 "o"
}

# LEGEND
# The legend sits in a band under the die.
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set band 140
set labels {
    "lanes" "#00ff00"
    "rot" "#ffff00"
    "ring" "#008000"
    "score" "#ff00ff"
    "control" "#ffa500"
    "clock tree" "#ff0000"
    "repair" "#4060ff"
    "spares +" "#ffffff"
    "pins" "#ffffff"
}
set step [expr {$width / ([llength $labels] / 2)}]
set x [expr {$step / 2}]
foreach {text color} $labels {
    add_label -position [list $x [expr {-$band / 2}]] -color $color -size 16 $text
    set x [expr {$x + $step}]
}

# IMAGE
# Only the supply straps on Metal5 and TopMetal1 are drawn of the wiring.
gui::fit
set margin 30
save_image -area [list -$margin -$band [expr {$width + $margin}] [expr {$height + $margin}]] -width 1300 \
    -display_option {Nets/Signal true} \
    -display_option {Nets/Clock true} \
    -display_option {{Shape Types/Routing/Segments} false} \
    -display_option {{Shape Types/Routing/Vias} false} \
    -display_option {Nets/Power true} \
    -display_option {Nets/Ground true} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} \
    -display_option {Layers/Metal4 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Layers/Via1 false} \
    -display_option {Layers/Via2 false} \
    -display_option {Layers/Via3 false} \
    -display_option {Layers/Via4 false} \
    -display_option {Layers/TopVia1 false} \
    -display_option {Layers/TopVia2 false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Misc/Instances/names} false} \
    -display_option {{Shape Types/Pins} true} \
    -display_option {{Shape Types/Pin Names} false} \
    $::env(LAYOUT_PNG)
