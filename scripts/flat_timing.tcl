# Worst setup and hold slack of each path group, with the paths behind them
source [file join [file dirname [info script]] flat_design.tcl]

set report [open $::env(REPORT_FILE) w]
foreach { check delay } { setup max hold min } {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set clock_name [expr { $clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock] }]
    set slack [get_property $end slack]
    puts $report "$check $clock_name [format %.2f $slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
}
close $report

# Paths for the record
report_checks -path_delay max -group_path_count 1 -fields { slew cap input_pin } -digits 1
report_checks -path_delay min -group_path_count 1 -fields { slew cap input_pin } -digits 1
report_check_types -violators
