# Strip outline from the partition's abstract and the top's own area
source [file join [file dirname [info script]] .. strip.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set partition [$db findMaster $::env(PARTITION_MASTER)]
set sram [$db findMaster $::env(SRAM_MASTER)]
set partition_width [expr { double([$partition getWidth]) / $dbu }]
set partition_height [expr { double([$partition getHeight]) / $dbu }]

# The center region holds the top's cells and SRAMs at 52%.
set sram_count 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $sram } {
    incr sram_count
  }
}
set sram_area [expr { $sram_count * double([$sram getWidth]) * [$sram getHeight] / ($dbu * $dbu) }]
set top_cells [expr { [scan_cell_area $block] * $::top_growth }]
set center_area [expr { ($top_cells + $sram_area) / $::top_utilization }]
set center_width [snap_up [expr { $center_area / $partition_height }] $::grid_x]

set die_width [expr { 2 * $::end_margin + 8 * ($partition_width + $::channel) + $center_width }]
set die_height [expr { $::south_margin + $partition_height + $::north_margin }]

puts [format "top cells %.1f um2 after placement and %d SRAMs of %.1f um2 at %.2f need %.1f um2" \
  $top_cells $sram_count [expr { $sram_area / max($sram_count, 1) }] $::top_utilization $center_area]
puts [format "center region %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $center_width $partition_height $die_width $die_height [expr { $die_width / $die_height }]]

set ::env(DIE_AREA) "0 0 $die_width $die_height"
# The north margin is left to wires, so the rows end under it.
set ::env(CORE_AREA) "0 0 $die_width [expr { $die_height - $::north_margin }]"
