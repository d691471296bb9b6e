# Removes every standard cell whose outputs reach no input or port, and then
# the cells that only fed it. Spares are left as they are.
proc reaches_load {inst} {
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 1
            }
        }
    }
    return 0
}

proc remove_unloaded {} {
    set block [ord::get_db_block]
    set queue {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" || [string match spare_* [$inst getName]]} continue
        set outputs 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                incr outputs
            }
        }
        if {$outputs && ![reaches_load $inst]} {
            lappend queue $inst
        }
    }
    set removed 0
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set feeding {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend feeding [$pin getNet]
            }
        }
        set feeding [lsort -unique $feeding]
        puts "unloaded: removed [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
        incr removed
        foreach net $feeding {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
                continue
            }
            foreach pin [$net getITerms] {
                set driver [$pin getInst]
                if {[$pin isOutputSignal] && ![string match spare_* [$driver getName]] \
                        && [lsearch -exact $queue $driver] < 0 && ![reaches_load $driver]} {
                    lappend queue $driver
                }
            }
        }
    }
    puts "unloaded: $removed cells removed"
}
