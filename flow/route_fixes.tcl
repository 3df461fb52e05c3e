# Last fixes on the routed partition
# The setup repair after the tree may take out a port's buffer that it
# finds of no use to timing, and sign-off wants a buffer at every port that
# switches. A lockup latch that the chain reorder hung on a clock gate
# whose 24 registers already fill the fanout limit takes the gate's input
# clock instead, which arrives one gate earlier and which the latch's half
# cycle absorbs, as on a full leaf buffer. Both touch only scan and reset
# paths, whose slack is large.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPAIR_ODB)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental

# Port buffers
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set logic 1
    }
  }
  if { !$logic } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]
  set y [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered -location [list $x $y]
  incr buffered
  puts "Port buffer on [$bterm getName]"
}

# Lockup latches on full clock gates
set moved 0
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set loads 0
  set driver ""
  foreach iterm [$clock getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    } elseif { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $loads > $::env(LEAF_FANOUT_LIMIT) && $driver ne "" && [string match ICG* [[$driver getMaster] getName]] } {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[$driver findITerm CLK] getNet]
    incr moved
    puts "Lockup latch [$inst getName] moved from [$driver getName] to its input clock"
  }
}
puts "Route fixes: $buffered port buffers, $moved lockup latches moved"

detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/route_fixes_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/$::env(REPAIR_ODB)
