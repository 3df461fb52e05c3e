# Partition outline, frozen in the strip's sizes
source [file join [file dirname [info script]] .. strip.tcl]

set block [ord::get_db_block]
set partition_cells [expr { [scan_cell_area $block] * $::partition_growth }]
set utilization [expr { $partition_cells / ($::partition_width * $::partition_height) }]
puts [format "partition %.3f x %.3f um, %.1f um2 of cells expected after placement, utilization %.3f (target %.2f)" \
  $::partition_width $::partition_height $partition_cells $utilization $::partition_utilization]

set ::env(DIE_AREA) "0 0 $::partition_width $::partition_height"
set ::env(CORE_AREA) "0 0 $::partition_width $::partition_height"
