# Clock ports and clock gates ahead of the tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Buffers on the clock ports
# The flow buffers the data ports only, and every port that switches needs a
# buffer ahead of its logic, clock ports too. Each clock port gets one beside
# its pin, ahead of the clock muxes.
set inset [expr { 1.5 * $dbu }]
foreach clock [all_clocks] {
  set bterm [$block findBTerm [get_name $clock]]
  if { $bterm eq "NULL" } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { min(max($x, [$die xMin] + $inset), [$die xMax] - $inset) }]
  set y [expr { min(max($y, [$die yMin] + $inset), [$die yMax] - $inset) }]
  set name [$bterm getName]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(CLOCK_PORT_BUFFER) \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# Clock gate size
# Synthesis instantiates the smallest gate, and the flow bars all clock gates
# from repair, so the tree would follow each gate with a buffer. The gated
# branches are the deepest ones, and every other branch is balanced to them,
# so each gate is sized up here to drive its registers or buffers itself.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set sized 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
    incr sized
  }
}
puts "Clock gates: $sized sized to $::env(CLOCK_GATE_CELL)"
