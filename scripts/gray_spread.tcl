# Latest arrival at the first stage of every Gray pointer synchronizer
source [file join [file dirname [info script]] flat_design.tcl]

set report [open $::env(REPORT_FILE) w]
set pins [get_pins -hierarchical *gray*.stage1*/D]
foreach pin $pins {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  set ends [find_timing_paths -to $pin -path_delay max]
  if { $path eq "NULL" || [llength $ends] == 0 } {
    puts $report "unreached [get_full_name $pin]"
    continue
  }
  set clock [get_property [lindex $ends 0] startpoint_clock]
  set clock_name [expr { $clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock] }]
  puts $report "arrival [get_full_name $pin] $clock_name [format %.2f [expr { [$path arrival] * 1e12 }]]"
}
puts $report "pins [llength $pins]"
close $report
