set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)

# DESIGN AT SLOW
# The port budgets count from the mean clock arrival at the registers, which
# the slow corner's parasitics give, as for the timing model.
read_db $::env(VIEWS_ODB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            read_liberty $sram/lib/[$master getName]_slow_1p08V_125C.lib
        }
    }
}
read_spef $out/ace_top_slow.spef

# CONSTRAINTS
# Written as read, with each budget's reference register resolved, so that
# the file needs none of the scripts that the mode's constraints source.
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc constraints/$mode.sdc }
if {[regexp {WARNING|ERROR} $messages]} {
    puts $messages
    error "the $mode constraints do not read cleanly"
}
set_propagated_clock [all_clocks]
write_sdc $out/ace_top_$mode.sdc
