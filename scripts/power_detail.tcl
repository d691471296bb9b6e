set corner typ
source [file join [file dirname [info script]] own read_design.tcl]
read_sdc constraints/func.sdc
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]
read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)
set out $::env(DETAIL_OUT)
set scene [sta::cmd_scene]

# DESIGN TOTALS
report_power > $out/power.txt

# EACH INSTANCE
proc write_instances {path insts scene} {
    set table [open $path w]
    foreach inst $insts {
        lassign [sta::instance_power $inst $scene] internal switching leakage total
        set activities {}
        foreach pin [get_pins -of_objects $inst] {
            lassign [get_property $pin activity] density duty origin
            lappend activities "[get_property $pin lib_pin_name]=$density/$duty"
        }
        puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
            $internal $switching $leakage $total [join $activities ,]] "\t"]
    }
    close $table
}

# Fill, decap and antenna cells are left out
set cells {}
foreach inst [get_cells *] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} [get_property $inst ref_name]]} continue
    lappend cells $inst
}
write_instances $out/instances.tsv $cells $scene

# FLOPS WITH THEIR CLOCK PIN ALONE
# Every other pin of every flop is set to no transitions at its own duty, so
# that what remains of the flop's power is its clock pin at the activity of
# its gate.
set flops [get_cells -filter "ref_name=~sg13g2_*df*"]
set quiet {}
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst -filter "direction==input || direction==output"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $quiet {
    set_power_activity -pins $pin -density 0 -duty $duty
}
write_instances $out/flops_clock_only.tsv $flops $scene
report_power > $out/power_clock_only.txt
