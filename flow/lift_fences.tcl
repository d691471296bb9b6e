# The register channels are fenced for placement alone. The legalizer keeps
# every cell outside a group out of its region, so the tree's buffers would
# land hundreds of microns from the channel's registers. Cells keep the places
# they have.
set block [ord::get_db_block]
set lifted 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
    incr lifted
}
puts "fences: $lifted register channels opened"
