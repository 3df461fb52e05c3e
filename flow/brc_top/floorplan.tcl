# Strip outline from the frozen sizes and the partition's abstract
source [file join [file dirname [info script]] .. strip.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set partition [$db findMaster $::env(PARTITION_MASTER)]
set sram [$db findMaster $::env(SRAM_MASTER)]
set partition_width [expr { double([$partition getWidth]) / $dbu }]
set partition_height [expr { double([$partition getHeight]) / $dbu }]

# The partition abstract must have the frozen size, or the strip's
# channels and pins no longer line up.
if { abs($partition_width - $::partition_width) > 1e-3 || abs($partition_height - $::partition_height) > 1e-3 } {
  utl::error FLW 951 [format "The partition abstract is %.3f x %.3f um, not the frozen %.3f x %.3f um." \
    $partition_width $partition_height $::partition_width $::partition_height]
}

# Center region: the top's cells and SRAMs, reported against the 52% target
set sram_count 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $sram } {
    incr sram_count
  }
}
set sram_area [expr { $sram_count * double([$sram getWidth]) * [$sram getHeight] / ($dbu * $dbu) }]
set top_cells [expr { [scan_cell_area $block] * $::top_growth }]
set utilization [expr { ($top_cells + $sram_area) / ($::center_width * $partition_height) }]

set die_width [expr { 2 * $::end_margin + 8 * ($partition_width + $::channel) + $::center_width }]
set die_height [expr { $::south_margin + $partition_height + $::north_margin }]

puts [format "top cells %.1f um2 expected after placement and %d SRAMs of %.1f um2, utilization %.3f (target %.2f)" \
  $top_cells $sram_count [expr { $sram_area / max($sram_count, 1) }] $utilization $::top_utilization]
puts [format "center region %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $::center_width $partition_height $die_width $die_height [expr { $die_width / $die_height }]]

set ::env(DIE_AREA) "0 0 $die_width $die_height"
# The north margin is left to wires, so the rows end under it.
set ::env(CORE_AREA) "0 0 $die_width [expr { $die_height - $::north_margin }]"
