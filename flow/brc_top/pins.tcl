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

# North ports, west to east: test, configuration, core clock, composite
set groups {scan_* cfg_in_* cfg_out_* core_* acq_* comp_valid comp_ready comp_data*}
set north_order {}
foreach group $groups {
  set members [lsort -dictionary [lsearch -all -inline $north $group]]
  lappend north_order {*}$members
  set north [lsearch -all -inline -not $north $group]
}
if { [llength $north] } {
  utl::error FLW 951 "Ports without a side: $north"
}
set slots [strap_free_slots [expr { $center_min + 0.5 }] [expr { $center_max - 0.5 }] \
  [expr { ($center_min + $center_max) / 2 }]]
if { [llength $slots] < [llength $north_order] } {
  utl::error FLW 952 "[llength $north_order] ports do not fit on the north edge of the center region."
}
set slots [lsort -real [lrange $slots 0 [llength $north_order]-1]]
foreach name $north_order x $slots {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
}
puts "Top pins: $south_pins under the partitions, [llength $north_order] at the north"
