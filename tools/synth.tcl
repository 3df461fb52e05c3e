# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl DESIGN_JSON SDC OUT [BLACKBOX..]

lassign $argv design_json sdc out
set blackboxes [lrange $argv 3 end]
file mkdir $out

# File list and top from the design description
set handle [open $design_json]
set description [read $handle]
close $handle
regexp {"top"\s*:\s*"([^"]+)"} $description -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_block
set sources [regexp -all -inline {[^",\s]+} $file_block]
set macros {}
if { [regexp {"macros"\s*:\s*\[([^\]]*)\]} $description -> macro_block] } {
  set macros [regexp -all -inline {[^",\s]+} $macro_block]
}

set_thread_count [expr { [info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4 }]

# Libraries at SS: LVT first, so that flops and clock buffers come from it
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $macros {
  if { $macro ni $blackboxes } {
    lappend libraries $lib_dir/$macro.lib
  }
}
read_liberty {*}$libraries

# Cells left to layout or barred
# DFFHQx4 has no scan twin, and the scan swap maps DFFHQN to SDFH by polarity.
# Flops come from LVT alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*}
set_dont_use [get_lib_cells {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# Wires of the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $platform/setRC.tcl

# Design
set read_options {-ignore_assertions -empty_blackboxes}
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
# Deep datapaths built apart (SYNTH_APART, set by level)
# In a flat build of this size the chained CORDIC iterations lose the
# late-select adder forms and come out as ripple chains (partition missed by
# 385 ps); built once on their own they meet (missed by 11 ps, at a port).
# The names in the flat netlist stay as they were.
if { [info exists ::env(SYNTH_APART)] && $::env(SYNTH_APART) ne "" } {
  set_keep_hierarchy -ports $::env(SYNTH_APART)
}

read_rtl -top $top {*}$read_options {*}$sources

# Registers as written
# Sign-off pairs registers by name with the RTL, so none may be joined,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_clock_gating -off
set_flatten_separator .

read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also those that are always open
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

synthesize -stages $out/stages -removed $out/removed_registers.txt

write_netlist -flat $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# Counts and areas for the floorplan
# Each DFFHQN is counted at the area of the SDFH that replaces it after the floorplan.
set cells 0
set registers 0
set area 0.0
set scan_area 0.0
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
  if { [get_property $cell is_macro] } {
    if { [get_property $cell area] ne "" } {
      incr macros
      set macro_area [expr { $macro_area + [get_property $cell area] }]
    }
    continue
  }
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  incr cells
  set area [expr { $area + $cell_area }]
  if { [regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix] } {
    incr registers
    set cell_area [get_property [get_lib_cells SDFHx${drive}_$suffix] area]
  } elseif { [string match DFF* $master] } {
    incr registers
  }
  set scan_area [expr { $scan_area + $cell_area }]
}
set handle [open $out/summary.txt w]
puts $handle "cells $cells"
puts $handle "registers $registers"
puts $handle "macros $macros"
puts $handle [format "macro_area_um2 %.2f" $macro_area]
puts $handle [format "cell_area_um2 %.2f" $area]
puts $handle [format "scan_cell_area_um2 %.2f" $scan_area]
close $handle
