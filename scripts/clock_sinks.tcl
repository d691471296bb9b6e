# LOADING
# Inside the router's session the design and its parasitics are already
# there, so only a session without a design reads the routed DEF and the
# extracted parasitics.
set loaded_here 0
if {[ord::get_db_block] == "NULL"} {
    set corner slow
    if {[info exists ::env(CHECK_CORNER)]} {
        set corner $::env(CHECK_CORNER)
    }
    source [file join [file dirname [info script]] own read_design.tcl]
    read_sdc constraints/func.sdc
    if {![file exists $::env(CHECK_SPEF)]} {
        error "missing parasitics $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
    set_propagated_clock [all_clocks]
    set loaded_here 1
}

# CLOCK TREE WALK
# The timer has no lookup from a database pin, so it goes by the full name.
proc timer_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin == "" || $pin == "NULL"} {
        error "the timer has no pin $name"
    }
    return $pin
}

# Returns the cells from the clock port down to the driver of the pin's net,
# once per driver. A gate is entered at CLK, every other cell at its one
# input that carries a clock.
proc clock_tree_cells {iterm} {
    global tree_cells tree_input
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver == "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[info exists tree_cells($name)]} {
        return $tree_cells($name)
    }
    set inputs {}
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] == "NULL"} continue
        if {[string match *lgcp* [[$inst getMaster] getName]] && [[$input getMTerm] getName] != "CLK"} continue
        if {[get_property [timer_pin $input] clocks] == ""} continue
        lappend inputs $input
    }
    if {[llength $inputs] != 1} {
        error "clock tree cell $name has [llength $inputs] clock inputs"
    }
    set tree_cells($name) [concat [clock_tree_cells [lindex $inputs 0]] [list $inst]]
    set tree_input($name) [timer_pin [lindex $inputs 0]]
    return $tree_cells($name)
}

# Early and late arrival of one pin for the rising and the falling clock
# edge, the falling one less its edge time. An odd number of inverters turns
# the clock edge into the opposite transition at the pin.
proc edge_arrivals {pin inverted fall_edge} {
    set rise_transition rise
    set fall_transition fall
    if {$inverted} {
        set rise_transition fall
        set fall_transition rise
    }
    set values {}
    foreach transition [list $rise_transition $fall_transition] edge_time [list 0.0 $fall_edge] {
        foreach bound {min max} {
            lappend values [format %.4f [expr {[get_property $pin arrival_${bound}_$transition] - $edge_time}]]
        }
    }
    return $values
}

# SINKS
# Every register clock pin of each clock, and every SRAM clock pin, some of
# which the timer already counts as registers.
set block [ord::get_db_block]
set microns [$block getDefUnits]
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set sinks {}
set listed [dict create]
foreach clock_name {clk hclk tck} {
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set name [get_full_name $pin]
        if {[dict exists $listed $name]} continue
        dict set listed $name 1
        lappend sinks [list $pin $clock_name]
    }
}
foreach inst [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {[lsearch -exact $sram_clock_pins [get_property $pin name]] < 0} continue
        set name [get_full_name $pin]
        if {[dict exists $listed $name]} continue
        dict set listed $name 1
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "SRAM clock pin $name is reached by [llength $clocks] clocks"
        }
        lappend sinks [list $pin [get_name [lindex $clocks 0]]]
    }
}

# REPORT
array unset ::tree_cells
array unset ::tree_input
set out [open $::env(CLOCK_SINKS) w]
foreach clock_name {clk hclk tck} {
    set clock [get_clocks $clock_name]
    set fall_edge($clock_name) [sta::time_sta_ui [lindex [$clock waveform] 1]]
    set port_box [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getBBox]
    puts $out [format "# clock %s period %.4f port %.3f %.3f" $clock_name [get_property $clock period] \
        [expr {double([$port_box xCenter]) / $microns}] [expr {double([$port_box yCenter]) / $microns}]]
}
puts $out [join {pin clock kind x y rise_early rise_late fall_early fall_late gates buffers inverters leaf
    leaf_input_rise_late} "\t"]
set inverted {}
foreach sink $sinks {
    lassign $sink pin clock_name
    set iterm [sta::sta_to_db_pin $pin]
    set kind flop
    if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
        set kind sram
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "no location for [get_full_name $pin]"
    }

    set cells [clock_tree_cells $iterm]
    set gates {}
    set buffers 0
    set inverters 0
    foreach cell $cells {
        set master [[$cell getMaster] getName]
        if {[string match *lgcp* $master]} {
            lappend gates [string map {\\ {}} [$cell getName]]
        } elseif {[string match sg13g2_buf_* $master]} {
            incr buffers
        } elseif {[string match sg13g2_inv_* $master]} {
            incr inverters
        } else {
            error "clock path of [get_full_name $pin] passes $master [$cell getName]"
        }
    }
    if {$cells == {}} {
        set leaf -
        set leaf_arrival -
    } else {
        set leaf_cell [lindex $cells end]
        set leaf_inverters $inverters
        if {[string match sg13g2_inv_* [[$leaf_cell getMaster] getName]]} {
            incr leaf_inverters -1
        }
        set leaf_arrival [lindex [edge_arrivals $::tree_input([$leaf_cell getName]) [expr {$leaf_inverters % 2}] 0.0] 1]
        set leaf [string map {\\ {}} [$leaf_cell getName]]
    }
    if {$gates == {}} {
        set gates -
    }

    lappend inverted [expr {$inverters % 2}]
    puts $out [join [concat [list [get_full_name $pin] $clock_name $kind \
        [format %.3f [expr {double($x) / $microns}]] [format %.3f [expr {double($y) / $microns}]]] \
        [edge_arrivals $pin [lindex $inverted end] $fall_edge($clock_name)] \
        [list [join $gates ,] $buffers $inverters $leaf $leaf_arrival]] "\t"]
}
close $out
puts "clock sinks: [llength $sinks] written to $::env(CLOCK_SINKS)"

# WITHOUT DERATES
# Only in a session of its own, because the derates are not restored. The
# columns are appended to the lines written above, in the same order.
if {$loaded_here && [info exists ::env(CLOCK_NOMINAL)] && $::env(CLOCK_NOMINAL) == 1} {
    unset_timing_derate
    set in [open $::env(CLOCK_SINKS)]
    set lines [split [string trimright [read $in] "\n"] "\n"]
    close $in
    set out [open $::env(CLOCK_SINKS) w]
    set index 0
    foreach line $lines {
        if {[string match "#*" $line]} {
            puts $out $line
        } elseif {[string match "pin\t*" $line]} {
            puts $out [join [list $line nominal_rise_early nominal_rise_late nominal_fall_early nominal_fall_late] "\t"]
        } else {
            lassign [lindex $sinks $index] pin clock_name
            puts $out [join [concat [list $line] [edge_arrivals $pin [lindex $inverted $index] $fall_edge($clock_name)]] "\t"]
            incr index
        }
    }
    close $out
    puts "clock sinks: nominal arrivals of $index sinks appended"
} elseif {[info exists ::env(CLOCK_NOMINAL)] && $::env(CLOCK_NOMINAL) == 1} {
    puts "clock sinks: no nominal arrivals, because the design was loaded before this script"
}
