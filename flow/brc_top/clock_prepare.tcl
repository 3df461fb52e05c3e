# Clock port buffers and clock gate sizes, as in the partition
source [file join [file dirname [info script]] .. pre_cts.tcl]

# Clock pins that the tree builder must not see
# The builder would give the SRAMs a macro tree of their own and balance the
# partitions as plain sinks, without their own insertion. Their clock pins
# are taken off the nets here and joined again behind the tree by
# clock_spine.tcl, which reads this list with each pin's driver (an
# instance pin, or PORT and the port's name).
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq $::env(SRAM_MASTER) } {
    set pins {wclk rclk}
  } elseif { $master eq $::env(PARTITION_MASTER) } {
    set pins {core_clk scan_clk}
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [list [[$other getInst] getName] [[$other getMTerm] getName]]
      }
    }
    foreach port [$net getBTerms] {
      if { [$port getIoType] eq "INPUT" } {
        set driver [list PORT [$port getName]]
      }
    }
    if { $driver eq "" } {
      utl::error FLW 960 "The clock pin [$inst getName]/$pin has no driver."
    }
    lappend ::detached_clock_pins [list [$inst getName] $pin $driver]
    $iterm disconnect
  }
}
puts "Clock pins taken off for the tree: [llength $::detached_clock_pins]"
