# Partitions west to east, and the SRAMs as two facing pairs near the north
# edge of the center region, with the FIFO logic between each pair
source [file join [file dirname [info script]] .. strip.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { double([[$block getDieArea] xMax]) / $dbu }]
set die_height [expr { double([[$block getDieArea] yMax]) / $dbu }]
set partition [$db findMaster $::env(PARTITION_MASTER)]
set sram [$db findMaster $::env(SRAM_MASTER)]
set partition_width [expr { double([$partition getWidth]) / $dbu }]
set sram_width [expr { double([$sram getWidth]) / $dbu }]
set sram_height [expr { double([$sram getHeight]) / $dbu }]
set layout [strip_layout $die_width $partition_width]

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $partition } {
    lappend partitions [$inst getName]
  } elseif { [$inst getMaster] eq $sram } {
    lappend srams [$inst getName]
  }
}
if { [llength $partitions] != 8 || [llength $srams] != 4 } {
  utl::error FLW 950 "Expected 8 partitions and 4 SRAMs, found [llength $partitions] and [llength $srams]."
}

# The west four face east at R0, the east four are mirrored to face west.
foreach name [lsort -dictionary $partitions] origin [dict get $layout origins] index {0 1 2 3 4 5 6 7} {
  place_macro -macro_name $name -location [list $origin $::south_margin] \
    -orientation [expr { $index < 4 ? "R0" : "MY" }]
}

# Each pair's pins face each other across a gap of 12.1 um for the FIFO
# logic. The SRAMs' top edges stand 8.64 um below the north margin, where the
# skid stage and output registers sit under the composite ports.
lassign [dict get $layout center] center_min center_max
set center_width [expr { $center_max - $center_min }]
set gap [expr { 28 * $::grid_x }]
set top_edge [expr { $die_height - $::north_margin - 4 * $::grid_y }]
set y [expr { floor(($top_edge - $sram_height) / $::grid_y) * $::grid_y }]
foreach { west east } [lsort -dictionary $srams] quarter {1 3} {
  set pair_center [expr { $center_min + $quarter * $center_width / 4 }]
  set west_x [expr { floor(($pair_center - $gap / 2 - $sram_width) / $::grid_x) * $::grid_x }]
  set east_x [expr { ceil(($pair_center + $gap / 2) / $::grid_x) * $::grid_x }]
  place_macro -macro_name $west -location [list $west_x $y] -orientation MY
  place_macro -macro_name $east -location [list $east_x $y] -orientation R0
}
