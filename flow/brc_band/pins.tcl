# Partition pins: lane side on M5 at the south edge, the rest on M4 at the
# east edge, which faces the center at R0 and at MY alike
source [file join [file dirname [info script]] .. strip.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr { double([$die xMax]) / $dbu }]
set height [expr { double([$die yMax]) / $dbu }]
set track 0.048

# Sort the ports by side and group
set east_groups {scan_* cfg_* algn_* lo_* tone_* smp_* stat_* core_*}
set south {}
foreach group $east_groups {
  set east($group) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [regexp {^(lane_|rx_)} $name] } {
    lappend south $name
    continue
  }
  set placed 0
  foreach group $east_groups {
    if { [string match $group $name] } {
      lappend east($group) $name
      set placed 1
      break
    }
  }
  if { !$placed } {
    utl::error FLW 910 "Port $name belongs to no pin group."
  }
}

# East edge, north to south, centered on the edge
set east_order {}
foreach group $east_groups {
  lappend east_order {*}[lsort -dictionary $east($group)]
}
set count [llength $east_order]
set pitch [expr { min(10, floor(0.8 * $height / $count / $track)) * $track }]
if { $pitch < 2 * $track } {
  utl::error FLW 911 "$count pins do not fit on the east edge."
}
set y [expr { 0.012 + round(($height + ($count - 1) * $pitch) / 2 / $track) * $track }]
foreach name $east_order {
  place_pin -pin_name $name -layer M4 -location [list $width $y] -force_to_die_boundary
  set y [expr { $y - $pitch }]
}

# South edge, between the M5 supply straps, centered on the edge
set lane_order [lsort -dictionary [lsearch -all -inline $south lane_data*]]
set half [expr { [llength $lane_order] / 2 }]
set lane_order [concat [lrange $lane_order 0 $half-1] \
  [lsearch -all -inline -not $south lane_data*] [lrange $lane_order $half end]]
set slots [strap_free_slots 0.2 [expr { $width - 0.2 }] [expr { $width / 2 }]]
if { [llength $slots] < [llength $lane_order] } {
  utl::error FLW 912 "[llength $lane_order] pins do not fit on the south edge."
}
set slots [lsort -real [lrange $slots 0 [llength $lane_order]-1]]
foreach name $lane_order x $slots {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
}
