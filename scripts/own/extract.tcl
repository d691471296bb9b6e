source [file join [file dirname [info script]] read_design.tcl]

# One process corner: the flow's RC rules hold a single nominal set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
