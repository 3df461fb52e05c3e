# Scan chains stitched by location after global placement
# Chain c starts at scan_in[c]. Where that port already drives a pin (the
# first partition's chain at the top), the level's own segment goes ahead
# of it, else the chain ends at scan_out[c]. Each segment ends in a lockup
# latch on the clock of its last flop, and a segment that runs from one
# clock domain into another has a lockup latch at that point too.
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

# The cell that drives a net, past buffers and inverters
proc data_source { net } {
  while { $net ne "NULL" } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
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

# Lockup latch on the clock of the flop before it, placed on that flop
proc add_lockup { block master name flop input } {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set output [new_net $block "${name}_q"]
  [$latch findITerm Q] connect $output
  return $output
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

# Synchronizer first stages
# No lockup latch may follow one, since a first stage must feed its second
# stage and nothing else. They are known by the synchronizers' names, and a
# flop fed from another domain's flop through buffers or inverters counts
# too, in case a name is missed.
foreach inst $flops {
  set first_stage($inst) 0
}
foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
  set matched 0
  foreach inst $flops {
    if { [string match $pattern [$inst getName]] } {
      set first_stage($inst) 1
      incr matched
    }
  }
  if { $matched == 0 } {
    utl::error FLW 933 "No scan flop matches the synchronizer pattern $pattern."
  }
}
foreach inst $flops {
  set source [data_source [[$inst findITerm D] getNet]]
  if { $source ne "" && [info exists domain($source)] && $domain($source) ne $domain($inst) } {
    if { !$first_stage($inst) } {
      utl::warn FLW 934 "[$inst getName] takes data from another domain but matches no synchronizer pattern."
    }
    set first_stage($inst) 1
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
set latches 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]

  # Runs of one domain, each ending on a flop that is no first stage
  set runs {}
  set run {}
  foreach inst [lrange $ordered $first $last] {
    if { [llength $run] && $domain($inst) ne $domain([lindex $run end]) } {
      lappend runs $run
      set run {}
    }
    lappend run $inst
  }
  lappend runs $run
  set members {}
  foreach run $runs {
    if { $first_stage([lindex $run end]) } {
      for { set index [expr { [llength $run] - 2 }] } { $index >= 0 } { incr index -1 } {
        if { !$first_stage([lindex $run $index]) } {
          break
        }
      }
      if { $index < 0 } {
        utl::error FLW 932 "Chain $chain has a run in $domain([lindex $run 0]) of synchronizer first stages alone."
      }
      set tail [lindex $run $index]
      set run [concat [lreplace $run $index $index] [list $tail]]
    }
    lappend members $run
  }

  # Links from scan_in through the flops, with a latch after each run
  set in_net [port_net $block "scan_in\[$chain\]"]
  set followers {}
  foreach iterm [$in_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend followers $iterm
    }
  }
  set previous $in_net
  set run_count [llength $members]
  for { set index 0 } { $index < $run_count } { incr index } {
    set run [lindex $members $index]
    foreach inst $run {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if { [$output getNet] eq "NULL" } {
        $output connect [new_net $block "scan_link_[$inst getId]"]
      }
      set previous [$output getNet]
    }
    set name [expr { $index == $run_count - 1 ? "scan_lockup_$chain" : "scan_lockup_${chain}_$index" }]
    set previous [add_lockup $block $latch_master $name [lindex $run end] $previous]
    incr latches
  }

  # Ahead of the pins that scan_in drove, or out to scan_out
  if { [llength $followers] } {
    foreach iterm $followers {
      $iterm disconnect
      $iterm connect $previous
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
    $bterm connect $previous
    set end "scan_out\[$chain\]"
  }

  set flop_count [llength [concat {*}$members]]
  set domains [lmap run $members { set domain([lindex $run 0]) }]
  puts $report "chain $chain: $flop_count flops, domains $domains, $run_count lockup latches, ends at $end"
  foreach run $members {
    foreach inst $run {
      puts $report "  [$inst getName]"
    }
    puts $report "  lockup latch on $domain([lindex $run end])"
  }
}
close $report

# The latches join the supply rules that the grid set up.
global_connect
set first_stages 0
foreach inst $flops {
  incr first_stages $first_stage($inst)
}
puts "Scan stitch: $total flops in $chain_count chains with $latches lockup latches, $first_stages synchronizer first stages kept off chain ends"
