# Functional ECO on the routed top: the patch's cells are added, the old
# cones that they replace are swept, and only the new cells are placed and
# routed. Every start cell is locked while the detailed placer runs.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(LAYER_PARASITICS_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_patch.txt w]

# Start cells
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# Patch procedures, called by the generated patch
set new_cells {}
set touched_nets {}
set swept_nets {}

proc eco_new_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::touched_nets $name 1
  return $net
}

# The database keeps the brackets of a register's name escaped
proc eco_find { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_register { name cell siblings } {
  # The scan twin of the synthesized flop, as the flow's scan swap makes it
  if { ![regexp {^DFFHQNx([0-9])(_ASAP7_75t_[A-Z]+)$} $cell -> drive suffix] } {
    utl::error FLW 960 "ECO register $name has an unexpected cell $cell."
  }
  set inst [odb::dbInst_create $::block [$::db findMaster SDFHx$drive$suffix] [string map {[ \\[ ] \\]} $name]]
  lappend ::new_cells $inst
  set ::siblings($name) $siblings
}

proc eco_gate { name cell } {
  set master [$::db findMaster $cell]
  if { $master eq "NULL" } {
    utl::error FLW 961 "ECO gate $name has an unknown cell $cell."
  }
  lappend ::new_cells [odb::dbInst_create $::block $master $name]
}

# The net that a reference of the patch names
proc eco_net { kind args } {
  switch $kind {
    net {
      return [eco_new_net [lindex $args 0]]
    }
    pin {
      lassign $args name pin
      set inst [eco_find $name]
      if { $inst eq "NULL" } {
        utl::error FLW 962 "ECO reference to a missing cell $name."
      }
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] eq "NULL" } {
        regsub -all {[^A-Za-z0-9_]} "eco_${name}_$pin" _ net_name
        $iterm connect [eco_new_net $net_name]
      }
      return [$iterm getNet]
    }
    port {
      # Past the port's input buffer, as the rest of the logic
      set net [[$::block findBTerm [lindex $args 0]] getNet]
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
          return [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      return $net
    }
    const {
      set value [lindex $args 0]
      set cell [expr { $value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L" }]
      set pin [expr { $value ? "H" : "L" }]
      set inst [odb::dbInst_create $::block [$::db findMaster $cell] "eco_tie_[llength $::new_cells]"]
      lappend ::new_cells $inst
      set net [eco_new_net "eco_tie_net_[llength $::new_cells]"]
      [$inst findITerm $pin] connect $net
      return $net
    }
  }
}

proc eco_connect { name pin args } {
  set net [eco_net {*}$args]
  [[eco_find $name] findITerm $pin] connect $net
  dict set ::touched_nets [$net getName] 1
}

proc eco_rewire { name pin args } {
  set iterm [[eco_find $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend ::swept_nets [$old getName]
  eco_connect $name $pin {*}$args
}

source $::env(ECO_PATCH_TCL)
puts $report "cells added by the patch: [llength $new_cells]"

# Dead logic
# A cell of the old cones whose outputs drive nothing now goes, and so on
# down its inputs, as long as it is plain logic.
set removed {}
while { [llength $swept_nets] } {
  set net [$block findNet [lindex $swept_nets end]]
  set swept_nets [lrange $swept_nets 0 end-1]
  if { $net eq "NULL" || [$net getBTerms] ne "" } {
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads || $driver eq "" } {
    continue
  }
  set master [$driver getMaster]
  if { [$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]] } {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
      foreach other [[$iterm getNet] getITerms] {
        if { [$other isInputSignal] } {
          set busy 1
        }
      }
    }
  }
  if { $busy } {
    continue
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend swept_nets [[$iterm getNet] getName]
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
  lappend removed [$driver getName]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      dict unset touched_nets [$output getName]
      odb::dbNet_destroy $output
    }
  }
}
puts $report "cells removed as dead: [llength $removed]"
foreach name [lsort $removed] {
  puts $report "  removed $name"
}

# Placement of the new cells
# Each starts at the mean of the placed cells that it shares a net with,
# twice over so that chains of new cells follow, and the detailed placer
# then finds each a legal site with every start cell locked.
remove_fillers
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}
for { set pass 0 } { $pass < 3 } { incr pass } {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer ne $inst && ![[$peer getMaster] isBlock] && [$peer isPlaced] } {
          lassign [$peer getLocation] x y
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
          incr count
        }
      }
    }
    if { $count } {
      $inst setLocation [expr { int($sum_x / $count) }] [expr { int($sum_y / $count) }]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if { ![$inst isPlaced] } {
    utl::error FLW 963 "ECO cell [$inst getName] has no placed neighbour."
  }
}

# Clock and scan of the new registers
# Each takes the clock leaf, scan enable and chain place of the nearest
# released register of its clock whose leaf has room under the constraints'
# fanout limit, and stands in the chain just ahead of it.
set leaf_fanout_limit 24
proc net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}
set chain_inserts {}
foreach name [array names siblings] {
  set inst [eco_find $name]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance 1e12
  foreach sibling $siblings($name) {
    set other [eco_find $sibling]
    if { $other eq "NULL" || [net_loads [[$other findITerm CLK] getNet]] >= $leaf_fanout_limit } {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 964 "ECO register $name has no released register of its clock."
  }
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] 1
  }
  set scan_in [[$best findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_in
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set touched_nets [$scan_in getName] 1
  lappend chain_inserts [list [$inst getName] [$best getName]]
  puts $report "register $name: clock [[[$inst findITerm CLK] getNet] getName], scan ahead of [$best getName]"
}
global_connect

# Legal sites for the new cells alone
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus [dict get $start_cells [$inst getName]]
  }
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

# Chain report with the new registers
set input [open $::env(ECO_CHAINS_IN)]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input
foreach insert $chain_inserts {
  lassign $insert name ahead
  set index [lsearch -exact $lines "  $ahead"]
  if { $index < 0 } {
    utl::error FLW 965 "Register $ahead is in no scan chain of the report."
  }
  set lines [linsert $lines $index "  $name"]

  # One flop more in the count of the chain's header
  for { set header $index } { ![string match "chain *" [lindex $lines $header]] } { incr header -1 } {}
  regexp {^(chain [0-9]+: )([0-9]+)( flops.*)$} [lindex $lines $header] -> head count rest
  lset lines $header "$head[expr { $count + 1 }]$rest"
}
set output [open $::env(ECO_CHAINS_OUT) w]
puts $output [join $lines "\n"]
close $output

# Touched nets routed again
# The router keeps every other wire. Nets whose pins changed lose their
# wires first, so that the detailed router takes them up whole.
set touched {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && ![$net isSpecial] } {
    lappend touched $net
  }
}
puts $report "nets rerouted: [llength $touched]"
foreach net $touched {
  puts $report "  net [$net getName]"
}
close $report

global_route -start_incremental
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set output [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach net $touched {
  puts $output [$net getName]
}
close $output
set output [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach inst $new_cells {
  puts $output [$inst getName]
}
close $output
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/eco_patch.odb
