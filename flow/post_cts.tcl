# Setup repair behind the clock tree
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# before repair. Hold is left to the repairs in the sign-off modes.
source [file join [file dirname [info script]] clock_taps.tcl]

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

estimate_parasitics -placement

repair_timing_helper -setup
detailed_placement
check_placement -verbose

source $::env(STAGE_REPORT_TCL)
