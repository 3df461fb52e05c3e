# Latest arrival of each clock's rising edge at every sink: the clock pins of
# registers, latches and SRAMs, but not of clock gates
source [file join [file dirname [info script]] flat_design.tcl]

set sinks [all_registers -clock_pins]
foreach memory [get_cells -hierarchical -filter "is_memory == 1"] {
  foreach pin [get_pins -of_objects $memory] {
    if { [llength [get_property $pin clocks]] } {
      lappend sinks $pin
    }
  }
}

# An SRAM's read clock is also among the registers' clock pins.
set sinks [lsort -unique $sinks]

set report [open $::env(REPORT_FILE) w]
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    continue
  }
  if { [llength $clocks] > 1 } {
    puts $report "shared [get_full_name $pin] [lmap clock $clocks { get_name $clock }]"
    continue
  }
  set clock [lindex $clocks 0]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    puts $report "unreached [get_full_name $pin]"
    continue
  }
  set latency [expr { ([$path arrival] - [lindex [$clock waveform] 0]) * 1e12 }]
  puts $report "sink [get_name $clock] [get_full_name $pin] [format %.2f $latency]"
}
close $report
