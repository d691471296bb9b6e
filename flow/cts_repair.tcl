# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which at_mean_arrival only
# finds once the tree is built, so the constraints are read again here before
# the repair.
set ::clock_tree_built 1
set ::scan_free 1
source $::env(ACE_FLOW_DIR)ace.sdc
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree reaches the SRAMs' clock pins first: on run 15's routed layout they
# were the eleven earliest sinks at the slow corner, 0.05 to 0.15 ns ahead of
# the earliest flop on the falling edge, which set the skew with derates. Each
# SRAM's clock pins get one buffer of their own, which the repairs keep, ahead
# of the repair, so that hold into the SRAMs is repaired with it.
set sram_clock_buffers 0
foreach inst [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] {
    set pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {[string match *CLK [get_property $pin name]]} {
            lappend pins $pin
        }
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
        -buffer_name sram_clock_delay -net_name sram_clock_delay]
    set_dont_touch $buffer
    incr sram_clock_buffers
}
puts "sram clock: $sram_clock_buffers buffers"
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
