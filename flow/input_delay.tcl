# Delay of the core inputs, one corner a session
# The input budgets count from the register whose clock lies nearest the
# mean arrival. Sign-off times each corner in a session of its own, where
# that register sits on the corner's own mean, while the repair sessions,
# which hold both corners, take one register for both and misread these
# inputs by several picoseconds. So the fast corner's session steps the
# input buffer of each register that is short of hold up a ladder of slower
# delay cells, and the slow corner's session steps back wherever setup is
# left short. A step adds 2 to 3 ps at the fast corner and about 2.5 times
# that at the slow one. The registers keep the LVT flop: the RVT one needs
# about 5 ps less hold at the fast corner but 20 ps more setup at the slow
# one, a worse trade than the ladder's.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPAIR_ODB)
source $::env(LAYER_PARASITICS_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/input_delay.spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set check $::env(INPUT_DELAY_CHECK)
set ladder $::env(INPUT_DELAY_CELLS)
set swaps_file $::env(RESULTS_DIR)/input_delay_buffers.txt

# The buffer that drives a register's data input, where it drives nothing
# but registers' data inputs (core_rst_n's buffer feeds five of them)
proc input_buffer { inst } {
  set net [[$inst findITerm D] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { ![string match SDFH* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "D" } {
      return NULL
    }
  }
  if { $driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
    return NULL
  }
  return $driver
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

proc data_slack { inst delay } {
  set paths [find_timing_paths -to [get_pins [$inst getName]/D] -path_delay $delay]
  if { [llength $paths] == 0 } {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

set registers {}
foreach pattern $::env(INPUT_DELAY_PORTS) {
  foreach port [get_ports -quiet $pattern] {
    set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    lappend registers {*}[registers_behind $net]
  }
}
set registers [lsort -unique $registers]
if { [llength $registers] == 0 } {
  utl::error FLW 980 "No register behind the ports $::env(INPUT_DELAY_PORTS)."
}

# A changed buffer keeps its origin, and its two nets are routed again.
global_route -start_incremental
set changed 0
set buffers [dict create]
if { $check eq "setup" && [file exists $swaps_file] } {
  set handle [open $swaps_file]
  foreach { name master } [read $handle] {
    dict set buffers $name $master
  }
  close $handle
}
foreach inst $registers {
  set buffer [input_buffer $inst]
  if { $check eq "hold" } {
    set slack [data_slack $inst min]
    if { $slack >= $::env(INPUT_DELAY_HOLD_MARGIN) } {
      continue
    }
    if { $buffer eq "NULL" } {
      continue
    }
    # A buffer off the ladder goes straight to its last cell, the slowest.
    set step [lsearch -exact $ladder [[$buffer getMaster] getName]]
    if { $step < 0 } {
      set step [expr { [llength $ladder] - 2 }]
    }
    while { $slack < $::env(INPUT_DELAY_HOLD_MARGIN) && $step < [llength $ladder] - 1 } {
      if { ![dict exists $buffers [$buffer getName]] } {
        dict set buffers [$buffer getName] [[$buffer getMaster] getName]
      }
      incr step
      $buffer swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
      incr changed
      puts [format "Input buffer %s: hold %.1f ps, now %s" [$buffer getName] $slack [lindex $ladder $step]]
      set slack [data_slack $inst min]
    }
  } else {
    set slack [data_slack $inst max]
    if { $buffer ne "NULL" && [dict exists $buffers [$buffer getName]] } {
      set step [lsearch -exact $ladder [[$buffer getMaster] getName]]
      while { $slack < $::env(INPUT_DELAY_SETUP_MARGIN) && $step >= 0 } {
        incr step -1
        set back [expr { $step >= 0 ? [lindex $ladder $step] : [dict get $buffers [$buffer getName]] }]
        $buffer swapMaster [[ord::get_db] findMaster $back]
        incr changed
        puts [format "Input buffer %s: setup %.1f ps, back to %s" [$buffer getName] $slack $back]
        set slack [data_slack $inst max]
        if { $back eq [dict get $buffers [$buffer getName]] } {
          dict unset buffers [$buffer getName]
          break
        }
      }
    }
  }
}
puts "Input registers: [llength $registers] read, $changed changes at the $check check"
set handle [open $swaps_file w]
puts $handle $buffers
close $handle

# The longer delay cells are wider than the ones they replace.
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/input_delay_${check}_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/$::env(REPAIR_ODB)
