global block micron die_south edge_x
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_west [expr {[$die xMin] / double($micron)}]
set die_east [expr {[$die xMax] / double($micron)}]
set die_south [expr {[$die yMin] / double($micron)}]
set core_west [expr {[$core xMin] / double($micron)}]
set core_east [expr {[$core xMax] / double($micron)}]
set core_south [expr {[$core yMin] / double($micron)}]
set core_north [expr {[$core yMax] / double($micron)}]
set core_height [expr {$core_north - $core_south}]

proc master_width {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc place_row {ports layer edge start step} {
    set position $start
    foreach port $ports {
        if {$edge in {west east}} {
            place_pin -pin_name $port -layer $layer -location [list $::edge_x($edge) $position] -force_to_die_boundary
        } else {
            place_pin -pin_name $port -layer $layer -location [list $position $::die_south] -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set edge_x(west) $die_west
set edge_x(east) $die_east

# COLUMNS
# The west column is as wide as a ring bank, 40 um off the core's west edge,
# the corridor beside it 100 um, and the lane SRAMs stand flush with the east
# edge.
set ring_width [master_width RM_IHPSG13_1P_256x64_c2_bm_bist]
set lane_width [master_width RM_IHPSG13_2P_256x32_c2_bm_bist]
set middle_west [expr {$core_west + 40.0 + $ring_width + 100.0}]
set middle_east [expr {$core_east - $lane_width}]
set middle [expr {($core_west + $core_east) / 2.0}]
if {$middle < $middle_west + 60.0 || $middle > $middle_east - 60.0} {
    error "core of [expr {$core_east - $core_west}] um leaves the middle column too narrow for the south pins"
}

# PIXEL INPUT
# West edge, south of the ring stack, beside the input assembly.
set pixel_ports [concat [bus s_axis_tdata 64] s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready]
place_row $pixel_ports Metal3 west [expr {$core_south + 0.08 * $core_height}] 3.36

# SCORE OUTPUT
# East edge in the logic band of lane 1, the second lane from the north, under
# its SRAM.
set lane_count [llength [get_cells -quiet -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]]
set band [expr {$core_height / $lane_count}]
set lane_height [expr {[[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getHeight] / double($micron)}]
set score_ports [concat m_axis_tready m_axis_tvalid m_axis_tlast [bus m_axis_tdata 32]]
set score_span [expr {3.36 * ([llength $score_ports] - 1)}]
set band_south [expr {$core_north - 2 * $band}]
set band_logic_middle [expr {$band_south + ($band - $lane_height) / 2.0}]
place_row $score_ports Metal3 east [expr {$band_logic_middle - $score_span / 2.0}] 3.36

# CORE CLOCK AND RESET
# At the middle of the south edge, under the middle column, so that the clock
# trunk runs straight up through logic to the centre.
place_pin -pin_name clk -layer Metal2 -location [list $middle $die_south] -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal2 -location [list [expr {$middle - 7.68}] $die_south] -force_to_die_boundary

# TAP AND SCAN
# South edge west of the core clock, under the TAP and the MBIST controller.
set test_ports [concat tck trst_n tms tdi tdo test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set test_step 5.76
set test_start [expr {$middle - 15.36 - $test_step * [llength $test_ports]}]
place_row $test_ports Metal2 south $test_start $test_step

# AHB-LITE
# South edge east of the core clock, under the register block.
set ahb_ports [concat hclk hresetn hsel hready hwrite hreadyout hresp [bus htrans 2] [bus hsize 3] \
    [bus haddr 12] [bus hwdata 32] [bus hrdata 32]]
set ahb_step 2.88
set ahb_end [expr {$middle + 15.36 + $ahb_step * [llength $ahb_ports]}]
if {$ahb_end > $middle_east} {
    error "AHB-Lite pins reach [format %.1f $ahb_end] um, past the middle column's east side at [format %.1f $middle_east] um"
}
place_row $ahb_ports Metal2 south [expr {$middle + 15.36}] $ahb_step

# Every port has its place
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "port [$port getName] has no place in the floorplan"
    }
}
