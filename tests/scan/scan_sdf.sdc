set constraint_dir [file join [file dirname [info script]] .. .. constraints]

source $constraint_dir/scan_clocks.tcl

# test mode with scan_en free
# Delays are written only for arcs that case analysis leaves live, so scan_en
# must not be held here: the timed scan run moves it between shift and capture.
set_case_analysis 1 [get_ports test_mode]

source $constraint_dir/tester.tcl
