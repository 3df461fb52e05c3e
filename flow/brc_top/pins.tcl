# Top pins: each lane port on M5 at the south edge right under its
# partition pin, and the composite, configuration, clock and test ports on
# M5 at the north edge of the center region
source [file join [file dirname [info script]] .. strip.tcl]
source [file join [file dirname [info script]] macros.tcl]

# Lane ports under the partition pins that they drive
set south_pins 0
set north {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set x ""
  if { [$bterm getNet] ne "NULL" } {
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if { [$inst getMaster] eq $partition && [[$iterm getBBox] yMin] == [[$inst getBBox] yMin] } {
        set x [expr { double([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 / $dbu }]
      }
    }
  }
  if { $x ne "" } {
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0] -force_to_die_boundary
    incr south_pins
  } else {
    lappend north [$bterm getName]
  }
}

# North ports
# Each SRAM pair holds half of the composite word (SRAM k holds bits 64 k to
# 64 k + 63), so that half leaves through pins right over the pair's
# channel, where its skid stage and output registers can sit between the
# SRAM pins and the ports. With all 256 pins in one run east of the center,
# the west pair's read data crossed an SRAM on M6 towards them and
# overflowed global routing there. The test, configuration and clock ports
# take the middle, between the pairs.
set composite_low {}
set composite_high {}
foreach name [lsort -dictionary [lsearch -all -inline $north comp_data*]] {
  regexp {\[([0-9]+)\]} $name -> bit
  if { $bit < 128 } {
    lappend composite_low $name
  } else {
    lappend composite_high $name
  }
}
set north [lsearch -all -inline -not $north comp_data*]
set middle {}
foreach group {scan_* cfg_in_* cfg_out_* core_* acq_* comp_valid comp_ready} {
  lappend middle {*}[lsort -dictionary [lsearch -all -inline $north $group]]
  set north [lsearch -all -inline -not $north $group]
}
if { [llength $north] } {
  utl::error FLW 951 "Ports without a side: $north"
}

# Free places nearest each group's center, taken west pair, east pair,
# middle, and given out west to east in each group's order
set free [strap_free_slots [expr { $center_min + 0.5 }] [expr { $center_max - 0.5 }] \
  [expr { ($center_min + $center_max) / 2 }]]
proc take_slots { free_name center count } {
  upvar $free_name free
  set by_distance [lsort -real -index 0 [lmap x $free { list [expr { abs($x - $center) }] $x }]]
  if { [llength $by_distance] < $count } {
    utl::error FLW 952 "$count ports do not fit on the north edge of the center region."
  }
  set taken [lmap pair [lrange $by_distance 0 $count-1] { lindex $pair 1 }]
  set free [lmap pair [lrange $by_distance $count end] { lindex $pair 1 }]
  return [lsort -real $taken]
}
set quarter [expr { ($center_max - $center_min) / 4 }]
set placed 0
foreach names [list $composite_low $composite_high $middle] \
  center [list [expr { $center_min + $quarter }] [expr { $center_max - $quarter }] [expr { ($center_min + $center_max) / 2 }]] {
  foreach name $names x [take_slots free $center [llength $names]] {
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
    incr placed
  }
}
puts "Top pins: $south_pins under the partitions, $placed at the north"
