# Procs shared by the scan stitching after placement and after the clock tree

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
# Once the tree is built, a leaf may already drive as many sinks as the
# constraints' fanout limit allows (24). The latch then takes its clock from
# the net above that leaf's buffer, one buffer earlier, which a lockup
# latch's half cycle of margin easily absorbs.
set ::leaf_fanout_limit 24

proc add_lockup { block master name flop input { output "" } } {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $input
  set clock_net [[$flop findITerm CLK] getNet]
  set loads 0
  set driver ""
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    } elseif { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $loads >= $::leaf_fanout_limit && $driver ne "" \
    && [regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]] } {
    set clock_net [[$driver findITerm A] getNet]
  }
  [$latch findITerm CLK] connect $clock_net
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  if { $output eq "" } {
    set output [new_net $block "${name}_q"]
  }
  [$latch findITerm Q] connect $output
  return $output
}

# Synchronizer first stages among the flops, into the array first_stage
# No lockup latch may follow one, since a first stage must feed its second
# stage and nothing else. They are known by the synchronizers' names, and a
# flop fed from another domain's flop through buffers or inverters counts
# too, in case a name is missed.
proc mark_first_stages { flops domain_array first_stage_array } {
  upvar $domain_array domain
  upvar $first_stage_array first_stage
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
}

# A chain's flops in runs of one domain, each ending on a flop that is no
# first stage
proc domain_runs { chain flops domain_array first_stage_array } {
  upvar $domain_array domain
  upvar $first_stage_array first_stage
  set runs {}
  set run {}
  foreach inst $flops {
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
  return $members
}

# Links from a chain's input net through its runs, with a lockup latch after
# each run. The last latch drives the given output net, or a new one. Returns
# that net.
proc link_runs { block master chain input runs { output "" } } {
  set previous $input
  set run_count [llength $runs]
  for { set index 0 } { $index < $run_count } { incr index } {
    set run [lindex $runs $index]
    foreach inst $run {
      [$inst findITerm SI] connect $previous
      set flop_output [$inst findITerm QN]
      if { [$flop_output getNet] eq "NULL" } {
        $flop_output connect [new_net $block "scan_link_[$inst getId]"]
      }
      set previous [$flop_output getNet]
    }
    if { $index == $run_count - 1 } {
      set previous [add_lockup $block $master "scan_lockup_$chain" [lindex $run end] $previous $output]
    } else {
      set previous [add_lockup $block $master "scan_lockup_${chain}_$index" [lindex $run end] $previous]
    }
  }
  return $previous
}

# One chain in the chain report, which the scan shift check reads
proc report_chain { report chain runs end domain_array } {
  upvar $domain_array domain
  set flop_count [llength [concat {*}$runs]]
  set domains [lmap run $runs { set domain([lindex $run 0]) }]
  puts $report "chain $chain: $flop_count flops, domains $domains, [llength $runs] lockup latches, ends at $end"
  foreach run $runs {
    foreach inst $run {
      puts $report "  [$inst getName]"
    }
    puts $report "  lockup latch on $domain([lindex $run end])"
  }
}
