# A damaged copy of the placed design, on which check_floorplan.tcl must fail
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# A lane SRAM turned upright
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        break
    }
}

# An AHB pin moved to the north edge
set pin [lindex [[$block findBTerm hsel] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMin] + 500 * $micron}] [expr {[$die yMax] - 400}] [expr {[$die xMin] + 500 * $micron + 200}] [$die yMax]

# A scan chain cut open
foreach inst [$block getInsts] {
    set data [$inst findITerm SCD]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        $data disconnect
        break
    }
}

# A spare flop put at the head of chain 5
set head [$block findNet scan_in_buffered_5]
set spare [$block findInst spare_c40_flop0]
$spare setDoNotTouch 0
[[$spare findITerm SCD] getNet] setDoNotTouch 0
foreach pin [$head getITerms] {
    if {[[$pin getMTerm] getName] eq "SCD"} {
        set first $pin
    }
}
set link [odb::dbNet_create $block spare_on_chain]
$first disconnect
$first connect $link
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $head
[$spare findITerm Q] connect $link

# The score unit's registers moved to the south-west corner
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[string match u_score.* [string map {\\ {}} [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} {
        $inst setLocation [expr {[$core xMin] + 100 * $micron}] [expr {[$core yMin] + 100 * $micron}]
    }
}

# A TAP clock gate on tck given scan_en as its test enable
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[[$inst findITerm CLK] getNet] getName] eq "tck"} {
        [$inst findITerm SCE] disconnect
        [$inst findITerm SCE] connect [$block findNet scan_en]
        break
    }
}

write_db $::env(FAULT_ODB)
