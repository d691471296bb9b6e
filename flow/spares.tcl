global block db micron core_west core_south core_east core_north keep_off reach mix held_high fanout_limit cluster_half_width cluster_half_height site_width row_height
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($micron)}]
set core_south [expr {[$core yMin] / double($micron)}]
set core_east [expr {[$core xMax] / double($micron)}]
set core_north [expr {[$core yMax] / double($micron)}]
set site_width 0.48
set row_height 3.78

# UNLOADED CELLS
# Cells whose outputs reach nothing are removed before the spares go in, so
# that every cell without a load in the layout is a spare.
source $::env(ACE_FLOW_DIR)unloaded.tcl
remove_unloaded

# CLUSTER CONTENTS
# Each cluster holds the whole mix, its tie cells and nothing else. Every
# tie-low net takes at most 8 pins, the library's fanout limit.
set mix {
    inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 buf0 sg13g2_buf_2 buf1 sg13g2_buf_2
    nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
    and0 sg13g2_and2_1 or0 sg13g2_or2_1 aoi0 sg13g2_a21oi_1 oai0 sg13g2_o21ai_1
    mux0 sg13g2_mux2_1 xor0 sg13g2_xor2_1
    flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 gate0 sg13g2_slgcp_1
}
set held_high {RESET_B}
set fanout_limit 8
set cluster_half_width 23.0
set cluster_half_height 3.78

# GRID
# Each logic region of the floorplan is cut into equal cells whose centre lies
# within reach of every point of the cell, and a cluster goes at each centre.
# The reach is 140 um, which leaves 10 um of the 150 um bar for the moves
# below and for the cluster's own width.
set reach 140.0
proc grid_points {west south east north} {
    set width [expr {$east - $west}]
    set height [expr {$north - $south}]
    set best {}
    for {set columns 1} {$columns <= 20} {incr columns} {
        set half_x [expr {$width / (2.0 * $columns)}]
        if {$half_x >= $::reach} continue
        set rows [expr {max(1, int(ceil($height / (2.0 * sqrt($::reach ** 2 - $half_x ** 2)) - 1e-9)))}]
        if {$best eq {} || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    lassign $best columns rows
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$west + ($column + 0.5) * $width / $columns}] \
                [expr {$south + ($row + 0.5) * $height / $rows}]]
        }
    }
    return $points
}

proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::micron)} }
}

proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [regsub -all {[^0-9]+} [$inst getName] " "] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

set banks [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set library [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set lanes [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $banks] != 5 || [llength $library] != 1 || [llength $lanes] < 4} {
    error "spares: expected 5 ring banks, a target library and 4 or more lanes"
}

# Ring read side: the register channel under each bank and under the library
set regions {}
set column [concat $banks $library]
foreach inst $column {
    lassign [box_um [$inst getBBox]] west south east north
    lappend regions [list $west [expr {$south - 80.0}] $east $south]
}
set column_east [lindex [box_um [[lindex $column 0] getBBox]] 2]
set column_south [lindex [lindex $regions end] 1]

# Pixel interface and ring write control, under the column
lappend regions [list $core_west $core_south $column_east $column_south]

# Corridor and middle column: sequencer, rotation and score units, register
# block and TAP
set lane_west [lindex [box_um [[lindex $lanes 0] getBBox]] 0]
lappend regions [list $column_east $core_south $lane_west $core_north]

# Lane bands, each under its SRAM's pins
set floor $core_south
foreach inst [lreverse $lanes] {
    lassign [box_um [$inst getBBox]] west south east north
    lappend regions [list $west $floor $core_east $south]
    set floor $north
}

# KEEP-OFFS
# Clusters stay clear of every macro with its row cut, of a 20 um band under
# each SRAM's pin edge that its pin access needs, of the wire-only gap west of
# the ring column, and of a 30 um strip each side of the clock trunk, which
# runs north from the clk pin to the core centre.
set keep_off {}
foreach inst [concat $banks $library $lanes [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]] {
    lassign [box_um [$inst getBBox]] west south east north
    lappend keep_off [list [expr {$west - 6.0}] [expr {$south - 3.78 - 20.0}] [expr {$east + 6.0}] [expr {$north + 3.78}]]
}
foreach blockage [$block getBlockages] {
    lappend keep_off [box_um [$blockage getBBox]]
}
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
lassign [box_um [$clock_pin getBBox]] clock_west - clock_east -
set trunk_x [expr {($clock_west + $clock_east) / 2.0}]
lappend keep_off [list [expr {$trunk_x - 30.0}] $core_south [expr {$trunk_x + 30.0}] [expr {($core_south + $core_north) / 2.0}]]

# A cluster centre is allowed where the cluster's box is inside the core and
# clear of every keep-off.
proc allowed {x y} {
    if {$x - $::cluster_half_width < $::core_west + 1.0 || $x + $::cluster_half_width > $::core_east - 1.0} {
        return 0
    }
    if {$y - $::cluster_half_height < $::core_south + 1.0 || $y + $::cluster_half_height > $::core_north - 1.0} {
        return 0
    }
    foreach zone $::keep_off {
        lassign $zone west south east north
        if {$x + $::cluster_half_width > $west && $x - $::cluster_half_width < $east \
                && $y + $::cluster_half_height > $south && $y - $::cluster_half_height < $north} {
            return 0
        }
    }
    return 1
}

# Moves a point to the nearest allowed one on the edges of the keep-offs it
# meets, in steps of a micron along both axes.
proc nearest_allowed {x y} {
    if {[allowed $x $y]} {
        return [list $x $y]
    }
    for {set step 1} {$step <= 300} {incr step} {
        set best {}
        for {set dx -$step} {$dx <= $step} {incr dx} {
            foreach dy [list [expr {$step - abs($dx)}] [expr {abs($dx) - $step}]] {
                if {[allowed [expr {$x + $dx}] [expr {$y + $dy}]]} {
                    set distance [expr {hypot($dx, $dy)}]
                    if {$best eq {} || $distance < [lindex $best 0]} {
                        set best [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
                    }
                }
            }
        }
        if {$best ne {}} {
            return [lrange $best 1 2]
        }
    }
    error "spares: no place for a cluster within 300 um of $x $y"
}

# ROWS
proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x * $::micron >= [$box xMin] && $x * $::micron <= [$box xMax] \
                && abs($y * $::micron - [$box yMin]) < 1} {
            return $row
        }
    }
    return NULL
}

# PLACEMENT
# Two rows of cells. The cells are fixed, marked dont_touch, and join the fence
# that they stand in for as long as the fence holds.
proc place_cluster {name x y} {
    set members {}
    foreach {role master_name} $::mix {
        lappend members $role $master_name
    }
    set pins 0
    foreach {role master_name} $::mix {
        foreach mterm [[$::db findMaster $master_name] getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni $::held_high} {
                incr pins
            }
        }
    }
    set low_ties [expr {($pins + $::fanout_limit - 1) / $::fanout_limit}]
    for {set tie 0} {$tie < $low_ties} {incr tie} {
        lappend members tielo$tie sg13g2_tielo
    }
    lappend members tiehi0 sg13g2_tiehi

    # Rows balanced by width, widest cells first, each row centred on x
    set widths {}
    foreach {role master_name} $members {
        dict set widths $role [expr {[[$::db findMaster $master_name] getWidth] / double($::micron)}]
    }
    set row_of {}
    set filled {0.0 0.0}
    foreach {role width} [lsort -stride 2 -index 1 -real -decreasing $widths] {
        set row [expr {[lindex $filled 0] <= [lindex $filled 1] ? 0 : 1}]
        dict set row_of $role $row
        lset filled $row [expr {[lindex $filled $row] + $width}]
    }
    set lower [expr {$::core_south + round(($y - $::row_height - $::core_south) / $::row_height) * $::row_height}]
    set insts {}
    foreach row {0 1} {
        set row_y [expr {$lower + $row * $::row_height}]
        set cursor [expr {$::core_west + round(($x - [lindex $filled $row] / 2.0 - $::core_west) / $::site_width) * $::site_width}]
        foreach {role master_name} $members {
            if {[dict get $row_of $role] != $row} continue
            set master [$::db findMaster $master_name]
            set width [dict get $widths $role]
            set site_row [row_at $cursor $row_y]
            if {$site_row eq "NULL" || [row_at [expr {$cursor + $width}] $row_y] ne $site_row} {
                error "spares: $name has no row at $cursor $row_y"
            }
            set inst [odb::dbInst_create $::block $master "${name}_$role"]
            $inst setOrient [$site_row getOrient]
            $inst setLocation [expr {round($cursor * $::micron)}] [expr {round($row_y * $::micron)}]
            dict set insts $role $inst
            set cursor [expr {$cursor + $width}]
        }
    }

    # Ties: every input pin on a tie net, reset held inactive
    set low_net {}
    set low_pins $::fanout_limit
    set low_index -1
    set high_net [odb::dbNet_create $::block "${name}_high"]
    [[dict get $insts tiehi0] findITerm L_HI] connect $high_net
    foreach {role master_name} $::mix {
        set inst [dict get $insts $role]
        foreach pin [$inst getITerms] {
            set mterm [$pin getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] in $::held_high} {
                $pin connect $high_net
                continue
            }
            if {$low_pins == $::fanout_limit} {
                incr low_index
                set low_net [odb::dbNet_create $::block "${name}_low$low_index"]
                [[dict get $insts tielo$low_index] findITerm L_LO] connect $low_net
                set low_pins 0
            }
            $pin connect $low_net
            incr low_pins
        }
    }
    foreach net [$::block getNets] {
        if {[string match "${name}_*" [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    dict for {role inst} $insts {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    return [dict values $insts]
}

set index 0
set placed 0
foreach region $regions {
    foreach point [grid_points {*}$region] {
        lassign [nearest_allowed {*}$point] x y
        set name [format "spare_c%02d" $index]
        set insts [place_cluster $name $x $y]
        incr placed [llength $insts]
        foreach group [$block getGroups] {
            set region_box [lindex [[$group getRegion] getBoundaries] 0]
            if {$x * $micron > [$region_box xMin] && $x * $micron < [$region_box xMax] \
                    && $y * $micron > [$region_box yMin] && $y * $micron < [$region_box yMax]} {
                foreach inst $insts {
                    $group addInst $inst
                }
            }
        }
        puts [format "spares: %s at %.1f %.1f (grid point %.1f %.1f)" $name $x $y {*}$point]
        incr index
    }
}
global_connect
puts "spares: $index clusters of [expr {$placed / $index}] cells, $placed cells"
