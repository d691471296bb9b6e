set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The flow's margins on the limits, in percent
set file [open flow/config.mk]
set settings [read $file]
close $file
foreach name {CAP_MARGIN SLEW_MARGIN} {
    if {![regexp -line "^export $name = (\\S+)$" $settings -> value]} {
        error "flow/config.mk sets no $name"
    }
    set margin($name) [expr {$value / 100.0}]
}

# DESIGN AT THE SLOW CORNER
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $::env(LAYOUT_DEF)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc output_of {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return {}
}

proc input_of {inst} {
    set inputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
    }
    return $inputs
}

proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc sta_pin {pin} {
    get_pins -quiet [string map {\\ {}} [pin_name $pin]]
}

proc slack_of {pin} {
    set found [sta_pin $pin]
    if {$found eq {}} { return nan }
    set slack [get_property $found slack_max]
    if {$slack eq {} || abs($slack) > 1e20} { return inf }
    return [format %.3f $slack]
}

# Bounding box of a net's pins, half its perimeter in microns
proc span_of {net} {
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] ok x y
        if {!$ok} {
            set box [[$pin getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach port [$net getBTerms] {
        set box [[lindex [$port getBPins] 0] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} { return 0 }
    expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($::micron)}
}

# ADDED CELLS
# Buffers and inverters that repair added for setup and for the limits, and
# gates that setup repair remapped
set repeater_names {^(rebuffer|split|wire|fanout|load_slew|max_cap)[0-9]+$}
set repeaters {}
set remaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $repeater_names $name]} {
        if {[llength [input_of $inst]] == 1 && [output_of $inst] ne {}} {
            dict set repeaters $name $inst
        } else {
            lappend remaps $inst
        }
    } elseif {[regexp {^remap[0-9]+$} $name]} {
        lappend remaps $inst
    }
}

# TREES
# Each repeater belongs to the tree of the first net above it that no
# repeater drives.
proc root_of {inst} {
    set net [[lindex [input_of $inst] 0] getNet]
    while 1 {
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq {} || ![dict exists $::repeaters [[$driver getInst] getName]]} {
            return $net
        }
        set net [[lindex [input_of [$driver getInst]] 0] getNet]
    }
}
set trees {}
dict for {name inst} $repeaters {
    dict lappend trees [[root_of $inst] getName] $inst
}

# REMAPPED GATES
# Their slack is taken before the trees come out
set remap_rows {}
foreach inst $remaps {
    set pin [output_of $inst]
    set net [$pin getNet]
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? [pin_name $load] : [continue]} }]
    lappend remap_rows [join [list remap [$net getName] [pin_name $pin] 0 [format %.1f [span_of $net]] \
        [llength $loads] {} {} {} {} {} [slack_of $pin] {} remap [$inst getName] [join $loads ,]] "\t"]
}

# BEFORE
# Slack at the tree's source, and the loads that the tree serves
set rows {}
set index 0
dict for {root members} $trees {
    set net [$block findNet $root]
    set driver {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver $pin }
    }
    set source [expr {$driver ne {} ? [pin_name $driver] : "port:[[lindex [$net getBTerms] 0] getName]"}]
    set before [expr {$driver ne {} ? [slack_of $driver] : "nan"}]
    set loads {}
    set ports {}
    foreach tree_net [concat [list $net] [lmap inst $members { [output_of $inst] getNet }]] {
        if {$tree_net eq "NULL"} continue
        foreach pin [$tree_net getITerms] {
            if {[$pin isInputSignal] && ![dict exists $repeaters [[$pin getInst] getName]]} {
                lappend loads $pin
            }
        }
        foreach port [$tree_net getBTerms] {
            if {$tree_net ne $net} { lappend ports $port }
        }
    }
    set names [lsort [lmap inst $members { $inst getName }]]
    dict set rows $index [dict create root $root source $source before $before members $names \
        loads [lmap pin $loads { pin_name $pin }] ports [lmap port $ports { $port getName }]]
    incr index

    # Every load onto the source net, the tree's cells out
    foreach pin $loads {
        $pin disconnect
        $pin connect $net
    }
    foreach port $ports {
        $port disconnect
        $port connect $net
    }
    foreach inst $members {
        set out [[output_of $inst] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && ![llength [$out getITerms]] && ![llength [$out getBTerms]]} {
            odb::dbNet_destroy $out
        }
    }
}

# AFTER
# The source net alone against the limits, with the flow's margins, and the
# slack at its source
estimate_parasitics -placement
# A driver without a fanout limit, such as an SRAM output, gets no report.
proc limit_check {net kind} {
    with_output_to_variable report { report_check_types -net $net $kind -digits 4 }
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)} $line -> pin limit value slack]} {
            return [list $limit $value]
        }
    }
    if {$kind eq "-max_fanout" && [string trim $report] eq ""} {
        return {}
    }
    error "no $kind check read for [get_full_name $net]"
}
set out [open $::env(REPORT_FILE) w]
puts $out [join {tree root source repeaters span_um fanout fanout_limit cap_pf cap_limit slew_ns slew_limit slack_before slack_after reason members load_pins} "\t"]
dict for {index row} $rows {
    set net [$block findNet [dict get $row root]]
    set sta_net [get_nets -quiet [string map {\\ {}} [$net getName]]]
    set fanout [expr {[llength [dict get $row loads]] + [llength [dict get $row ports]]}]
    set reasons {}
    lassign [limit_check $sta_net -max_slew] slew_limit slew
    lassign [limit_check $sta_net -max_capacitance] cap_limit cap
    lassign [limit_check $sta_net -max_fanout] fanout_limit -
    if {$slew ne {} && $slew > (1 - $margin(SLEW_MARGIN)) * $slew_limit} { lappend reasons slew }
    if {$cap ne {} && $cap > (1 - $margin(CAP_MARGIN)) * $cap_limit} { lappend reasons capacitance }
    if {$fanout_limit ne {} && $fanout > $fanout_limit} { lappend reasons fanout }
    set driver {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver $pin }
    }
    set after [expr {$driver ne {} ? [slack_of $driver] : "nan"}]
    if {$after ne "nan" && $after ne "inf" && $after < 0} { lappend reasons slack }
    if {![llength $reasons]} { set reasons none }
    puts $out [join [list $index [dict get $row root] [dict get $row source] [llength [dict get $row members]] \
        [format %.1f [span_of $net]] $fanout $fanout_limit $cap $cap_limit $slew $slew_limit \
        [dict get $row before] $after [join $reasons ,] [join [dict get $row members] ,] \
        [join [concat [dict get $row loads] [lmap port [dict get $row ports] { expr {"port:$port"} }]] ,]] "\t"]
}

foreach line $remap_rows {
    puts $out $line
}
close $out
puts "repair buffers: [dict size $repeaters] repeaters in [dict size $trees] trees, [llength $remaps] remapped gates"
