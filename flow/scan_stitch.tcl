global block micron
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set scan_enable [$block findNet scan_en]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

# Orders flops up the west half of their strip and back down the east half,
# so that a chain starts and ends at the south edge with the scan pins.
proc u_order {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

# Removes a cell that drives nothing, and the ties and nets left unread
# behind it.
proc drop_if_unread {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs [$pin getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set readers [lsearch -all [lmap pin [$net getITerms] { $pin isInputSignal }] 1]
        if {[llength $readers] || [llength [$net getBTerms]]} continue
        set drivers [lmap pin [$net getITerms] { $pin getInst }]
        odb::dbNet_destroy $net
        foreach driver $drivers {
            drop_if_unread $driver
        }
    }
}

# A synchronizer's first stage is followed by its second stage, so that no
# chain ends on it and its output feeds only flops.
proc keep_stages_together {chain} {
    set position 0
    while {$position < [llength $chain]} {
        set inst [lindex $chain $position]
        if {[string match *.meta* [$inst getName]]} {
            set output [[$inst findITerm Q] getNet]
            set partner {}
            foreach pin [$output getITerms] {
                if {[[$pin getMTerm] getName] eq "D" && [string match *.stable* [[$pin getInst] getName]]} {
                    set partner [$pin getInst]
                }
            }
            set at [lsearch -exact $chain $partner]
            if {$partner ne {} && $at >= 0 && $at != $position + 1} {
                set chain [lreplace $chain $at $at]
                if {$at < $position} {
                    incr position -1
                }
                set chain [linsert $chain [expr {$position + 1}] $partner]
            }
        }
        incr position
    }
    if {[string match *.meta* [[lindex $chain end] getName]]} {
        error "chain ends on the synchronizer stage [[lindex $chain end] getName]"
    }
    return $chain
}

# DOMAINS
# Seven chains on clk and one on hclk, of similar length.
set flops_of(clk) {}
set flops_of(hclk) {}
foreach clock {clk hclk} {
    foreach cell [all_registers -edge_triggered -rise_clock $clock] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
            lappend flops_of($clock) $inst
        }
    }
}
if {[llength $flops_of(clk)] < 7 || [llength $flops_of(hclk)] < 1} {
    error "too few scan flops: [llength $flops_of(clk)] on clk, [llength $flops_of(hclk)] on hclk"
}

# STRIPS
# The clk flops are cut into seven strips of equal count from west to east.
set chains {}
set by_x [lsort -integer -index 1 [lmap inst $flops_of(clk) { list $inst {*}[centre $inst] }]]
set count [llength $by_x]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [keep_stages_together [u_order [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]]]
}
lappend chains [keep_stages_together [u_order $flops_of(hclk)]]

# Puts a cell 2 um inside the core from a port's pin
proc place_by_pin {inst name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMin] + 2 * $::micron}]
    $inst setPlacementStatus PLACED
}

# STITCHING
# Each chain runs from scan_in to scan_out, with a buffer at each port, since
# the ports were buffered before the chains existed. The output is ANDed with
# scan_en, so that it stays low outside shift.
set and_master [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_2]
set index 0
foreach chain $chains {
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$input_buffer findITerm A] connect [port_net "scan_in\[$index\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$input_buffer findITerm X] connect $previous
    place_by_pin $input_buffer "scan_in\[$index\]"
    foreach inst $chain {
        set shift_in [$inst findITerm SCD]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }

    # Scan output
    set output [port_net "scan_out\[$index\]"]
    foreach pin [$output getITerms] {
        if {[$pin isOutputSignal]} {
            $pin disconnect
            drop_if_unread [$pin getInst]
        }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm X] connect $gated
    place_by_pin $gate "scan_out\[$index\]"
    set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$output_buffer findITerm A] connect $gated
    [$output_buffer findITerm X] connect $output
    place_by_pin $output_buffer "scan_out\[$index\]"

    puts "scan: chain $index has [llength $chain] flops"
    incr index
}
