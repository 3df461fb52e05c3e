# Scan chains stitched by location after global placement
# Chain c starts at scan_in[c]. Where that port already drives a pin (the
# first partition's chain at the top), the level's own segment goes ahead
# of it, else the chain ends at scan_out[c]. Each segment ends in a lockup
# latch on the clock of its last flop, and a segment that runs from one
# clock domain into another has a lockup latch at that point too.
source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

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
mark_first_stages $flops domain first_stage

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

  set members [domain_runs $chain [lrange $ordered $first $last] domain first_stage]

  # Links from scan_in through the flops, with a latch after each run
  set in_net [port_net $block "scan_in\[$chain\]"]
  set followers {}
  foreach iterm [$in_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend followers $iterm
    }
  }
  set previous [link_runs $block $latch_master $chain $in_net $members]
  incr latches [llength $members]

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

  report_chain $report $chain $members $end domain
}
close $report

# The latches join the supply rules that the grid set up.
global_connect
set first_stages 0
foreach inst $flops {
  incr first_stages $first_stage($inst)
}
puts "Scan stitch: $total flops in $chain_count chains with $latches lockup latches, $first_stages synchronizer first stages kept off chain ends"
