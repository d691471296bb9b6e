set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
source [file join [file dirname [info script]] read_design.tcl]

# CONSTRAINTS
# A damaged copy of the constraints is read from a folder of its own
if {[info exists ::env(CHECK_SDC_ROOT)] && $::env(CHECK_SDC_ROOT) ne ""} {
    cd $::env(CHECK_SDC_ROOT)
}
read_sdc constraints/$mode.sdc

# PARASITICS
# A placed layout has no routes, so its wires are estimated and its clocks stay ideal
if {$::env(CHECK_SPEF) eq "estimate"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    if {![file exists $::env(CHECK_SPEF)]} {
        error "missing parasitics $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
    set_propagated_clock [all_clocks]
}

# FIRST STAGES
# A group synchronizer is a two-flop synchronizer u_sync with the filter's
# flops beside it
set report [open $::env(CHECK_OUT) w]
puts $report "MODE $mode $corner"
if {[info exists ::group_bound]} {
    puts $report "BOUND $::group_bound"
}
foreach clock [all_clocks] {
    puts $report "CLOCK [get_name $clock] [get_property $clock period]"
}
set groups {}
foreach inst [get_cells -hierarchical *.u_sync.meta*] {
    set name [get_full_name $inst]
    set group [string range $name 0 [expr {[string last .u_sync.meta $name] - 1}]]
    if {[llength [get_cells -quiet $group.previous*]] == 0} continue
    dict lappend groups $group $inst
}
# The two reset synchronizers sample rst_n apart and form a group of their own
foreach inst [get_cells -hierarchical *_reset.meta*] {
    if {[llength [get_pins -quiet -of_objects $inst -filter "name==D"]] == 0} continue
    dict lappend groups rst_n $inst
}
dict for {group cells} $groups {
    foreach inst $cells {
        set data [get_pins -of_objects $inst -filter "name==D"]
        set clock_pin [get_pins -of_objects $inst -filter "name==CLK"]
        set receiving [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
        set arrival_max [tcl::mathfunc::max [get_property $data arrival_max_rise] [get_property $data arrival_max_fall]]
        set arrival_min [tcl::mathfunc::min [get_property $data arrival_min_rise] [get_property $data arrival_min_fall]]
        set clock_max [get_property $clock_pin arrival_max_rise]
        set clock_min [get_property $clock_pin arrival_min_rise]
        set ends [find_timing_paths -to $data -path_delay max]
        if {[llength $ends] == 0} {
            puts $report "BIT $group [get_full_name $data] receiving=[join $receiving ,] path=none constant=[sta::pin_sim_logic_value $data]"
            continue
        }
        set end [lindex $ends 0]
        set launch [get_property $end startpoint_clock]
        if {$launch eq "" || $launch eq "NULL"} {
            # From an unclocked input the pin's own change is the earliest
            # arrival, and the bounded path's is the latest
            set launch [get_full_name [get_property $end startpoint]]
            set arrival_max [expr {[$end data_arrival_time] * 1e9}]
            set arrival_min 0.0
        } else {
            set launch [get_name $launch]
        }
        set kind check
        set bound none
        if {[$end is_path_delay]} {
            set kind path_delay
            set bound [format %.4f [expr {([$end data_required_time] + [$end margin]) * 1e9}]]
        }
        puts $report [format "BIT %s %s receiving=%s launch=%s path=%s bound=%s setup=%.4f slack=%.4f arrival_max=%s arrival_min=%s clock_max=%s clock_min=%s" \
            $group [get_full_name $data] [join $receiving ,] $launch $kind $bound [expr {[$end margin] * 1e9}] \
            [expr {[$end slack] * 1e9}] $arrival_max $arrival_min $clock_max $clock_min]
    }
}
close $report
