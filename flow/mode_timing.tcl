# Routed timing in one sign-off mode, on the extracted wires at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

set mode $::env(MODE)
set report [open $::env(REPORTS_DIR)/timing_$mode.txt w]
puts $report "mode $mode"
puts $report [format "%-8s %-6s %10s %12s %8s" check corner wns_ps tns_ps failing]
foreach corner $::env(CORNERS) {
  foreach { check delay } { setup max hold min } {
    set failing [find_timing_paths -corner $corner -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
      set tns [expr { $tns + [get_property $path slack] }]
    }
    set wns [sta::worst_slack -$delay -corner $corner]
    puts $report [format "%-8s %-6s %10.1f %12.1f %8d" $check $corner $wns $tns [llength $failing]]
  }
}
close $report

foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner -digits 1 >> $::env(REPORTS_DIR)/timing_$mode.txt
  report_checks -corner $corner -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 \
    >> $::env(REPORTS_DIR)/paths_$mode.txt
  report_checks -corner $corner -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1 \
    >> $::env(REPORTS_DIR)/paths_$mode.txt
}

# The mode's constraints resolved into one file
# The hand-off's constraints are the sign-off's own files. This copy has the
# helpers' values filled in (reference registers, drivers from the slow
# library), for a tool that cannot source them.
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${mode}_resolved.sdc
