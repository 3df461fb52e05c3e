# Sizes of the 6:1 strip, shared by the partition and the top floorplans

# Placement grid of the strip. Partition origins sit on 0.432 um (eight
# sites and nine M5 tracks) and 2.16 um (eight rows and 45 M4 tracks), so
# that a mirrored partition still has its pins on the top's tracks.
set ::grid_x 0.432
set ::grid_y 2.16

# Outline frozen with the RTL
# The partition and the center region keep the sizes derived in the
# specification from the placed cell areas of the frozen RTL, so that the
# partition abstract and the strip do not move with a synthesis run. The
# floorplans report the utilization that a run's synthesized area gives
# in them, and the floorplan check holds the placed figure to the targets.
set ::partition_width 59.832
set ::partition_height 99.360
set ::center_width 109.296
set ::partition_utilization 0.58
set ::top_utilization 0.52

# Growth from synthesis to placement, for the floorplans' reports
# Run place_04 placed 3,513.5 um2 in the partition from 3,324.6 um2 of
# synthesized area with flops counted as scan flops (taps, port buffers,
# lockup latches, repair), and 4,601.7 um2 in the top from 3,484.8 um2,
# since repair there also sizes up the center logic and buffers the wires
# to the partitions.
set ::partition_growth 1.057
set ::top_growth 1.321

# Margins and channels, rounded up to that grid
set ::south_margin 2.16
set ::north_margin 1.08
set ::end_margin 0.864
set ::channel 2.16

# Standard cell area of a block, with every DFFHQN counted as the SDFH that
# the scan swap puts in its place
proc scan_cell_area { block } {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [regexp {^DFFHQNx([0-9])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix] } {
      set master [$db findMaster SDFHx$drive$suffix]
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  }
  return $area
}

# Figures of a synthesis summary, as a dict
proc read_summary { path } {
  set handle [open $path]
  set figures [dict create {*}[read $handle]]
  close $handle
  return $figures
}

# Places in the strip, from the die and the partition's size, in microns:
# the eight partitions' origins west to east, the center region and the
# channels as {x_min x_max}
proc strip_layout { die_width partition_width } {
  set pitch [expr { $partition_width + $::channel }]
  set origins {}
  for { set index 0 } { $index < 4 } { incr index } {
    lappend origins [expr { $::end_margin + $index * $pitch }]
  }
  for { set index 3 } { $index >= 0 } { incr index -1 } {
    lappend origins [expr { $die_width - $::end_margin - $partition_width - $index * $pitch }]
  }
  set center [list [expr { [lindex $origins 3] + $pitch }] [expr { [lindex $origins 4] - $::channel }]]
  set channels {}
  foreach origin [lrange $origins 0 3] {
    lappend channels [list [expr { $origin + $partition_width }] [expr { $origin + $pitch }]]
  }
  foreach origin [lrange $origins 4 7] {
    lappend channels [list [expr { $origin - $::channel }] $origin]
  }
  return [dict create origins $origins center $center channels $channels]
}

# Places for pins on M5 tracks between the supply straps, nearest the
# given center first. A strap pair takes 0.312 um from its offset, and pins
# keep 0.1 um clear of it.
proc strap_free_slots { x_min x_max center } {
  set track 0.048
  set slots {}
  for { set slot [expr { int(ceil(($x_min - 0.012) / (4 * $track))) }] } { 0.012 + $slot * 4 * $track < $x_max } { incr slot } {
    set x [expr { 0.012 + $slot * 4 * $track }]
    set phase [expr { fmod($x - $::env(STRAP_OFFSET) + 0.1 + 100 * $::env(STRAP_PITCH), $::env(STRAP_PITCH)) }]
    if { $phase > 0.512 } {
      lappend slots [list [expr { abs($x - $center) }] $x]
    }
  }
  return [lmap pair [lsort -real -index 0 $slots] { lindex $pair 1 }]
}
