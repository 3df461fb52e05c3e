# Input registers at their pins
# The core inputs' budgets leave a short wire between pin and register, but
# global placement pulls a register with a wide fanout towards its loads
# (algn_go's stood 30 um from its pin, behind 4 fF of wire), and the slow
# slope at its D pin then costs more setup than the whole window holds. Each
# register that takes such a port through buffers alone is put next to its
# pin before legalization, so that the long wire lies behind it, where a
# whole cycle is left.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr { round($::env(PORT_REGISTER_REACH) * $dbu) }]

proc registers_at_port { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "D" } {
      lappend found $inst
    } elseif { [regexp {^(BUF|HB)} $master] } {
      lappend found {*}[registers_at_port [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set moved 0
set registers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" } {
    continue
  }
  if { ![llength [lmap pattern $::env(PORT_REGISTER_INPUTS) { if { [string match $pattern $name] } { set pattern } else { continue } }]] } {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach inst [registers_at_port [$bterm getNet]] {
    incr registers
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set target_x [expr { min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width) }]
    set target_y [expr { min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height) }]
    if { abs($x - $target_x) + abs($y - $target_y) <= $reach } {
      continue
    }
    $inst setLocation $target_x $target_y
    incr moved
  }
}
puts "Input registers: $moved of $registers moved next to their pins"
