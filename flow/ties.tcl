# The repair after placement gives every SRAM pin a tie cell of its own and
# parts any tie that block pins share, whatever the optimization settings. The
# constant pins of each macro are therefore grouped here by their place along
# the macro edge, with one tie cell beside each group, and each group's net and
# tie are marked dont_touch, which the repair leaves whole.
global tie_cell tie_pin
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fanout_limit 8 ;# default_max_fanout of the cell library, which the tie cells have

# TIE CELLS
# The library's cells whose output is a constant, by value
foreach cell [get_lib_cells */*] {
    foreach port [get_lib_pins -of_objects $cell] {
        set function [get_property $port function]
        if {[get_property $port direction] eq "output" && $function in {0 1} && ![info exists tie_cell($function)]} {
            set tie_cell($function) [get_name $cell]
            set tie_pin($function) [get_name $port]
        }
    }
}
if {![info exists tie_cell(0)] || ![info exists tie_cell(1)]} {
    error "ties: the library has no tie cell of each value"
}

# Value of a constant net, through buffers and inverters back to its tie cell,
# or empty if the net is not constant
proc constant_value {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [llength [$net getBTerms]]} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        foreach value {0 1} {
            if {[$master getName] eq $::tie_cell($value)} {
                return [expr {$value ^ $inverted}]
            }
        }
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            return ""
        }
        if {[get_property $cell is_inverter]} {
            set inverted [expr {!$inverted}]
        }
        set next NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}

# CONSTANT PINS BY MACRO
# Each pin is keyed by its edge and its place along that edge.
set old_nets {}
set macros 0
set grouped 0
set ties 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    array unset pins
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set value [constant_value [$iterm getNet]]
        if {$value eq ""} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "ties: [$macro getName]/[[$iterm getMTerm] getName] has no pin shape"
        }
        set distances [list [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
            [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east]
        set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
        set along [expr {$edge in {south north} ? $x : $y}]
        lappend pins($value,$edge) [list $along $x $y $iterm]
    }
    if {![array size pins]} continue
    incr macros

    # GROUPS ALONG THE EDGE
    # Consecutive pins, in groups of near equal size within the fanout limit
    foreach key [lsort [array names pins]] {
        lassign [split $key ,] value edge
        set sorted [lsort -real -index 0 $pins($key)]
        set count [llength $sorted]
        set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
        for {set index 0} {$index < $groups} {incr index} {
            set members [lrange $sorted [expr {$index * $count / $groups}] [expr {($index + 1) * $count / $groups - 1}]]
            set name "[$macro getName]_tie_${value}_${edge}_$index"
            # The net takes a name of its own: a netlist may not give an
            # instance and a net one name, and readers of it stop there.
            set net [odb::dbNet_create $block ${name}_net]
            set tie [odb::dbInst_create $block [$db findMaster $tie_cell($value)] $name]
            [$tie findITerm $tie_pin($value)] connect $net
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member along x y iterm
                lappend old_nets [[$iterm getNet] getName]
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
                incr grouped
            }

            # One row clear of the macro, past the rows that the keep-out cuts
            set width [[$tie getMaster] getWidth]
            set height [[$tie getMaster] getHeight]
            set x [expr {$sum_x / [llength $members] - $width / 2}]
            set y [expr {$sum_y / [llength $members] - $height / 2}]
            switch $edge {
                south { set y [expr {[$box yMin] - 2 * $row_height}] }
                north { set y [expr {[$box yMax] + $row_height}] }
                west { set x [expr {[$box xMin] - $width - 6 * $micron}] }
                east { set x [expr {[$box xMax] + 6 * $micron}] }
            }
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            $net setDoNotTouch 1
            $tie setDoNotTouch 1
            incr ties
        }
    }
}

# DRIVERS LEFT WITHOUT LOADS
# The ties and buffers that fed the pins before, back to their first net
# that still has loads
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver ne "NULL"} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}

if {$ties == 0} {
    error "ties: no constant pin on any macro"
}
puts "ties: $grouped constant pins of $macros macros on $ties tie cells, $removed former drivers removed"
