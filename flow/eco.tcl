set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set reports $::env(ECO_REPORTS)
file mkdir $reports

# DESIGN AT THE SLOW CORNER
read_db $::env(ECO_ODB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            read_liberty $sram/lib/[$master getName]_slow_1p08V_125C.lib
        }
    }
}
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
source $::env(ACE_FLOW_DIR)routing.tcl
set block [ord::get_db_block]

# PLACEMENT BEFORE THE PATCH
set placement {}
foreach inst [$block getInsts] {
    dict set placement [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# PATCH
# One change a line, with names as the DEF writes them:
#   net NET                    creates a net
#   connect INSTANCE PIN NET   takes a spare's input off its tie, or its open
#                              output, and joins it to NET
#   move INSTANCE PIN NET      moves a load pin from its net to NET
# Every line is checked before anything is changed, so a patch with a fault
# leaves no half-made edit.
proc patch_error {number text} {
    error "eco: $::env(ECO_PATCH) line $number: $text"
}

proc find_pin {number instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        patch_error $number "no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        patch_error $number "$instance ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        patch_error $number "$instance/$pin is a supply pin"
    }
    return $iterm
}

proc has_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

set new_nets {}
set driven {}
set edits {}
set used_pins {}
set in [open $::env(ECO_PATCH)]
set number 0
while {[gets $in line] >= 0} {
    incr number
    regsub {(^|\s)#.*$} $line {} line
    set fields [regexp -all -inline {\S+} $line]
    if {$fields eq {}} continue
    set fields [lassign $fields operation]
    switch -- $operation {
        net {
            if {[llength $fields] != 1} {
                patch_error $number "net takes a net name"
            }
            set name [lindex $fields 0]
            if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
                patch_error $number "net $name exists already"
            }
            lappend new_nets $name
        }
        connect - move {
            if {[llength $fields] != 3} {
                patch_error $number "$operation takes an instance, a pin and a net"
            }
            lassign $fields instance pin name
            set iterm [find_pin $number $instance $pin]
            if {"$instance/$pin" in $used_pins} {
                patch_error $number "$instance/$pin is changed twice"
            }
            lappend used_pins "$instance/$pin"
            set net [$block findNet $name]
            if {$net eq "NULL" && $name ni $new_nets} {
                patch_error $number "no net $name"
            }
            set old [$iterm getNet]
            if {$old ne "NULL" && [$old getName] eq $name} {
                patch_error $number "$instance/$pin is on $name already"
            }
            if {$operation eq "connect"} {
                if {![regexp {^(spare_c[0-9]+)_} $instance -> cluster]} {
                    patch_error $number "$instance is no spare cell"
                }
                if {$old ne "NULL" && ![regexp "^${cluster}_(low\[0-9\]+|high)\$" [$old getName]]} {
                    patch_error $number "$instance/$pin is on [$old getName], not on a tie of $cluster"
                }
                if {[$iterm isOutputSignal]} {
                    if {($net ne "NULL" && [has_driver $net]) || $name in $driven} {
                        patch_error $number "$name has a driver already"
                    }
                    lappend driven $name
                }
            } else {
                if {![$iterm isInputSignal] || $old eq "NULL"} {
                    patch_error $number "$instance/$pin is no connected input"
                }
            }
            lappend edits [list $iterm $name]
        }
        default {
            patch_error $number "unknown operation '$operation'"
        }
    }
}
close $in
if {$edits eq {}} {
    error "eco: $::env(ECO_PATCH) changes no pin"
}

# EDITS
# The spares and their tie nets are dont_touch, and odb joins no pin of such
# an instance, so the flag is lifted for the edit and set again after it.
global_route -start_incremental

foreach name $new_nets {
    odb::dbNet_create $block $name
}

set touched {}
set held {}
foreach edit $edits {
    lassign $edit iterm name
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set net [$block findNet $name]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend touched $old
    }
    $iterm connect $net
    lappend touched $net
    puts "eco: [$inst getName]/[[$iterm getMTerm] getName] from [expr {$old eq "NULL" ? "open" : [$old getName]}] to $name"
}

set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
}
puts "eco: [llength $touched] nets to route: [lsort [lmap net $touched { $net getName }]]"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/eco_antennas.log

# CHECKS
# The patch may change wires and vias alone: every cell must keep its master,
# place and orientation, fill and tie cells included.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placement $name]} {
        puts "eco: $name ([[$inst getMaster] getName]) was added"
        incr moved
    } elseif {[dict get $placement $name] ne [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "eco: $name was changed or moved"
        incr moved
    }
    dict unset placement $name
}
foreach name [dict keys $placement] {
    puts "eco: $name was removed"
    incr moved
}
if {$moved} {
    error "eco: the route changed $moved cells"
}
foreach net $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco: [$net getName] has no wire"
    }
}
if {[file size $reports/eco_drc.rpt] > 0} {
    error "eco: the route leaves violations, see $reports/eco_drc.rpt"
}

write_db $::env(ECO_RESULT)
