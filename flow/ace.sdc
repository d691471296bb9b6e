# The flow times the functional mode with scan_en left free, so that placement
# and repair also see the scan shift paths.
set scan_free 1
source constraints/func.sdc

# Shift mode times the scan pins at the tester's pace, against 40 ns clocks.
# At the functional period their 20 ns budgets would only drive repair astray,
# so the flow keeps their hold checks and drops their setup.
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
