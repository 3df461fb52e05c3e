# Metal-only ECO on the routed partition
read_db $::env(RESULTS_DIR)/$::env(BAND_ECO_START)
set block [ord::get_db_block]
set start_time [clock seconds]

# Cells as the base has them
proc cell_state {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
set base_cells [cell_state]

# Edit commands
# Names are taken as written or with the database's escaped brackets.
set touched_nets {}
set edited_cells {}
set edits {}

proc eco_find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 990 "ECO edit names a missing cell $name."
  }
  return $inst
}

proc eco_find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net eq "NULL" } {
    utl::error FLW 991 "ECO edit names a missing net $name."
  }
  if { [$net getSigType] ni {SIGNAL CLOCK RESET SCAN} || [$net isSpecial] } {
    utl::error FLW 992 "ECO edit touches the supply or special net $name."
  }
  return $net
}

proc eco_find_pin { inst_name pin_name } {
  set inst [eco_find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
    utl::error FLW 993 "ECO edit names a missing or supply pin $inst_name/$pin_name."
  }
  dict set ::edited_cells [$inst getName] [[$inst getMaster] getName]
  return $iterm
}

proc eco_touch { net } {
  dict set ::touched_nets [$net getName] 1
}

proc eco_create_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    utl::error FLW 994 "ECO edit creates the net $name, which exists."
  }
  eco_touch [odb::dbNet_create $::block $name]
  lappend ::edits "create $name"
}

proc eco_disconnect { inst_name pin_name } {
  set iterm [eco_find_pin $inst_name $pin_name]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    eco_touch $old
    $iterm disconnect
  }
  lappend ::edits "disconnect $inst_name/$pin_name from [expr { $old eq "NULL" ? "-" : [$old getName] }]"
}

proc eco_connect { inst_name pin_name net_name } {
  set iterm [eco_find_pin $inst_name $pin_name]
  set net [eco_find_net $net_name]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    if { [$old getSigType] ni {SIGNAL CLOCK RESET SCAN} || [$old isSpecial] } {
      utl::error FLW 992 "ECO edit takes $inst_name/$pin_name off the supply or special net [$old getName]."
    }
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  lappend ::edits "connect $inst_name/$pin_name from [expr { $old eq "NULL" ? "-" : [$old getName] }] to [$net getName]"
}

# A net whose pins stay but whose wire may be routed again, where a held
# neighbour blocks the way to a spare pin
proc eco_reroute { net_name } {
  eco_touch [eco_find_net $net_name]
  lappend ::edits "reroute $net_name"
}

source $::env(BAND_ECO_EDITS)
if { [llength $edits] == 0 } {
  utl::error FLW 995 "ECO edit script $::env(BAND_ECO_EDITS) makes no edit."
}

# Cells, sizes and places unchanged
proc check_cells { when } {
  set cells [cell_state]
  set changed {}
  dict for { name state } $::base_cells {
    if { ![dict exists $cells $name] || [dict get $cells $name] ne $state } {
      lappend changed $name
    }
  }
  foreach name [dict keys $cells] {
    if { ![dict exists $::base_cells $name] } {
      lappend changed $name
    }
  }
  if { [llength $changed] } {
    utl::error FLW 996 "[llength $changed] cells were added, removed, resized or moved $when, [lrange $changed 0 9]."
  }
}
check_cells "by the edits"

# One driver on each touched net that has loads, and no open input
set net_faults {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers > 1 || ($loads > 0 && $drivers == 0) } {
    lappend net_faults "$name: $drivers drivers, $loads loads"
  }
}
foreach name [dict keys $edited_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] eq "NULL" } {
      lappend net_faults "$name/[[$iterm getMTerm] getName]: open input"
    }
  }
}
if { [llength $net_faults] } {
  utl::error FLW 997 "ECO edits leave [llength $net_faults] faults: [join $net_faults {; }]."
}

# Untouched wires held
# The detailed router moves neighbouring wires to make way, even fixed ones,
# so every untouched net is held as special wiring for the route and gets
# its own wire back unchanged afterwards. Nets with a non-default rule (the
# clock trunks) stay ordinary, since special wiring carries no rule and new
# wires would come within their wider spacing.
set touched [lsort [dict keys $touched_nets]]
set held {}
set held_shapes 0
set free_rule_nets {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [$net isSpecial] || [dict exists $touched_nets [$net getName]] } {
    continue
  }
  if { [$net getNonDefaultRule] ne "NULL" } {
    lappend free_rule_nets [$net getName]
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $special]
}

# Touched nets routed again
global_route -start_incremental
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/band_eco_drc.rpt -verbose 1

foreach entry $held {
  lassign $entry net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}
set route_seconds [expr { [clock seconds] - $start_time }]

# Checks of the routed database
# The router's own report must be empty, and a fresh rule check must store
# no marker.
check_cells "by routing"
set route_report_size [file size $::env(REPORTS_DIR)/band_eco_drc.rpt]
drt::check_drc -output_file $::env(REPORTS_DIR)/band_eco_check_drc.rpt
set markers [$block findMarkerCategory DRC]
if { $markers eq "NULL" } {
  utl::error FLW 998 "The rule check stored no markers."
}
set drc_count [$markers getMarkerCount]
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/band_eco_antennas.rpt]
set routed [design_is_routed]
source $::env(WIRING_CHECK_TCL)

set report [open $::env(REPORTS_DIR)/band_eco.txt w]
puts $report "edit script: $::env(BAND_ECO_EDITS)"
puts $report "edits: [llength $edits]"
foreach edit $edits {
  puts $report "  $edit"
}
puts $report "cells reconnected: [dict size $edited_cells]"
dict for { name master } $edited_cells {
  puts $report "  $name $master[expr { [string match spare_* $name] ? { spare} : {} }]"
}
puts $report "nets touched: [llength $touched]"
foreach name $touched {
  puts $report "  $name"
}
puts $report "nets held: [llength $held] ($held_shapes shapes)"
puts $report "nets left free for their non-default rule: [llength $free_rule_nets] ([join $free_rule_nets { }])"
puts $report "edit and route time: $route_seconds s"
puts $report "router's violation report: $route_report_size bytes"
puts $report "rule violations: $drc_count"
puts $report "antenna violations: $antenna_count"
puts $report "all nets routed: [expr { $routed ? {yes} : {no} }]"
puts $report "wiring faults: $::wiring_faults"
close $report

set output [open $::env(RESULTS_DIR)/band_eco_nets.txt w]
puts $output [join $touched "\n"]
close $output
set output [open $::env(RESULTS_DIR)/band_eco_edits.txt w]
puts $output [join $edits "\n"]
close $output

if { $route_report_size || $drc_count || $antenna_count || !$routed || $::wiring_faults } {
  utl::error FLW 999 "The routed ECO has $route_report_size bytes of router violations, $drc_count rule violations,\
    $antenna_count antenna violations, [expr { $routed ? {no} : {some} }] unrouted nets\
    and $::wiring_faults wiring faults."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
