# Late and early arrival of each clock at every sink and at every pin of the
# tree above it
source [file join [file dirname [info script]] flat_design.tcl]

# Sinks: the clock pins of registers, latches and SRAMs, but not of clock gates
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

# The transition at the driving pin of an arc that ends in the given one
proc transition_before { from to transition } {
  set iterator [[lindex [$to vertices] 0] in_edge_iterator]
  set sense ""
  while { [$iterator has_next] } {
    set edge [$iterator next]
    if { [$edge from_pin] eq $from } {
      set sense [$edge sense]
      break
    }
  }
  $iterator finish
  switch $sense {
    positive_unate { return $transition }
    negative_unate { return [expr { $transition eq "rise" ? "fall" : "rise" }] }
  }
  error "the arc from [get_full_name $from] to [get_full_name $to] is '$sense', not unate"
}

set report [open $::env(REPORT_FILE) w]
foreach clock [all_clocks] {
  set waveform [$clock waveform]
  puts $report "clock [get_name $clock] [expr { [lindex $waveform 0] * 1e12 }] [expr { [lindex $waveform 1] * 1e12 }]"
}

# Each sink's late path, walked back to the first pin already written. A
# pin is written with its transition on the path, the pin before it, and
# its late and early arrivals in ps from time zero.
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    continue
  }
  set name [get_full_name $pin]
  if { [llength $clocks] > 1 } {
    puts $report "shared $name [lmap clock $clocks { get_name $clock }]"
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if { $late eq "NULL" || $early eq "NULL" } {
    puts $report "unreached $name"
    continue
  }

  # Pins of the late path that the early path does not take, such as one
  # input of a clock mux that takes the clock on two inputs
  set pins [$late pins]
  foreach step [$early pins] {
    set on_early($step) 1
  }
  set detour {}
  foreach step $pins {
    if { ![info exists on_early($step)] } {
      lappend detour [get_full_name $step]
    }
  }
  array unset on_early
  if { [llength $detour] == 0 } {
    set detour -
  }
  puts $report "sink [get_name [lindex $clocks 0]] $name rise [join $detour ,]"

  set transition rise
  set depth [llength $pins]
  for { set index 0 } { $index < $depth } { incr index } {
    set here [lindex $pins $index]
    set key "[get_full_name $here] $transition"
    if { [info exists written($key)] } {
      break
    }
    set written($key) 1
    if { $index == 0 } {
      set arrivals [list [$late arrival] [$early arrival]]
    } else {
      set arrivals {}
      foreach min_max { max min } {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$here vertices] 0] $transition $min_max]
        if { $path eq "NULL" } {
          puts $report "unreached [get_full_name $here] $transition $min_max"
          break
        }
        lappend arrivals [$path arrival]
      }
    }
    if { $index + 1 < $depth } {
      set before [lindex $pins [expr { $index + 1 }]]
      set before_transition [transition_before $before $here $transition]
      set parent "[get_full_name $before] $before_transition"
    } else {
      set parent "- -"
    }
    if { [llength $arrivals] == 2 } {
      puts $report [format "node %s %s %.3f %.3f" $key $parent [expr { [lindex $arrivals 0] * 1e12 }] \
        [expr { [lindex $arrivals 1] * 1e12 }]]
    }
    if { $index + 1 < $depth } {
      set transition $before_transition
    }
  }
}
close $report
