# Last hold misses of the shift mode, padded at their endpoints
# The shift repair pads the input paths where they leave the port, and the
# functional repair that follows may speed the same stem up again for the
# registers that share it (comp_ready also enables the composite output
# registers). What is left short is padded here with delay cells in front
# of the endpoint's data pin alone, which takes nothing from the other
# loads of the stem. The synchronizers' first stages are left out, since
# their data paths carry a functional bound.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPAIR_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_ECO_CELL)]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/hold_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

proc hold_slack { pin } {
  set slack 1e6
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -to $pin -path_delay min -corner $corner] {
      set slack [expr { min($slack, [get_property $path slack]) }]
    }
  }
  return $slack
}

# Endpoints under the margin
set margin $::env(HOLD_ECO_MARGIN)
set short {}
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set skip 0
    foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
      if { [string match $pattern [lindex [split $name /] 0]] } {
        set skip 1
      }
    }
    if { $skip || [string match u_band* $name] || [string first / $name] < 0 } {
      continue
    }
    lappend short $name
  }
}
set short [lsort -unique $short]
puts "hold ECO: [llength $short] endpoints under $margin ps"

# Padding
global_route -start_incremental
set added 0
foreach name $short {
  set count 0
  set slack [hold_slack [get_pins $name]]
  while { $slack < $margin && $count < $::env(HOLD_ECO_MAX_CELLS) } {
    set label hold_eco_$added
    insert_buffer -buffer_cell $::env(HOLD_ECO_CELL) -load_pins [get_pins $name] -buffer_name $label -net_name ${label}_net
    incr added
    incr count
    set slack [hold_slack [get_pins $name]]
  }
  puts [format "hold ECO: %s, %d delay cells, %.1f ps" $name $count $slack]
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/hold_eco_drc.rpt -verbose 1
puts "hold ECO: $added delay cells"
write_db $::env(RESULTS_DIR)/$::env(REPAIR_ODB)
