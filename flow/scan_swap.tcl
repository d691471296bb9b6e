global scan_twins
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net to connect"
}
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# SCAN FLOPS
# Every rising-edge flop on clk and hclk takes its scan twin under the same
# name. The TAP on tck stays out of scan. The chains are stitched by location
# after the first global placement.
set swapped 0
set kept {}
foreach clock {clk hclk} {
    foreach cell [all_registers -edge_triggered -rise_clock $clock] {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        if {![dict exists $scan_twins $master]} {
            lappend kept "[$inst getName] ($master)"
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$pin getMTerm] getName] [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $scan_enable
        incr swapped
    }
}
foreach clock {clk hclk} {
    foreach cell [all_registers -edge_triggered -fall_clock $clock] {
        if {[get_property $cell is_macro]} continue
        lappend kept "[get_full_name $cell] (falling edge)"
    }
}
if {[llength $kept]} {
    error "flops without a scan twin: [join $kept {, }]"
}
puts "scan: $swapped flops swapped to scan flops"

# CLOCK GATES
# The test enable of every gate on clk and hclk, the ones that synthesis added
# too, is scan_en, so shift clocks every scan flop. The TAP's gates on tck keep
# their tie, since no TAP flop is scanned and scan_en is asynchronous to tck.
set gates 0
set clock_gates {}
foreach cell [get_cells -filter "ref_name==sg13g2_slgcp_1" *] {
    set clocks [lmap clock [get_property [get_pins -of_objects $cell -filter "name==CLK"] clocks] { get_name $clock }]
    if {"clk" in $clocks || "hclk" in $clocks} {
        lappend clock_gates [sta::sta_to_db_inst $cell]
    }
}
foreach inst $clock_gates {
    set test_enable [$inst findITerm SCE]
    set old [$test_enable getNet]
    if {$old eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
    if {$old eq "NULL"} continue

    # Ties left without a reader go
    set readers [lsearch -all [lmap pin [$old getITerms] { $pin isInputSignal }] 1]
    if {[llength $readers] == 0 && [llength [$old getBTerms]] == 0} {
        set ties [lmap pin [$old getITerms] { $pin getInst }]
        odb::dbNet_destroy $old
        foreach tie $ties {
            if {[[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                odb::dbInst_destroy $tie
            }
        }
    }
}
puts "scan: $gates clock gates moved to scan_en"
