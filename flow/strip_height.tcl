# Strip height from both levels' synthesis summaries
# tclsh flow/strip_height.tcl PARTITION_SUMMARY TOP_SUMMARY
source [file join [file dirname [info script]] strip.tcl]
lassign $argv partition_summary top_summary

set partition_cells [dict get [read_summary $partition_summary] scan_cell_area_um2]
set partition_area [expr { $partition_cells * $::partition_growth / $::partition_utilization }]
set top [read_summary $top_summary]
set top_cells [expr { [dict get $top scan_cell_area_um2] * $::top_growth }]
set center_area [expr { ($top_cells + [dict get $top macro_area_um2]) / $::top_utilization }]
puts [format "%.3f" [strip_height $partition_area $center_area]]
