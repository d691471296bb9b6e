set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(REPORT_DIR)
file mkdir $out

# DESIGN AT THE SLOW CORNER
# Timed with the flow's functional constraints, in which scan_en is free.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
    if {[string match *1P_256x64* $lib] || [string match *2P_256x32* $lib] || [string match *1P_256x32* $lib] || [string match *1P_64x64* $lib]} {
        read_liberty $lib
    }
}
read_db $::env(PLACED_ODB)
source $platform/setRC.tcl

# FLOW CHECKS
# The flow stops on a constraint that matches nothing, an unconstrained or
# unclocked endpoint, a loop, and a supply net in pieces.
with_output_to_variable messages { read_sdc $::env(ACE_FLOW_DIR)ace.sdc }
if {[regexp {WARNING|ERROR} $messages]} {
    puts $messages
    error "the flow's constraints do not read cleanly"
}
# The spare flops hold their clock pins on a tie cell, so they are the only
# unclocked registers allowed. The timer lists an endpoint that only a
# set_max_delay from an asynchronous input bounds (the first stage of the
# core reset synchronizer) as unconstrained, so such an endpoint passes when
# a bounded path reaches it.
with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock }
set gaps {}
set spare_clocks 0
set bounded 0
set unclocked 0
set unconstrained 0
foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
        set unclocked 1
        set unconstrained 0
    } elseif {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
        set unconstrained 1
        set unclocked 0
    } elseif {$unclocked && [regexp {^\s+(\S+)$} $line - pin]} {
        if {[string match spare_c*_flop*/CLK $pin]} {
            incr spare_clocks
        } else {
            lappend gaps $line
        }
    } elseif {$unconstrained && [regexp {^\s+(\S+)$} $line - pin]} {
        set paths [find_timing_paths -to [get_pins $pin] -path_delay max]
        if {[llength $paths] && [[lindex $paths 0] is_path_delay]} {
            incr bounded
        } else {
            lappend gaps $line
        }
    } elseif {[string trim $line] ne ""} {
        set unclocked 0
        set unconstrained 0
        lappend gaps $line
    }
}
puts "flow checks: $spare_clocks spare flop clock pins held on ties, $bounded endpoints bounded by a maximum delay alone"
if {[llength $gaps]} {
    puts [join $gaps "\n"]
    error "the flow's constraints leave gaps"
}
check_power_grid -net VDD
check_power_grid -net VSS

# VIEWS FOR THE CHECKS
write_def $out/ace_top.def
write_verilog $out/ace_top.v

# PLACED TIMING
estimate_parasitics -placement
set report [open $out/timing.txt w]
puts $report "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $report "setup_tns_ns [format %.3f [total_negative_slack -max]]"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup_paths.txt
report_wns
report_tns

# GLOBAL ROUTE
source $::env(ACE_FLOW_DIR)routing.tcl
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

# CONGESTION
# Overflow in total and in the corridor between the ring column and the
# middle column, from the report of congested gcells. A gcell counts for the
# corridor if its centre lies there.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set banks {}
set middle_west {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_256x64_c2_bm_bist { lappend banks [expr {[[$inst getBBox] xMax] / double($micron)}] }
        RM_IHPSG13_1P_256x32_c2_bm_bist { set middle_west [expr {[[$inst getBBox] xMin] / double($micron)}] }
    }
}
set corridor_west [tcl::mathfunc::max {*}$banks]
set total 0
set corridor 0
set file [open $out/congestion.rpt]
set congestion 0
while {[gets $file line] >= 0} {
    if {[regexp {congestion:(-?[0-9]+)} $line -> congestion]} continue
    if {[regexp {bbox = \(([0-9.]+), [0-9.]+\) - \(([0-9.]+), [0-9.]+\)} $line -> west east]} {
        incr total $congestion
        set centre [expr {($west + $east) / 2.0}]
        if {$centre > $corridor_west && $centre < $middle_west} {
            incr corridor $congestion
        }
    }
}
close $file
set report [open $out/timing.txt a]
puts $report "groute_overflow_tracks $total"
puts $report "groute_corridor_overflow_tracks $corridor"
close $report
