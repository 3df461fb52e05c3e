# Flavor of the partitions' core_clk spine taps on the routed top
# Each pair of taps is fed from the channel of the partner nearer the
# center, so the other tap drives its partition's clock pin from a
# partition further away, and that pin arrives up to 10 ps later. The
# partitions' own insertion is equal, so this spread goes straight into
# core_clk's skew across the nine pieces. On the extracted wires every tap
# is timed in each threshold voltage flavor of its cell, and the taps take
# the flavors that give the eight pins the least spread at the slow corner
# plus the shift of their mean, so that the top's own tree, balanced to the
# partitions before routing, stays where it was. Among equal costs the
# fewest taps change. The flavors share one footprint and pin shapes, so no
# wire moves.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TRIM_ODB)
source $::env(LAYER_PARASITICS_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/spine_trim.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

proc pin_arrival { name } {
  set pin [get_pins $name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    utl::error FLW 971 "No clock arrives at $name."
  }
  return [expr { [$path arrival] * 1e12 }]
}

# Taps
set block [ord::get_db_block]
set bands {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PARTITION_MASTER) } {
    lappend bands [$inst getName]
  }
}
set bands [lsort $bands]
set flavors {R L SL}
set taps {}
foreach band $bands {
  set net [[[$block findInst $band] findITerm core_clk] getNet]
  set tap NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tap [$iterm getInst]
    }
  }
  if { $tap eq "NULL" || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$tap getMaster] getName] -> base flavor] } {
    utl::error FLW 972 "The core_clk pin of $band has no spine tap of a known cell."
  }
  set kept [$tap isDoNotTouch]
  $tap setDoNotTouch 0
  set arrivals {}
  foreach option $flavors {
    replace_cell [get_cells [$tap getName]] ${base}$option
    lappend arrivals [pin_arrival $band/core_clk]
  }
  replace_cell [get_cells [$tap getName]] ${base}$flavor
  $tap setDoNotTouch $kept
  lappend taps [list $band $tap $base [lsearch $flavors $flavor] $arrivals]
  puts [format "spine trim: %s %s%s, pin at %s ps in flavors %s" [$tap getName] $base $flavor \
    [join [lmap value $arrivals { format %.1f $value }] " "] [join $flavors " "]]
}

# Least spread and mean shift, each tap timed alone
proc search { taps index low high sum changes start } {
  if { $index == [llength $taps] } {
    set mean [expr { $sum / [llength $taps] }]
    return [list [expr { $high - $low + abs($mean - $start) }] $changes {}]
  }
  lassign [lindex $taps $index] band tap base current arrivals
  set best {}
  for { set option 0 } { $option < [llength $arrivals] } { incr option } {
    set value [lindex $arrivals $option]
    lassign [search $taps [expr { $index + 1 }] [expr { min($low, $value) }] [expr { max($high, $value) }] \
      [expr { $sum + $value }] [expr { $changes + ($option != $current) }] $start] cost count choices
    if { $best eq "" || $cost < [lindex $best 0] - 0.05 ||
         (abs($cost - [lindex $best 0]) <= 0.05 && $count < [lindex $best 1]) } {
      set best [list $cost $count [linsert $choices 0 $option]]
    }
  }
  return $best
}
set start [expr { [tcl::mathop::+ {*}[lmap entry $taps { lindex $entry 4 [lindex $entry 3] }]] / [llength $taps] }]
lassign [search $taps 0 1e9 -1e9 0.0 0 $start] cost changes choices
puts [format "spine trim: cost %.1f ps with %d taps changed, mean %.1f ps before" $cost $changes $start]

foreach entry $taps option $choices {
  lassign $entry band tap base current arrivals
  set kept [$tap isDoNotTouch]
  $tap setDoNotTouch 0
  replace_cell [get_cells [$tap getName]] ${base}[lindex $flavors $option]
  $tap setDoNotTouch $kept
}
set values [lmap band $bands { pin_arrival $band/core_clk }]
puts [format "spine trim: pins from %.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$values] \
  [tcl::mathfunc::max {*}$values] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]

write_db $::env(RESULTS_DIR)/$::env(TRIM_ODB)
