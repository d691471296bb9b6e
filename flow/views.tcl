set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
file mkdir $out

# CORNER
# The kit has no standard-cell view at -55 C, so the fast corner takes the
# cells at -40 C beside the SRAMs at -55 C. The platform has one extraction
# model, so maximum and minimum RC scale its capacitance by 12% up and down.
switch $corner {
    slow { set cells slow_1p08V_125C; set macros slow_1p08V_125C; set rc 1.12 }
    fast { set cells fast_1p32V_m40C; set macros fast_1p32V_m55C; set rc 0.88 }
    typ  { set cells typ_1p20V_25C;   set macros typ_1p20V_25C;   set rc 1 }
    default { error "unknown corner $corner" }
}

# DESIGN
read_db $::env(VIEWS_ODB)
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            read_liberty $sram/lib/[$master getName]_$macros.lib
        }
    }
}

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/ace_top_$corner.nominal.spef

# Corner's capacitance scale
set nominal [open $out/ace_top_$corner.nominal.spef]
set scaled [open $out/ace_top_$corner.spef w]
while {[gets $nominal line] >= 0 && ![regexp {^\*C_UNIT 1 PF$} $line]} {
    puts $scaled $line
}
if {[eof $nominal]} {
    error "the extracted parasitics have no capacitance unit of 1 PF"
}
puts $scaled "*C_UNIT $rc PF"
fcopy $nominal $scaled
close $nominal
close $scaled
file delete $out/ace_top_$corner.nominal.spef
read_spef $out/ace_top_$corner.spef

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model counts a port's driving cell into every arc, and the
# top has drivers of its own. The functional constraints are therefore read
# with the project's sourced files taken in and their set_driving_cell lines
# left out.
proc constraint_text {file} {
    set text ""
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
            append text [constraint_text $inner]
        } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
            append text $line \n
        }
    }
    close $in
    return $text
}
set derived [open $out/model_$corner.input.sdc w]
puts -nonewline $derived [constraint_text $::env(VIEWS_SDC)]
close $derived

set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $out/model_$corner.input.sdc }
file delete $out/model_$corner.input.sdc
if {[regexp {WARNING|ERROR} $messages]} {
    puts $messages
    error "the functional constraints do not read cleanly"
}
set_propagated_clock [all_clocks]
write_sdc $out/model_$corner.sdc
set written [open $out/model_$corner.sdc]
set text [read $written]
close $written
if {[string match *set_driving_cell* $text]} {
    error "a driving cell is left in the constraints of the timing model"
}

# TIMING MODEL
write_timing_model -library_name ace_top_$corner -cell_name ace_top $out/ace_top_$corner.lib
report_worst_slack -max
report_worst_slack -min

# CORNER-FREE VIEWS
# Written from the slow session. The constraints of each mode are written by
# flow/mode_sdc.tcl.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/ace_top.lef

    # Fill and antenna cells drive nothing, and are left out of the netlists
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set drives 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND} && [$term getIoType] in {OUTPUT INOUT}} {
                    set drives 1
                }
            }
            if {!$drives} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/ace_top.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/ace_top_pg.v
}
