set corner slow
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
}
source [file join [file dirname [info script]] read_design.tcl]
read_sdc constraints/func.sdc
if {![file exists $::env(CHECK_SPEF)]} {
    error "missing parasitics $::env(CHECK_SPEF)"
}
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]
set out $::env(CHECK_OUT)

# ANNOTATION
report_parasitic_annotation > $out/annotation.txt

# LATENCY BY CLOCK
# The timer's own latency report covers every register clock pin. The SRAM
# clock pins are listed as well, so the report shows that they are among the
# sinks.
set summary [open $out/latency.txt w]
foreach clock {clk hclk tck} {
    report_clock_latency -clocks $clock -digits 4 > $out/latency_$clock.txt
    puts $summary "SINKS $clock [llength [all_registers -clock $clock -clock_pins]]"
}
foreach inst [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {![string match *CLK [get_property $pin name]]} continue
        puts $summary "MACRO_PIN [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    }
}
close $summary

# WITHOUT DERATES
# For reference only: the verdict takes the derated latencies above
unset_timing_derate
foreach clock {clk hclk tck} {
    report_clock_latency -clocks $clock -digits 4 > $out/nominal_$clock.txt
}
