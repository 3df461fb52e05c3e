# Top supply: M1 and M2 rails in every row, M5 straps wherever the top has
# rows, M8 and M9 over the whole strip, joined by stacked vias to the M5
# straps of the top and of the partitions
source [file join [file dirname [info script]] .. strip.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { double([[$block getDieArea] xMax]) / $dbu }]
set die_height [expr { double([[$block getDieArea] yMax]) / $dbu }]
set partition [$db findMaster $::env(PARTITION_MASTER)]
set partition_width [expr { double([$partition getWidth]) / $dbu }]
set layout [strip_layout $die_width $partition_width]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps are the block's supply pins, where the chip's bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M5 straps
# In the center region they keep the partition's pitch and phase, which
# the north pins avoid. Each channel gets one pair in its middle. Under and
# over each partition, pairs feed the margin rows but stay clear of the
# lane wires, which run up on M5 from the ports to the partition pins.
set strap_pitch $::env(STRAP_PITCH)
set strap_offset $::env(STRAP_OFFSET)
set pair 0.312
lassign [dict get $layout center] center_min center_max
set first [expr { $strap_offset + ceil(($center_min + 0.3 - $strap_offset) / $strap_pitch) * $strap_pitch }]
set count [expr { int(floor(($center_max - 0.3 - $pair - $first) / $strap_pitch)) + 1 }]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset $first -number_of_straps $count
foreach channel [dict get $layout channels] {
  lassign $channel channel_min channel_max
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr { ($channel_min + $channel_max - $pair) / 2 }] -number_of_straps 1
}
foreach inst [$block getInsts] {
  if { [$inst getMaster] ne $partition } {
    continue
  }
  set box [$inst getBBox]
  set lane_min [$box xMax]
  set lane_max [$box xMin]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getBBox] yMin] == [$box yMin] } {
      set lane_min [expr { min($lane_min, [[$iterm getBBox] xMin]) }]
      set lane_max [expr { max($lane_max, [[$iterm getBBox] xMax]) }]
    }
  }
  set x_min [expr { double([$box xMin]) / $dbu + 1.0 }]
  set x_max [expr { double([$box xMax]) / $dbu - 1.0 - $pair }]
  set lane_min [expr { double($lane_min) / $dbu - 1.0 - $pair }]
  set lane_max [expr { double($lane_max) / $dbu + 1.0 }]
  foreach { from to } [list $x_min $lane_min $lane_max $x_max] {
    for { set x $from } { $x <= $to } { set x [expr { $x + 4 * $::grid_y }] } {
      add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
        -offset $x -number_of_straps 1
    }
  }
}

# M8 and M9 over the whole strip
# Both layers carry supply only, so they are filled with straps at their
# widest (2 um) and the spacing that this width needs, since at 0.4 ohm a
# square the top's drop is mostly lateral in these two layers.
set top_strap 2.0
set top_gap 1.0
set top_pitch [expr { 2 * ($top_strap + $top_gap) }]
set m8_first [expr { $::south_margin + 1.0 }]
set m8_count [expr { int(floor(($die_height - $::north_margin - $m8_first - $top_pitch + $top_gap) / $top_pitch)) + 1 }]
add_pdn_stripe -grid top -layer M8 -width $top_strap -spacing $top_gap -pitch $top_pitch \
  -offset $m8_first -number_of_straps $m8_count
add_pdn_stripe -grid top -layer M8 -width 0.5 -spacing 0.5 -pitch 10.8 -offset 0.33 -number_of_straps 1
add_pdn_stripe -grid top -layer M9 -width $top_strap -spacing $top_gap -pitch [expr { 14 * $::grid_x }] -offset 2.0

# Via stacks to M8
# The cut pitches keep V6 and V8 at the deck's spacing, which pdngen's own
# arrays break. A stack from M5 to M8 blocks every M6 track that it covers,
# and M6 is the only east-west signal layer of the top, so each stack is
# held to four rows of cuts instead of the whole width of the M8 strap.
set stack_cuts {0.078 0.078}
set stack_rows 4

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $stack_cuts -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M5 straps are their supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(PARTITION_MASTER)
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $stack_cuts -max_rows $stack_rows

# SRAMs: M4 supply pins, crossed by M5 straps of their own
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $::env(SRAM_MASTER)
# Each SRAM draws 4 mW through thin M4 pin stripes, so it gets M5 pairs at
# three times the logic's density. The pairs keep 1.6 um clear of both
# edges, because the gcells inside the pin edge carry the drops to the M4
# pins as well as the M6 wires that cross the SRAM.
set sram_pitch [expr { $strap_pitch / 3 }]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_pitch -offset 1.584 \
  -number_of_straps 6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch $stack_cuts -max_rows $stack_rows
