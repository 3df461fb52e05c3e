# Scan chains stitched again by clock leaf, once the clock tree stands
source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# Chain ends
# A chain starts on the net that brings scan_in to its first flop and ends
# on the net that its last lockup latch drives, which at the top leads on
# into the first partition.
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [port_net $block "scan_in\[$chain\]"]
  while { 1 } {
    set next NULL
    set found 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
        set found 1
      } elseif { [regexp {^(BUF|HB)} $master] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { $found } {
      break
    }
    if { $next eq "NULL" } {
      utl::error FLW 940 "scan_in\[$chain\] reaches no scan flop."
    }
    set net $next
  }
  set head($chain) $net
  set latch [$block findInst scan_lockup_$chain]
  if { $latch eq "NULL" } {
    utl::error FLW 941 "Chain $chain has no lockup latch scan_lockup_$chain."
  }
  set tail($chain) [[$latch findITerm Q] getNet]
}

# Flops with their domain
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set domain($inst) [clock_root [$inst findITerm CLK]]
    lappend flops $inst
  }
}
mark_first_stages $flops domain first_stage

# Leaf arrivals at the fast corner while shifting
# A leaf is the net on a flop's clock pin. Shift mode is held by case
# analysis as in its constraints, with the functional clocks stopped. The
# earliest arrival over the corners is the fast corner's, where hold is
# judged, and a leaf takes the mean over its flops.
set mode_ports [get_ports {scan_mode scan_en}]
set stopped_ports {}
foreach clock [all_clocks] {
  if { [get_name $clock] ne "scan_clk" } {
    lappend stopped_ports {*}[get_ports -quiet [get_name $clock]]
  }
}
set_case_analysis 1 $mode_ports
set_case_analysis 0 $stopped_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set leaf_flops [dict create]
foreach inst $flops {
  set clock_pin [$inst findITerm CLK]
  set arrival [expr { [sta::Pin_arrival [sta::db_to_sta_pin $clock_pin] rise min] * 1e12 }]
  if { abs($arrival) > 1e6 } {
    utl::error FLW 942 "No scan_clk arrives at [$inst getName]."
  }
  set leaf_of($inst) [[$clock_pin getNet] getName]
  set flop_arrival($inst) $arrival
  dict lappend leaf_flops $leaf_of($inst) $inst
}
dict for { leaf members } $leaf_flops {
  set sum 0.0
  foreach inst $members {
    set sum [expr { $sum + $flop_arrival($inst) }]
  }
  set leaf_arrival($leaf) [expr { $sum / [llength $members] }]
}
unset_case_analysis $mode_ports
unset_case_analysis $stopped_ports

# Leaves in place order
# Each group of leaves is halved across its longer side, and the halves
# follow each other, so that the leaves that one chain takes lie together.
proc place_order { places } {
  if { [llength $places] < 2 } {
    return [lmap place $places { lindex $place 0 }]
  }
  set xs [lsort -real [lmap place $places { lindex $place 1 }]]
  set ys [lsort -real [lmap place $places { lindex $place 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -real -index $axis $places]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [place_order [lrange $sorted 0 [expr { $half - 1 }]]] [place_order [lrange $sorted $half end]]]
}

set ordered {}
foreach name [lsort -unique [lmap inst $flops { set domain($inst) }]] {
  set places {}
  dict for { leaf members } $leaf_flops {
    if { $domain([lindex $members 0]) ne $name } {
      continue
    }
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr { $x + $inst_x }]
      set y [expr { $y + $inst_y }]
    }
    lappend places [list $leaf [expr { $x / [llength $members] }] [expr { $y / [llength $members] }]]
  }
  foreach leaf [place_order $places] {
    lappend ordered {*}[dict get $leaf_flops $leaf]
  }
}

# A leaf's flops in a path of nearest neighbours from a point
proc nearest_path { flops x y } {
  set path {}
  while { [llength $flops] } {
    set best 0
    set best_distance Inf
    for { set index 0 } { $index < [llength $flops] } { incr index } {
      lassign [[lindex $flops $index] getLocation] flop_x flop_y
      set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend path $inst
    lassign [$inst getLocation] x y
  }
  return $path
}

# Old links and latches
# Every SI pin and lockup latch comes off now. Nets and buffers that end
# up with no load are removed once the new chains stand.
set loose_nets {}
foreach inst $flops {
  set scan_input [$inst findITerm SI]
  if { [$scan_input getNet] ne "NULL" } {
    lappend loose_nets [[$scan_input getNet] getName]
    $scan_input disconnect
  }
}
set old_latches 0
foreach inst [$block getInsts] {
  if { [string match scan_lockup_* [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
        lappend loose_nets [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr old_latches
  }
}

# Eight chains of nearly equal length
# Each takes its share of the leaves in place order, domain by domain. A
# leaf on the border between two chains is split between them.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set total [llength $ordered]
set latches 0
set leaf_links 0
set rising_links 0
set worst_rise 0.0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set share [lrange $ordered $first $last]

  # Leaves from the latest clock arrival to the earliest
  # Every link from one leaf into the next then launches no earlier than it
  # captures, and hold gains the difference in arrival. The other order,
  # earliest leaf first, would take that difference off every such link.
  # Each leaf is a path that starts next to the previous flop.
  set x 0
  set y 0
  foreach iterm [$head($chain) getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  foreach bterm [$head($chain) getBTerms] {
    set x [[$bterm getBBox] xMin]
    set y [[$bterm getBBox] yMin]
  }
  set chain_flops {}
  foreach name [lsort -unique [lmap inst $share { set domain($inst) }]] {
    set share_leaves [dict create]
    foreach inst $share {
      if { $domain($inst) eq $name } {
        dict lappend share_leaves $leaf_of($inst) $inst
      }
    }
    set by_arrival [lsort -real -decreasing -index 1 [lmap leaf [dict keys $share_leaves] { list $leaf $leaf_arrival($leaf) }]]
    foreach entry $by_arrival {
      set path [nearest_path [dict get $share_leaves [lindex $entry 0]] $x $y]
      lappend chain_flops {*}$path
      lassign [[lindex $path end] getLocation] x y
    }
  }
  set runs [domain_runs $chain $chain_flops domain first_stage]

  # Links between leaves, and those that rise in arrival
  foreach run $runs {
    for { set index 1 } { $index < [llength $run] } { incr index } {
      set launch [lindex $run [expr { $index - 1 }]]
      set capture [lindex $run $index]
      if { $leaf_of($launch) ne $leaf_of($capture) } {
        incr leaf_links
        set rise [expr { $leaf_arrival($leaf_of($capture)) - $leaf_arrival($leaf_of($launch)) }]
        if { $rise > 0 } {
          incr rising_links
          set worst_rise [expr { max($worst_rise, $rise) }]
        }
      }
    }
  }

  link_runs $block $latch_master $chain $head($chain) $runs $tail($chain)
  incr latches [llength $runs]
  set end [lindex [lmap bterm [$tail($chain) getBTerms] { $bterm getName }] 0]
  if { $end eq "" } {
    foreach iterm [$tail($chain) getITerms] {
      if { [$iterm isInputSignal] } {
        set end "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  report_chain $report $chain $runs $end domain
}
close $report

# Lockup latches on a leaf
# A latch goes on the net above its flop's leaf when that leaf is full, or
# on a full clock gate, which the route fixes later move to the gate's
# input. Either way it is clocked 40 ps ahead of its flops and becomes the
# earliest sink of its clock. It moves to the nearest leaf of its domain
# that has room instead, so that it sits at the depth of the flops.
proc net_loads_and_driver { net } {
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    } elseif { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  return [list $loads $driver]
}

set domain_leaves [dict create]
foreach inst $flops {
  set leaf [[$inst findITerm CLK] getNet]
  lassign [net_loads_and_driver $leaf] loads driver
  if { $driver eq "NULL" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]] \
    || [string match tapped_clock_* [$leaf getName]] } {
    continue
  }
  dict set domain_leaves $domain($inst) $leaf $driver
}

set moved_latches 0
foreach latch [$block getInsts] {
  if { ![string match scan_lockup_* [$latch getName]] } {
    continue
  }
  set clock_pin [$latch findITerm CLK]
  set clock_net [$clock_pin getNet]
  lassign [net_loads_and_driver $clock_net] loads driver
  set above_leaf 0
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]] } {
      set above_leaf 1
    }
  }
  set full_gate [expr { $loads > $::leaf_fanout_limit && $driver ne "NULL" \
    && [string match ICG* [[$driver getMaster] getName]] }]
  set root [clock_root $clock_pin]
  if { !($above_leaf || $full_gate) || ![dict exists $domain_leaves $root] } {
    continue
  }
  lassign [$latch getLocation] latch_x latch_y
  set best NULL
  set best_distance Inf
  dict for { leaf buffer } [dict get $domain_leaves $root] {
    if { [lindex [net_loads_and_driver $leaf] 0] >= $::leaf_fanout_limit } {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr { abs($x - $latch_x) + abs($y - $latch_y) }]
    if { $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best ne "NULL" } {
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved_latches
    puts "Lockup latch [$latch getName] moved from [$clock_net getName] to [$best getName]"
  }
}
puts "Scan reorder: $moved_latches lockup latches moved onto a leaf"

# Nets and buffers that the old links leave without a load
set removed 0
foreach name [lsort -unique $loose_nets] {
  set net [$block findNet $name]
  while { $net ne "NULL" } {
    set loads [llength [$net getBTerms]]
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $loads } {
      break
    }
    odb::dbNet_destroy $net
    set net NULL
    if { $driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      set net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      incr removed
    }
  }
}

# The new latches get their rows and supply.
detailed_placement
global_connect
puts [format "Scan reorder: %d flops in %d chains over %d leaves, %d lockup latches for %d, %d buffers removed" \
  $total $chain_count [dict size $leaf_flops] $latches $old_latches $removed]
puts [format "Scan reorder: %d links between leaves, %d of them rising, by at most %.1f ps" $leaf_links $rising_links $worst_rise]
