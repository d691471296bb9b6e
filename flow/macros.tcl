global block micron core_west core_south core_north site_width row_height channel west_gap
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($micron)}]
set core_east [expr {[$core xMax] / double($micron)}]
set core_south [expr {[$core yMin] / double($micron)}]
set core_north [expr {[$core yMax] / double($micron)}]
set site_width 0.48
set row_height 3.78

# Macros of one kind, in the order of the index in their instance names
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [regsub -all {[^0-9]+} [$inst getName] " "] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::micron)}] [expr {[$master getHeight] / double($::micron)}]
}

# Puts a macro with its lower-left corner at or below and left of x y, on the
# site and row grid, with its pins facing south.
proc put {inst x y} {
    set x [expr {$::core_west + floor(($x - $::core_west) / $::site_width + 1e-6) * $::site_width}]
    set y [expr {$::core_south + floor(($y - $::core_south) / $::row_height + 1e-6) * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    return $y
}

set banks [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set lanes [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set fifo [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set library [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $banks] != 5 || [llength $lanes] < 4 || [llength $fifo] != 1 || [llength $library] != 1} {
    error "expected 5 ring banks, 4 or more lanes, one FIFO and one target library, found [llength $banks], [llength $lanes], [llength $fifo] and [llength $library]"
}

# WEST COLUMN
# Ring banks 0 to 4 from the north edge down, then the target library, each
# with a register channel under its pins. The plan asks for 40 um at least;
# the first global route overflowed along 40 um channels, so they are 80 um.
# The column stands 40 um off the core's west edge, which leaves vertical
# tracks for the nets that run between the channels on that side.
set channel 80.0
set west_gap 40.0
set top $core_north
foreach inst [concat $banks $library] {
    lassign [size_of $inst] width height
    set bottom [put $inst [expr {$core_west + $west_gap}] [expr {$top - $height}]]
    set top [expr {$bottom - $channel}]
}
set ring_width [lindex [size_of [lindex $banks 0]] 0]

set column_south [expr {[[[lindex $library 0] getBBox] yMin] / double($micron) - $channel}]

# REGISTER CHANNELS
# Each ring bank's wrapper, with its read register and BIST collar, and the
# link of the read chain that ORs that bank's data into the chain, stand in the
# channel under the bank. The chain thus runs from bank to bank and leaves only
# one bus for the corridor. The target library's wrapper takes the channel
# under it.
proc fence {name members box} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    lassign $box west south east north
    set west [expr {$::core_west + ceil(($west - $::core_west) / $::site_width - 1e-6) * $::site_width}]
    set east [expr {$::core_west + floor(($east - $::core_west) / $::site_width + 1e-6) * $::site_width}]
    set south [expr {$::core_south + ceil(($south - $::core_south) / $::row_height - 1e-6) * $::row_height}]
    set north [expr {$::core_south + floor(($north - $::core_south) / $::row_height + 1e-6) * $::row_height}]
    odb::dbBox_create $region {*}[lmap value [list $west $south $east $north] { expr {round($value * $::micron)} }]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        set cell [string map {\\ {}} [$inst getName]]
        foreach pattern $members {
            if {[string match $pattern $cell]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "no cell for the fence $name"
    }
    puts "fence $name holds $count cells"
}
set index 0
foreach inst $banks {
    set box [$inst getBBox]
    set channel_box [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron) - $channel + 3.78}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMin] / double($micron) - 3.78}]]
    fence bank_$index [list "u_ring.g_bank\\\[$index\\\].*" "u_ring.g_chain\\\[$index\\\].*"] $channel_box
    incr index
}
set box [[lindex $library 0] getBBox]
fence library {u_tlib.u_sram.*} [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron) - $channel + 3.78}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMin] / double($micron) - 3.78}]]

# The gap west of the column carries wires only
create_blockage -region [list $core_west $column_south [expr {$core_west + $west_gap}] $core_north]

# MIDDLE COLUMN
# The result FIFO at the north edge, against the corridor, so that the vector
# bus and rotation broadcast trunks keep a gap to the lane SRAMs east of it.
set middle_west [expr {$core_west + $west_gap + $ring_width + 100.0}]
lassign [size_of $fifo] fifo_width fifo_height
put $fifo [expr {ceil(($middle_west - $core_west) / $site_width) * $site_width + $core_west}] [expr {$core_north - $fifo_height}]

# SCORE UNIT
# The score unit's registers are fenced under the FIFO, between the rotation
# unit that feeds them and the FIFO that takes their records. Left free, the
# placer moved them to the empty south-west corner under the ring column.
# Their logic follows them. The fence holds for placement alone, like the
# register channels'.
set fifo_box [$fifo getBBox]
set score_height 300.0
fence score {u_score.*} [list [expr {[$fifo_box xMin] / double($micron)}] \
    [expr {[$fifo_box yMin] / double($micron) - 3.78 - $score_height}] \
    [expr {[$fifo_box xMax] / double($micron)}] [expr {[$fifo_box yMin] / double($micron) - 3.78}]]

# EAST COLUMN
# Lanes 0 to 3 from the north edge down, flush with the east edge, each SRAM at
# the top of its band with the lane logic under its pins.
set band [expr {($core_north - $core_south) / [llength $lanes]}]
set top $core_north
foreach inst $lanes {
    lassign [size_of $inst] width height
    set x [expr {$core_west + floor(($core_east - $width - $core_west) / $site_width) * $site_width}]
    put $inst $x [expr {$top - $height}]
    set top [expr {$top - $band}]
}

# CHECKS
set lane_west [expr {[[[lindex $lanes 0] getBBox] xMin] / double($micron)}]
if {[[$fifo getBBox] xMax] / double($micron) > $lane_west - 60.0} {
    error "the FIFO leaves less than 60 um to the lane column"
}
if {$top + 1e-6 < $core_south} {
    error "the lanes do not fit the core height"
}
foreach inst [concat $banks $library $fifo $lanes] {
    foreach other [concat $banks $library $fifo $lanes] {
        if {$inst eq $other} continue
        set a [$inst getBBox]
        set b [$other getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    if {[[$inst getBBox] yMin] < [$core yMin]} {
        error "[$inst getName] lies below the core"
    }
}
