set corner typ
source [file join [file dirname [info script]] read_design.tcl]
read_sdc constraints/func.sdc
if {![file exists $::env(CHECK_SPEF)]} {
    error "missing parasitics $::env(CHECK_SPEF)"
}
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# ACTIVITY
# The run's own activity over its window, from a simulation of this netlist
if {![file exists $::env(CHECK_ACTIVITY)]} {
    error "missing activity $::env(CHECK_ACTIVITY)"
}
read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)
set out $::env(CHECK_OUT)
set run $::env(CHECK_RUN)
report_activity_annotation > $out/annotation_$run.txt

# POWER
report_power > $out/power_$run.txt
report_power -format json > $out/power_$run.json
