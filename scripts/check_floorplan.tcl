set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set failures 0
set checks 0

proc result {ok what} {
    incr ::checks
    if {$ok} {
        puts "PASS $what"
    } else {
        puts "FAIL $what"
        incr ::failures
    }
}

proc um {value} {
    expr {$value / double($::micron)}
}

proc setting {name} {
    set text [read [set file [open flow/config.mk]]]
    close $file
    if {![regexp -line "^export $name = (.*)$" $text -> value]} {
        error "flow/config.mk sets no $name"
    }
    return [string trim $value]
}

# DESIGN
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(PLACED_ODB)
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]

# OUTLINE
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - 1.5) < 0.03}] "core is [format %.1f $core_width] by [format %.1f $core_height] um, ratio [format %.3f $ratio] against 3:2"
# The frozen outline must be the one the flow sets. Its 53% utilization of the
# synthesized area is held by the project's utilization check.
set die_setting [lmap value [setting DIE_AREA] { expr {round($value * $micron)} }]
set core_setting [lmap value [setting CORE_AREA] { expr {round($value * $micron)} }]
result [expr {$die_setting eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}] "die is the frozen outline [setting DIE_AREA]"
result [expr {$core_setting eq [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}] "core is the frozen core [setting CORE_AREA]"
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]
puts "INFO placed utilization [format %.1f $utilization]% (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2)"
result [expr {$utilization < 70.0}] "placed utilization [format %.1f $utilization]% leaves room for the tree and repair"

# MACROS
result [expr {[llength $macros] == 11}] "[llength $macros] SRAM macros, 11 expected"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    result [expr {[$inst getOrient] in {R0 MX}}] "$name is in [$inst getOrient], R0 or MX allowed"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    result $inside "$name lies inside the core"
    result [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}] "$name is on the manufacturing grid"
}

# COLUMNS
proc of_master {master} {
    lsearch -all -inline -regexp [lmap inst $::macros { expr {[[$inst getMaster] getName] eq $master ? $inst : "-"} }] {^[^-]}
}
set banks [of_master RM_IHPSG13_1P_256x64_c2_bm_bist]
set lanes [of_master RM_IHPSG13_2P_256x32_c2_bm_bist]
set fifo [of_master RM_IHPSG13_1P_256x32_c2_bm_bist]
set library [of_master RM_IHPSG13_1P_64x64_c2_bm_bist]
foreach inst [concat $banks $library] {
    set offset [um [expr {[[$inst getBBox] xMin] - [$core xMin]}]]
    result [expr {$offset <= 40.5}] "[$inst getName] stands [format %.1f $offset] um from the west edge of the core"
}
set west_stack [lsort -integer -decreasing -index 1 [lmap inst [concat $banks $library] { list $inst [[$inst getBBox] yMin] }]]
result [expr {[lindex $west_stack end 0] eq [lindex $library 0]}] "the target library is the lowest macro of the west column"
for {set i 1} {$i < [llength $west_stack]} {incr i} {
    set upper [lindex $west_stack [expr {$i - 1}] 0]
    set lower [lindex $west_stack $i 0]
    set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    result [expr {$channel >= 40.0}] "register channel under [$upper getName] is [format %.1f $channel] um, at least 40"
}
foreach inst $lanes {
    set gap [um [expr {[$core xMax] - [[$inst getBBox] xMax]}]]
    result [expr {$gap < 0.5}] "[$inst getName] stands flush with the east edge ([format %.2f $gap] um)"
}
set fifo_box [[lindex $fifo 0] getBBox]
result [expr {[um [expr {[$core yMax] - [$fifo_box yMax]}]] < 4.0}] "the FIFO stands at the north edge"
set corridor_west [[[lindex $banks 0] getBBox] xMax]
set corridor_gap [um [expr {[$fifo_box xMin] - $corridor_west}]]
result [expr {$corridor_gap >= 99.5}] "the corridor between the ring column and the middle column is [format %.1f $corridor_gap] um, at least 100"

# SCORE UNIT
# Its registers stand in the middle column between the rotation unit and the
# FIFO: under the FIFO's span, above the rotation unit's middle register row.
set score_flops {}
set rot_rows {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst findITerm CLK] eq "NULL"} continue
    set y [um [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
    if {[string match u_score.* $name]} {
        lappend score_flops [list [um [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]] $y]
    } elseif {[string match u_rot.* $name]} {
        lappend rot_rows $y
    }
}
if {![llength $score_flops] || ![llength $rot_rows]} {
    result 0 "the score unit and the rotation unit have registers ([llength $score_flops], [llength $rot_rows])"
} else {
    set rot_middle [lindex [lsort -real $rot_rows] [expr {[llength $rot_rows] / 2}]]
    set inside 0
    foreach point $score_flops {
        lassign $point x y
        if {$x >= [um [$fifo_box xMin]] && $x <= [um [$fifo_box xMax]] && $y >= $rot_middle && $y <= [um [$fifo_box yMin]]} {
            incr inside
        }
    }
    set share [expr {100.0 * $inside / [llength $score_flops]}]
    result [expr {$share >= 90.0}] "[format %.0f $share]% of the score unit's [llength $score_flops] registers stand under the FIFO and above the rotation unit's middle ([format %.0f $rot_middle] um), 90% required"
}

# KEEP-OUTS
# No cell stands within 6 um beside or 3.78 um above or below a macro.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - 6 * $micron + 1 && [$box xMin] < [$keep xMax] + 6 * $micron - 1 &&
            [$box yMax] > [$keep yMin] - 3.78 * $micron + 1 && [$box yMin] < [$keep yMax] + 3.78 * $micron - 1} {
            incr intruders
            if {$intruders <= 5} {
                puts "INFO [$inst getName] stands in the keep-out of [$macro getName]"
            }
        }
    }
}
result [expr {$intruders == 0}] "$intruders cells in the macro keep-outs"

# PINS
proc edge_of {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides {
    s_axis_* west
    m_axis_* east
    h* south
    t* south
    scan_* south
    clk south
    rst_n south
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set side none
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    set pins [$port getBPins]
    if {![llength $pins]} {
        result 0 "$name has no pin"
        continue
    }
    result [expr {[edge_of $port] eq $side}] "$name is on the [edge_of $port] edge, $side planned"
    foreach shape [[lindex $pins 0] getBoxes] {
        set layer [[$shape getTechLayer] getName]
        result [expr {$layer in {Metal2 Metal3 Metal4 Metal5}}] "$name has its pin on $layer"
    }
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - [$die xMin]}]]
result [expr {abs($clock_x - $die_width / 2.0) < 20.0}] "clk enters at x = [format %.1f $clock_x] um, the middle of the south edge is [format %.1f [expr {$die_width / 2.0}]]"
set lane_band_south [expr {[$core yMax] - 2 * ([$core yMax] - [$core yMin]) / [llength $lanes]}]
set lane_one [lindex [lsort -integer -decreasing -index 1 [lmap inst $lanes { list $inst [[$inst getBBox] yMin] }]] 1 0]
foreach port [$block getBTerms] {
    if {![string match m_axis_* [$port getName]]} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    result [expr {[$box yMin] >= $lane_band_south && [$box yMax] <= [[$lane_one getBBox] yMin]}] "[$port getName] is in lane 1's logic band"
}

# LAYERS
result [expr {[setting MIN_ROUTING_LAYER] eq "Metal2" && [setting MAX_ROUTING_LAYER] eq "Metal5"}] "signals route on Metal2 to Metal5"
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set grid_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
result [expr {![dict exists $grid_layers TopMetal2]}] "the grid leaves TopMetal2 to the chip ([join [dict keys $grid_layers] {, }])"
result [expr {[dict exists $grid_layers TopMetal1] && [dict exists $grid_layers Metal5]}] "the grid has TopMetal1 and Metal5 straps"

# TAP POINTS
# A VDD strap 8 um west and a VSS strap 8 um east of x = (2i-1) W/10 on the
# die's horizontal centerline, each centred on its tap within 1 um.
proc strap_at {net x y {tolerance 1.0}} {
    set x [expr {round($x * $::micron) + [$::die xMin]}]
    set y [expr {round($y * $::micron) + [$::die yMin]}]
    foreach swire [[$::block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
            set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
            if {abs($centre - $x) <= $tolerance * $::micron && [$shape yMin] <= $y && $y <= [$shape yMax]} {
                return 1
            }
        }
    }
    return 0
}
for {set tap 1} {$tap <= 5} {incr tap} {
    set x [expr {(2 * $tap - 1) * $die_width / 10.0}]
    set y [expr {$die_height / 2.0}]
    result [strap_at VDD [expr {$x - 8.0}] $y] "a VDD strap on TopMetal1 is centred on tap $tap at ([format %.2f [expr {$x - 8.0}]], [format %.2f $y])"
    result [strap_at VSS [expr {$x + 8.0}] $y] "a VSS strap on TopMetal1 is centred on tap $tap at ([format %.2f [expr {$x + 8.0}]], [format %.2f $y])"
}

# The feed points that sign-off's drop analysis uses, which the
# specification's limits hold, lie on those straps
set file [open signoff/ace.limits.toml]
set config [read $file]
close $file
foreach net {VDD VSS} {
    if {![regexp -line "^sources\\.$net = (.*)$" $config -> points]} {
        result 0 "signoff/ace.limits.toml gives feed points for $net"
        continue
    }
    foreach {layer x y} [string map {\[ " " \] " " , " " \" " "} $points] {
        result [expr {$layer eq "TopMetal1" && [strap_at $net $x $y 2.5]}] "the $net feed point ($x, $y) lies on a $net strap"
    }
}

# SCAN CHAINS
proc driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return {}
}
proc through_buffers {net} {
    # Follows buffers and pairs of inverters back to the net's source
    set inverted 0
    while {[set pin [driver_of $net]] ne {} && [regexp {^sg13g2_(buf|dlygate|inv)} [[[$pin getInst] getMaster] getName] -> kind]} {
        if {$kind eq "inv"} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$pin getInst] findITerm A] getNet]
    }
    if {$inverted} {
        return NULL
    }
    return $net
}
set domain {}
foreach clock {clk hclk} {
    foreach cell [all_registers -edge_triggered -rise_clock $clock] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port_net [$block findBTerm "scan_out\[$chain\]"]
    set source [through_buffers [$port_net getNet]]
    set gate [driver_of $source]
    if {$gate eq {} || ![string match sg13g2_and2* [[[$gate getInst] getMaster] getName]]} {
        result 0 "scan_out\[$chain\] is driven by a gate with scan_en"
        continue
    }
    set gate [$gate getInst]
    set enables [lmap pin {A B} { expr {[through_buffers [[$gate findITerm $pin] getNet]] eq [$block findNet scan_en]} }]
    result [expr {1 in $enables}] "scan_out\[$chain\] is gated by scan_en"
    set net [through_buffers [[$gate findITerm [expr {[lindex $enables 0] ? "B" : "A"}]] getNet]]
    set length 0
    set clocks {}
    set last {}
    set broken ""
    while 1 {
        if {$net eq "NULL"} {
            set broken "chain $chain is cut open after $length flops"
            break
        }
        set pin [driver_of $net]
        if {$pin eq {}} {
            if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} break
            set broken "chain $chain starts at [$net getName], not at scan_in\[$chain\]"
            break
        }
        set flop [$pin getInst]
        if {[$flop findITerm SCD] eq "NULL"} {
            set broken "chain $chain passes [$flop getName], which is no scan flop"
            break
        }
        if {[dict exists $chained [$flop getName]]} {
            set broken "chain $chain meets [$flop getName] a second time"
            break
        }
        if {$last eq {}} {
            set last [$flop getName]
        }
        dict set chained [$flop getName] $chain
        dict set clocks [expr {[dict exists $domain [$flop getName]] ? [dict get $domain [$flop getName]] : "none"}] 1
        incr length
        set net [through_buffers [[$flop findITerm SCD] getNet]]
    }
    result [expr {$broken eq ""}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] $broken"
    set expected [expr {$chain < 7 ? "clk" : "hclk"}]
    result [expr {[dict keys $clocks] eq $expected}] "chain $chain has $length flops on [join [dict keys $clocks] {, }], $expected planned"
    result [expr {![string match *.meta* $last]}] "chain $chain ends on $last, no synchronizer's first stage"
    lappend lengths $length
}
# Spare flops and spare clock gates sit on ties, off the chains.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [string match spare_* [$inst getName]]} {
        incr spare_flops
        if {[dict exists $chained [$inst getName]]} {
            result 0 "spare flop [$inst getName] is on a chain"
        }
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            result 0 "scan flop [$inst getName] is on a chain"
        }
    }
}
result [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops scan flops are on the chains, $spare_flops spare flops apart"
set core_lengths [lrange $lengths 0 6]
if {[llength $core_lengths] == 7} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    result [expr {$spread <= 1}] "the clk chains have [join $core_lengths {, }] flops"
}
set registers [llength [all_registers -edge_triggered -rise_clock clk]]
incr registers [llength [all_registers -edge_triggered -rise_clock hclk]]
set plain 0
foreach clock {clk hclk} {
    foreach cell [all_registers -edge_triggered -rise_clock $clock] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getType] ne "BLOCK" && [$inst findITerm SCD] eq "NULL"} {
            incr plain
        }
    }
}
result [expr {$plain == 0}] "$plain flops on clk and hclk are left out of scan"
# Gates on clk and hclk open in shift through scan_en. The TAP's gates on tck
# keep a tie, since no TAP flop is scanned and scan_en is asynchronous to tck.
set gates_off 0
set tap_gates_on 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match spare_* [$inst getName]]} {
        continue
    }
    set clocks [lmap clock [get_property [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name==CLK"] clocks] { get_name $clock }]
    set takes_scan_en [expr {[through_buffers [[$inst findITerm SCE] getNet]] eq [$block findNet scan_en]}]
    if {"clk" in $clocks || "hclk" in $clocks} {
        if {!$takes_scan_en} {
            incr gates_off
        }
    } elseif {$takes_scan_en} {
        incr tap_gates_on
    }
}
result [expr {$gates_off == 0}] "$gates_off clock gates on clk and hclk have a test enable other than scan_en"
result [expr {$tap_gates_on == 0}] "$tap_gates_on clock gates on tck take scan_en as their test enable"

puts "$checks checks, $failures failed"
if {$failures} {
    exit 1
}
