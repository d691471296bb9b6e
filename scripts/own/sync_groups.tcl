set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
source [file join [file dirname [info script]] read_design.tcl]

# CONSTRAINTS
# A damaged copy of the constraints is read from a folder of its own
if {[info exists ::env(CHECK_SDC_ROOT)] && $::env(CHECK_SDC_ROOT) ne ""} {
    cd $::env(CHECK_SDC_ROOT)
}
# The mode flow reads the flow's constraints, which add the bounds from the
# block's reset pins
if {$mode eq "flow"} {
    read_sdc flow/ace.sdc
} else {
    read_sdc constraints/$mode.sdc
}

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
if {[info exists ::reset_group_bound]} {
    puts $report "RESETBOUND $::reset_group_bound"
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

# A search frees the path ends of the one before, and a pin's arrival can
# start a search, so each path end is read out before anything else is asked.
# A path's change starts at a block pin's own arrival (its budget), or at the
# clock edge at the launching flop. A bound set with -ignore_clock_latency
# counts from the budget of a pin, and from the clock edge without latency at
# a flop.
proc read_end {end} {
    set start [get_property $end startpoint]
    set points [get_property $end points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    set through none
    foreach point $points {
        set pin [get_property $point pin]
        if {$pin eq "" || $pin eq "NULL"} continue
        if {[get_property $pin direction] eq "input" && [get_property $pin name] in {RESET_B SET_B}} {
            set through [get_full_name $pin]
        }
    }
    set bound none
    if {[$end is_path_delay]} {
        set bound [expr {([$end data_required_time] + [$end margin]) * 1e9}]
    }
    return [dict create start [get_full_name $start] port [$start is_top_level_port] first $first last $last \
        through $through bound $bound margin [expr {[$end margin] * 1e9}] slack [expr {[$end slack] * 1e9}]]
}

# The start of a read path end, in the frame of its points and of its bound
proc origins {path} {
    if {[dict get $path port]} {
        return [list [dict get $path first] [dict get $path first]]
    }
    set clock_pin [get_pins -of_objects [get_cells -of_objects [get_pins [dict get $path start]]] -filter "name==CLK"]
    return [list [get_property $clock_pin arrival_max_rise] 0.0]
}

# SOURCES
# The flops whose outputs reach a group's first stages, and the paths into
# their reset pins, which a reset takes to change the group's bits
dict for {group cells} $groups {
    if {$group eq "rst_n"} continue
    foreach inst $cells {
        set data [get_pins -of_objects $inst -filter "name==D"]
        set starts {}
        foreach end [find_timing_paths -to $data -path_delay max -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
            set start [get_property $end startpoint]
            if {[get_full_name $start] ni $starts} {
                lappend starts [get_full_name $start] [$start is_top_level_port]
            }
        }
        foreach {start port} $starts {
            if {$port} {
                puts $report "SOURCE $group [get_full_name $data] flop=none start=$start"
                continue
            }
            set flop [get_cells -of_objects [get_pins $start]]
            foreach pin [get_pins -quiet -of_objects $flop -filter "direction==input"] {
                if {[get_property $pin name] ni {RESET_B SET_B}} continue
                set constant [sta::pin_sim_logic_value $pin]
                set ends [find_timing_paths -to $pin -path_delay max]
                if {[llength $ends] == 0} {
                    puts $report "SOURCE $group [get_full_name $data] flop=[get_full_name $flop] pin=[get_full_name $pin] path=none constant=$constant"
                    continue
                }
                set path [read_end [lindex $ends 0]]
                lassign [origins $path] origin bound_origin
                set kind check
                set bound none
                if {[dict get $path bound] ne "none"} {
                    set kind path_delay
                    set bound [format %.4f [expr {[dict get $path bound] - $bound_origin}]]
                }
                puts $report [format "SOURCE %s %s flop=%s pin=%s root=%s path=%s bound=%s delay=%.4f slack=%.4f" \
                    $group [get_full_name $data] [get_full_name $flop] [get_full_name $pin] [dict get $path start] \
                    $kind $bound [expr {[dict get $path last] - $origin}] [dict get $path slack]]
            }
        }
    }
}

# RESET CHANGES
# With the arcs through reset pins traced, each change that a reset launches is
# followed to the first stages, as a delay from its own start
set sta_preset_clear_arcs_enabled 1
dict for {group cells} $groups {
    if {$group eq "rst_n"} continue
    foreach inst $cells {
        set data [get_pins -of_objects $inst -filter "name==D"]
        set clock_pin [get_pins -of_objects $inst -filter "name==CLK"]
        set paths [lmap end [find_timing_paths -to $data -path_delay max -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
            read_end $end
        }]
        foreach path $paths {
            if {[dict get $path through] eq "none"} continue
            set origin [lindex [origins $path] 0]
            puts $report [format "CHANGE %s %s root=%s through=%s delay=%.4f setup=%.4f clock_max=%s clock_min=%s" \
                $group [get_full_name $data] [dict get $path start] [dict get $path through] \
                [expr {[dict get $path last] - $origin}] [dict get $path margin] \
                [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]
        }
    }
}
close $report
