# Buffers that repair puts into a register channel join its group, since
# legalization keeps every other cell out of a fenced region.
set block [ord::get_db_block]
set joined 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] eq "BLOCK"} continue
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr joined
            }
        }
    }
}
puts "channels: $joined cells joined the channel they stand in"
