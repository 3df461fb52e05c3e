# Scan chains stitched by location after global placement
# Chain c starts at scan_in[c]. Where that port already drives a pin (the
# first partition's chain at the top), the level's own segment goes ahead
# of it, else the chain ends at scan_out[c]. Each segment ends in a lockup
# latch on the clock of its last flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

# Clock domain of a flop: the clock net above any gates and buffers
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set driver {}
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return [$net getName]
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

proc new_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 930 "The design has no port $name."
  }
  if { [$bterm getNet] eq "NULL" } {
    $bterm connect [new_net $block $name]
  }
  return [$bterm getNet]
}

# Flops with their domain and place
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set domain($inst) [clock_root [$inst findITerm CLK]]
    lappend flops $inst
  }
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 931 "[llength $flops] scan flops are too few for $chain_count chains."
}

# A flop whose data comes straight from a flop of another domain is a
# synchronizer's first stage. No chain may end on one.
foreach inst $flops {
  set first_stage($inst) 0
  set net [[$inst findITerm D] getNet]
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set source [$iterm getInst]
    if { [$iterm isOutputSignal] && [info exists domain($source)] && $domain($source) ne $domain($inst) } {
      set first_stage($inst) 1
    }
  }
}

# Serpentine order in bands of four rows, domain by domain
set band_height [expr { 4 * 0.27 * $dbu }]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set band [expr { int($y / $band_height) }]
  set along [expr { $band % 2 ? -$x : $x }]
  lappend keyed [list $domain($inst) $band $along $inst]
}
set ordered [lmap entry [lsort -index 0 [lsort -index 1 -integer [lsort -index 2 -real $keyed]]] { lindex $entry 3 }]

# Eight chains of nearly equal length
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set total [llength $ordered]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set members [lrange $ordered $first $last]

  if { $first_stage([lindex $members end]) } {
    for { set index [expr { [llength $members] - 2 }] } { $index >= 0 } { incr index -1 } {
      if { !$first_stage([lindex $members $index]) } {
        break
      }
    }
    if { $index < 0 } {
      utl::error FLW 932 "Chain $chain holds only synchronizer first stages."
    }
    set tail [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $tail]]
  }

  # Links from scan_in through the flops
  set in_net [port_net $block "scan_in\[$chain\]"]
  set followers {}
  foreach iterm [$in_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend followers $iterm
    }
  }
  set previous $in_net
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] eq "NULL" } {
      $output connect [new_net $block "scan_link_[$inst getId]"]
    }
    set previous [$output getNet]
  }

  # Lockup latch, placed on its last flop
  set tail [lindex $members end]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
  lassign [$tail getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set out_net [new_net $block "scan_segment_out_$chain"]
  [$latch findITerm Q] connect $out_net

  # Ahead of the pins that scan_in drove, or out to scan_out
  if { [llength $followers] } {
    foreach iterm $followers {
      $iterm disconnect
      $iterm connect $out_net
    }
    set end "[[[lindex $followers 0] getInst] getName]/[[[lindex $followers 0] getMTerm] getName]"
  } else {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$bterm getNet]
    $bterm disconnect
    if { $old_net ne "NULL" } {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 && [llength [$old_net getBTerms]] == 0 } {
        foreach iterm [$old_net getITerms] {
          set driver [$iterm getInst]
          if { [string match TIE* [[$driver getMaster] getName]] } {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    $bterm connect $out_net
    set end "scan_out\[$chain\]"
  }

  puts $report "chain $chain: [llength $members] flops, domains [lsort -unique [lmap inst $members { set domain($inst) }]], ends at $end"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
}
close $report

# The latches join the supply rules that the grid set up.
global_connect
puts "Scan stitch: $total flops in $chain_count chains"
