# Partition outline from its synthesized area, at the strip's height
source [file join [file dirname [info script]] .. strip.tcl]

set block [ord::get_db_block]
set partition_cells [expr { [scan_cell_area $block] * $::partition_growth }]
set partition_area [expr { $partition_cells / $::partition_utilization }]

# The height comes from both levels' synthesis, the width from the area.
# It is 0.216 um more than a multiple of 0.432, which keeps a mirrored
# copy's M5 pins on the top's tracks.
set handle [open $::env(STRIP_HEIGHT_FILE)]
set height [string trim [read $handle]]
close $handle
set width [snap_up [expr { $partition_area / $height }] $::grid_x [expr { $::grid_x / 2 }]]

puts [format "partition cells %.1f um2 after placement at %.2f need %.1f um2" \
  $partition_cells $::partition_utilization $partition_area]
puts [format "partition %.3f x %.3f um, utilization %.3f" \
  $width $height [expr { $partition_cells / ($width * $height) }]]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"
