# Repair of the ECO in one sign-off mode, on the extracted wires: setup,
# slew and capacitance, or hold. Only the nets that the ECO touched may take
# a buffer or a delay cell, only its new cells may be sized, and only they
# move. A released gate that drives a touched net keeps its size, so a
# buffer takes the new loads off it where they slow its old paths.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
if { [env_var_exists_and_non_empty REPAIR_HOLD_CELLS] } {
  unset_dont_use [get_lib_cells $::env(REPAIR_HOLD_CELLS)]
}
set block [ord::get_db_block]

# Extraction, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_$::env(MODE).spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

# Everything but the ECO's nets and cells kept
set handle [open $::env(RESULTS_DIR)/eco_nets.txt]
set eco_nets {}
foreach name [split [string trim [read $handle]] "\n"] {
  dict set eco_nets $name 1
}
close $handle
set kept_nets {}
foreach net [$block getNets] {
  if { ![dict exists $eco_nets [$net getName]] && ![$net isSpecial] } {
    lappend kept_nets [$net getName]
  }
}
set_dont_touch [get_nets $kept_nets]
set handle [open $::env(RESULTS_DIR)/eco_cells.txt]
set eco_cells {}
foreach name [split [string trim [read $handle]] "\n"] {
  dict set eco_cells $name 1
}
close $handle
set start_cells {}
set kept_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $eco_cells [$inst getName]] && [$inst isPlaced] } {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    if { ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_SPACER" } {
      lappend kept_cells [$inst getName]
    }
  }
}
set_dont_touch [get_cells $kept_cells]

# Repair
global_route -start_incremental
if { $::env(ECO_REPAIR) eq "setup" } {
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_pin_swap -verbose
} else {
  repair_timing -hold {*}[env_var_or_empty REPAIR_HOLD_OPTIONS] -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
}
dict for { name status } $start_cells {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
check_placement
dict for { name status } $start_cells {
  [$block findInst $name] setPlacementStatus $status
}
unset_dont_touch [get_nets $kept_nets]
unset_dont_touch [get_cells $kept_cells]

# New buffers and their nets join the ECO's
set handle [open $::env(RESULTS_DIR)/eco_nets.txt a]
foreach net [$block getNets] {
  if { ![dict exists $eco_nets [$net getName]] && ![$net isSpecial] && [$net getWire] eq "NULL" } {
    puts $handle [$net getName]
  }
}
close $handle
set handle [open $::env(RESULTS_DIR)/eco_cells.txt a]
foreach inst [$block getInsts] {
  if { ![dict exists $eco_cells [$inst getName]] && ![dict exists $start_cells [$inst getName]] } {
    puts $handle [$inst getName]
  }
}
close $handle
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_$::env(ECO_REPAIR)_$::env(MODE)_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
