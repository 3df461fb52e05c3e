# Placed timing at SS with 5% OCV, per clock, and the placed layout as DEF
# The flow's constraints leave scan_en and scan_mode free, so scan links
# are timed on the functional clocks too. The functional mode holds both
# at 0, as sign-off does, and is the one that the runs record quotes.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

proc report_mode { report paths mode } {
  puts $report "mode $mode"
  puts $report "clock setup_wns_ps setup_tns_ps failing_endpoints"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -corner slow -path_delay max -group_path_count 1]
    if { [llength $worst] == 0 } {
      continue
    }
    set failing [find_timing_paths -path_group $name -corner slow -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
      set tns [expr { $tns + [get_property $path slack] }]
    }
    puts $report [format "%s %.1f %.1f %d" $name [get_property [lindex $worst 0] slack] $tns [llength $failing]]
    set handle [open $paths a]
    puts $handle "==== $mode $name"
    close $handle
    report_checks -corner slow -path_delay max -path_group $name -group_path_count 3 \
      -fields {slew cap fanout} >> $paths
  }
  puts $report [format "hold_fast_worst_ps %.1f" [sta::worst_slack -min -corner fast]]
}

set report [open $::env(REPORTS_DIR)/place_timing.txt w]
set paths $::env(REPORTS_DIR)/place_paths.txt
close [open $paths w]

set_case_analysis 0 [get_ports {scan_mode scan_en}]
report_mode $report $paths func
unset_case_analysis [get_ports {scan_mode scan_en}]
report_mode $report $paths flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  }
}
puts $report [format "cell_area_um2 %.1f" $cell_area]
close $report

write_def $::env(RESULTS_DIR)/3_place.def
