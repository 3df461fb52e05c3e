# Timing, clock trees and area of a stage under the flow's constraints
# Setup is read at the slow corner and hold at both, with the constraints'
# 5% derates. scan_en and scan_mode are free here, as repair sees them.
set report_file $::env(REPORTS_DIR)/stage_timing.txt
set report [open $report_file w]

# Slack by clock
puts $report [format "%-10s %-6s %10s %12s %8s %10s %8s" clock corner setup_wns setup_tns failing hold_wns failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {slow fast} {
    set setup [find_timing_paths -path_group $name -corner $corner -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $setup {
      set tns [expr { $tns + [get_property $path slack] }]
    }
    set worst_setup [find_timing_paths -path_group $name -corner $corner -path_delay max]
    set worst_hold [find_timing_paths -path_group $name -corner $corner -path_delay min]
    set hold [find_timing_paths -path_group $name -corner $corner -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set setup_wns [expr { [llength $worst_setup] ? [format %.1f [get_property [lindex $worst_setup 0] slack]] : "-" }]
    set hold_wns [expr { [llength $worst_hold] ? [format %.1f [get_property [lindex $worst_hold 0] slack]] : "-" }]
    puts $report [format "%-10s %-6s %10s %12.1f %8d %10s %8d" $name $corner $setup_wns $tns [llength $setup] $hold_wns [llength $hold]]
  }
}
close $report

# Clock trees
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $report_file
  report_clock_skew -setup -corner $corner -digits 1 >> $report_file
}

# Worst paths
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/stage_setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/stage_hold_paths.txt

# Design rules and area
set report [open $report_file a]
puts $report "slew_violations [sta::max_slew_violation_count]"
puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
puts $report "fanout_violations [sta::max_fanout_violation_count]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization %.3f" [expr { $cell_area / $core_area }]]
close $report
