# Repair in one sign-off mode
# The flow's constraints leave scan_mode and scan_en free, so that the scan
# chains get their hold repair. The sign-off modes hold both, time the data
# ports against scan_clk while shifting and take the clock muxes' arcs under
# those values, none of which the flow's repair sees. Each mode is read in a
# session of its own here, on the placed tree or, once routed, on the
# extracted wires, since hold at the input registers is met by a few
# picoseconds, less than the estimates are worth.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPAIR_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
# The platform bars the weak cells, the delay cells among them. Hold repair
# may use the delay cells, which give a padded input its delay in one cell
# where buffers take three or four.
if { [env_var_exists_and_non_empty REPAIR_HOLD_CELLS] } {
  unset_dont_use [get_lib_cells $::env(REPAIR_HOLD_CELLS)]
}
set routed [env_var_equals REPAIR_ROUTED 1]

# Extraction, read for each corner
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/repair_$::env(MODE).spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

# Wider hold margin into the partitions
# Flat timing reads the paths into a partition's inputs a few picoseconds
# worse than the partition's timing view does. For this session only, the
# hold uncertainty at the partitions' clock pins is raised, so that these
# paths alone are repaired to a wider margin.
if { [env_var_exists_and_non_empty REPAIR_PARTITION_HOLD_UNCERTAINTY] } {
  set_clock_uncertainty -hold $::env(REPAIR_PARTITION_HOLD_UNCERTAINTY) \
    [get_pins $::env(REPAIR_PARTITION_CLOCK_PINS)]
}

# Wider hold margin behind the inputs
# The inputs are timed from the mean scan_clk arrival of the registers at
# hand. Flat timing takes that mean over the partitions' registers too, and
# it can fall several picoseconds earlier than the top's own mean (10 ps at
# FF in release 1.3), which takes the same from hold at the registers behind
# the inputs. For this session only, their hold uncertainty is raised.
if { [env_var_exists_and_non_empty REPAIR_INPUT_HOLD_UNCERTAINTY] } {
  set block [ord::get_db_block]
  set input_clock_pins {}
  set nets [lmap port [get_ports $::env(REPAIR_INPUT_PORTS)] { $block findNet [get_full_name [get_nets -of_objects $port]] }]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set clock [$inst findITerm CLK]
        if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
          lappend next [[$inst findITerm Y] getNet]
        } elseif { $clock ne "NULL" } {
          lappend input_clock_pins [get_pins [$inst getName]/CLK]
        }
      }
    }
    set nets $next
  }
  puts "hold uncertainty $::env(REPAIR_INPUT_HOLD_UNCERTAINTY) ps at [llength $input_clock_pins] registers behind the inputs"
  set_clock_uncertainty -hold $::env(REPAIR_INPUT_HOLD_UNCERTAINTY) $input_clock_pins
}
if { !$routed } {
  estimate_parasitics -placement
}

# Paths that this mode leaves alone
# While shifting, the core inputs are timed against scan_clk with a budget of
# 4 ns, which says nothing of their functional setup. Their buffers and nets
# are kept here, and the functional repair sees both sides of them.
set kept_nets {}
set kept_cells {}
foreach pattern [env_var_or_empty REPAIR_KEEP_INPUTS] {
  foreach port [get_ports -quiet $pattern] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
    while { $net ne "NULL" } {
      lappend kept_nets [$net getName]
      set next NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
          lappend kept_cells [$inst getName]
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net $next
    }
  }
}

# The Gray pointers into the synchronizers meet their hold while shifting
# with their first stages on early clock taps, and a delay cell there breaks
# their functional data bound of 120 ps, so their paths are kept too.
if { [env_var_equals REPAIR_KEEP_SYNCHRONIZERS 1] } {
  set block [ord::get_db_block]
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
    foreach inst [$block getInsts] {
      if { ![string match $pattern [$inst getName]] } {
        continue
      }
      set net [[$inst findITerm D] getNet]
      while { $net ne "NULL" } {
        lappend kept_nets [$net getName]
        set next NULL
        foreach iterm [$net getITerms] {
          set driver [$iterm getInst]
          if { [$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
            lappend kept_cells [$driver getName]
            set next [[$driver findITerm A] getNet]
          }
        }
        set net $next
      }
    }
  }
}

if { [llength $kept_nets] } {
  set_dont_touch [get_nets $kept_nets]
}
if { [llength $kept_cells] } {
  set_dont_touch [get_cells $kept_cells]
}

# Repair
if { $routed } {
  global_route -start_incremental
}
repair_timing {*}$::env(REPAIR_ARGS) {*}[env_var_or_empty REPAIR_HOLD_OPTIONS] -hold_margin $::env(REPAIR_HOLD_MARGIN) \
  -verbose

# Input buffer sizes
# Repair keeps the buffers that the flow put on the input ports, and a weak
# one that drives several registers slows their setup with its slew. Each
# buffer behind the listed inputs takes the size that leaves the most of
# setup at the slow corner and hold at the fast one, hold counted a little
# short for the shift mode, which reads it lower.
proc worst_slack { pin delay corner } {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
  if { [llength $paths] == 0 } {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}
foreach pattern [env_var_or_empty REPAIR_SIZE_INPUTS] {
  foreach port [get_ports -quiet $pattern] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] } {
        continue
      }
      set output [get_pins [$inst getName]/Y]
      set best {}
      set best_score -1e6
      foreach cell $::env(REPAIR_SIZE_CELLS) {
        replace_cell [$inst getName] $cell
        set score [expr { min([worst_slack $output max slow], [worst_slack $output min fast] - $::env(REPAIR_SIZE_HOLD_SHORT)) }]
        if { $score > $best_score } {
          set best $cell
          set best_score $score
        }
      }
      replace_cell [$inst getName] $best
      puts [format "Input buffer %s on %s: %s, %.1f ps" [$inst getName] [get_full_name $port] $best $best_score]
    }
  }
}

detailed_placement
check_placement
if { [llength $kept_nets] } {
  unset_dont_touch [get_nets $kept_nets]
}
if { [llength $kept_cells] } {
  unset_dont_touch [get_cells $kept_cells]
}

# Touched nets routed again
if { $routed } {
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/repair_$::env(MODE)_drc.rpt -verbose 1
}
write_db $::env(RESULTS_DIR)/$::env(REPAIR_ODB)
