# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which at_mean_arrival only
# finds once the tree is built, so the constraints are read again here before
# the repair.
set ::clock_tree_built 1
set ::scan_free 1
source $::env(ACE_FLOW_DIR)ace.sdc
estimate_parasitics -placement

# CLOCK PORTS
# Under the tight skew bound the tree builder hangs tck's 17 clock gates on
# the port itself, over the kit's fanout limit of 8. A port with more loads
# gets a buffer for each group of up to 8 of them, taken in order along x.
proc pin_x {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return $x
}
set port_buffers 0
foreach port {clk hclk tck} {
    set loads [get_pins -of_objects [get_nets $port] -filter "direction==input"]
    if {[llength $loads] <= 8} continue
    set ordered [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $loads]
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lrange $ordered $first [expr {$first + 7}]] \
            -buffer_name ${port}_port_buffer -net_name ${port}_port_buffer]
        set_dont_touch $buffer
        incr port_buffers
    }
}
puts "clock ports: $port_buffers buffers"

# SRAM CLOCK PINS
# The tree reaches the SRAMs' clock pins first: on run 15's routed layout they
# were the eleven earliest sinks at the slow corner, 0.05 to 0.15 ns ahead of
# the earliest flop on the falling edge, which set the skew with derates. Each
# leaf net that reaches an SRAM's clock pins gets a buffer ahead of those
# pins, which the repairs keep, before the repair, so that hold into the SRAMs
# is repaired with it. The tree may put one SRAM's clock pins on different
# leaf nets, and then each of them gets its own.
set sram_clock_buffers 0
foreach inst [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] {
    set nets {}
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {[string match *CLK [get_property $pin name]]} {
            dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    dict for {net pins} $nets {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
            -buffer_name sram_clock_delay -net_name sram_clock_delay]
        set_dont_touch $buffer
        incr sram_clock_buffers
    }
}
puts "sram clock: $sram_clock_buffers buffers"
estimate_parasitics -placement

# SRAM HOLD MARGIN
# Hold into the SRAMs' data and address pins is the worst at sign-off, and
# sign-off reads it up to 0.06 ns tighter than this repair's estimate from the
# placement (+0.041 ns on the first layout with spare cells). The repair
# therefore keeps 0.06 ns more at the SRAMs' clock pins than elsewhere.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] -filter "name=~*CLK"]
set_clock_uncertainty -hold 0.11 $sram_clock_pins
puts "sram hold: [llength $sram_clock_pins] clock pins with 0.06 ns more hold margin"

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
