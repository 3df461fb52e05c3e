# Early clock taps for the input registers and synchronizers
# Inputs are timed from the mean clock arrival with a hold bound of 0, and the
# derates spread the clock's early and late edges by about a tenth of the
# insertion. A register that takes a port straight in then needs more delay
# for hold at FF than setup at SS leaves room for. Its clock is moved one
# buffer level up the tree, onto taps of its own, so that it arrives somewhat
# ahead of the mean and needs less delay.
#
# The first stages of the synchronizers go on taps too. While shifting, every
# crossing is timed on scan_clk through both clock muxes, and a Gray pointer
# padded for that hold no longer meets its data bound in functional mode.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set tap_load 12

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_clock_buffer { inst } {
  return [expr { $inst ne "NULL" && [regexp {^BUFx} [[$inst getMaster] getName]] }]
}

# Registers that take a data input through buffers alone
proc registers_behind { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D" } {
      lappend found $inst
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      lappend found {*}[registers_behind [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set skipped [concat [lmap clock [all_clocks] { get_name $clock }] $::env(CLOCK_TAP_SKIP)]
set registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" } {
    continue
  }
  if { [llength [lmap pattern $skipped { if { [string match $pattern $name] } { set pattern } else { continue } }]] } {
    continue
  }
  lappend registers {*}[registers_behind [$bterm getNet]]
}
foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend registers $inst
    }
  }
}
set registers [lsort -unique $registers]

# Group them by the net two buffers above their clock pin
set groups [dict create]
set leaves {}
foreach inst $registers {
  set leaf [net_driver [[$inst findITerm CLK] getNet]]
  if { ![is_clock_buffer $leaf] } {
    continue
  }
  set parent [net_driver [[$leaf findITerm A] getNet]]
  if { ![is_clock_buffer $parent] } {
    continue
  }
  dict lappend groups [[$parent findITerm A] getNet] $inst
  lappend leaves $leaf
}

# Taps of a dozen registers each, placed amid them
set taps 0
dict for { source members } $groups {
  set members [lsort -command { apply { { a b } {
    expr { [lindex [$a getLocation] 1] - [lindex [$b getLocation] 1] }
  } } } $members]
  set count [expr { int(ceil(double([llength $members]) / $tap_load)) }]
  for { set index 0 } { $index < $count } { incr index } {
    set share [lrange $members [expr { $index * [llength $members] / $count }] \
      [expr { ($index + 1) * [llength $members] / $count - 1 }]]
    set net [odb::dbNet_create $block "tapped_clock_$taps"]
    $net setSigType CLOCK
    set tap [odb::dbInst_create $block $tap_master "clock_tap_$taps"]
    [$tap findITerm A] connect $source
    [$tap findITerm Y] connect $net
    set x 0
    set y 0
    foreach inst $share {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $net
      lassign [$inst getLocation] inst_x inst_y
      set x [expr { $x + $inst_x }]
      set y [expr { $y + $inst_y }]
    }
    $tap setLocation [expr { $x / [llength $share] }] [expr { $y / [llength $share] }]
    $tap setPlacementStatus PLACED
    incr taps
  }
}

# Leaf buffers that lost all their registers
set removed 0
foreach leaf [lsort -unique $leaves] {
  set net [[$leaf findITerm Y] getNet]
  if { [llength [$net getITerms]] == 1 } {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr removed
  }
}

global_connect
puts "Clock taps: [llength $registers] registers on $taps taps, $removed emptied leaf buffers removed"
