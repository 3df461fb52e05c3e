# Clock structure behind the tree builder: spines to the partitions, the
# SRAM clock pins, early taps and the balance of the trees
source [file join [file dirname [info script]] .. strip.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { double([[$block getDieArea] xMax]) / $dbu }]
set partition [$db findMaster $::env(PARTITION_MASTER)]
set partition_width [expr { double([$partition getWidth]) / $dbu }]
set ::layout [strip_layout $die_width $partition_width]
set ::spine_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set ::tap_cell [$db findMaster BUFx4f_ASAP7_75t_L]
set ::delay_cell BUFx4f_ASAP7_75t_L
set ::row_height 0.27
set ::built_clock_cells {}

# A clock buffer and its output net
# The net must not share the buffer's name, or a SPEF reader takes the net's
# nodes for the buffer's pins and drops its parasitics.
proc add_buffer { name master x y input_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      [$inst findITerm [$mterm getName]] connect $input_net
    } else {
      [$inst findITerm [$mterm getName]] connect $output_net
    }
  }
  lappend ::built_clock_cells $name
  return $output_net
}

proc net_of_driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 965 "Net [$net getName] has no driver."
}

proc net_of_driver { driver } {
  lassign $driver inst_name pin
  set block [ord::get_db_block]
  if { $inst_name eq "PORT" } {
    return [[$block findBTerm $pin] getNet]
  }
  return [[[$block findInst $inst_name] findITerm $pin] getNet]
}

proc center_x { box } {
  return [expr { ([lindex $box 0] + [lindex $box 1]) / 2.0 }]
}

# Spine from a root net to one clock pin of every partition
# The pins sit on the channels at one height. Each gets a tap buffer in its
# channel. Pairs of taps are fed from the channel of the partner nearer the
# center, the pairs of each half from the channel midway between them, and
# the halves from a buffer in the middle of the strip, which a root buffer
# beside the clock's source drives. Only the last step is unequal (one tap
# local, one a partition further), which costs under 10 ps.
proc build_spine { clock root_net pin } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channels [dict get $::layout channels]
  set iterm [[$block findInst u_band0] findITerm $pin]
  set pin_y [expr { double([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2 / $dbu }]
  set spine_y [expr { floor($pin_y / $::row_height) * $::row_height }]
  set source_x [center_x [dict get $::layout center]]
  foreach iterm [$root_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set source_x [expr { double([lindex [[$iterm getInst] getLocation] 0]) / $dbu }]
    }
  }
  foreach port [$root_net getBTerms] {
    set source_x [expr { double([[$port getBBox] xMin]) / $dbu }]
  }
  set top_row [expr { double([[$block getCoreArea] yMax]) / $dbu - 2 * $::row_height }]

  set root [add_buffer ${clock}_spine_root $::spine_cell $source_x $top_row $root_net]
  set center [add_buffer ${clock}_spine_center $::spine_cell [center_x [dict get $::layout center]] $spine_y $root]
  foreach side {west east} half {{0 1 2 3} {4 5 6 7}} pair_channels {{1 3} {4 6}} {
    set half_x [expr { ([center_x [lindex $channels [lindex $pair_channels 0]]] \
      + [center_x [lindex $channels [lindex $pair_channels 1]]]) / 2 }]
    set half_net [add_buffer ${clock}_spine_$side $::spine_cell $half_x $spine_y $center]
    foreach pair [list [lrange $half 0 1] [lrange $half 2 3]] pair_channel $pair_channels {
      set pair_net [add_buffer ${clock}_spine_pair[lindex $pair 0] $::spine_cell \
        [center_x [lindex $channels $pair_channel]] $spine_y $half_net]
      foreach band $pair {
        set tap_net [add_buffer ${clock}_tap$band $::tap_cell [center_x [lindex $channels $band]] $spine_y $pair_net]
        [[$block findInst u_band$band] findITerm $pin] connect $tap_net
      }
    }
  }
}

# Detached pins and their clock sources
set sram_pins {}
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin driver
  if { $pin eq "core_clk" } {
    set core_root [net_of_driver $driver]
  } elseif { $pin eq "scan_clk" } {
    set scan_root [net_of_driver $driver]
  } else {
    lappend sram_pins $entry
  }
}

# Spines of core_clk and scan_clk
# In shift mode the partitions take scan_clk at their own pin, so that pin
# gets a spine of its own, balanced in shift mode as core_clk's is in
# functional mode.
build_spine core_clk $core_root core_clk
build_spine scan_clk $scan_root scan_clk

# SRAM clock pins
# Each gets a buffer of its own beside the pin, fed from the net two levels
# above the nearest leaf of its clock's tree that drives flops alone. One
# level above, as a leaf, the pin's load left it about 28 ps behind the
# tree's median, the latest sink of the top in both clocks. Two levels up
# it lands some 25 ps ahead, inside the spread of the flops.
foreach entry $sram_pins {
  lassign $entry inst_name pin driver
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set pin_x [center_x [list [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]]]
  set pin_y [center_x [list [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]]]
  set best ""
  set best_distance 1e30
  set pending [list [net_of_driver $driver]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    set others 0
    set source ""
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if { [$load isOutputSignal] } {
        set source $load
      } elseif { [regexp {^BUF} [$master getName]] } {
        incr others
        foreach output [[$load getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "" && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [[$load getMTerm] getSigType] eq "CLOCK" && ![$master isBlock] } {
        incr registers
      } else {
        incr others
      }
    }
    if { $registers == 0 || $others > 0 } {
      continue
    }
    set location [[$source getInst] getLocation]
    set distance [expr { abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y) }]
    if { $distance < $best_distance } {
      set best [$source getInst]
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 961 "No leaf net of flops found for $inst_name/$pin."
  }
  set parent ""
  foreach input [$best getITerms] {
    if { [$input isInputSignal] } {
      set parent [$input getNet]
    }
  }
  set above [net_of_driver_inst $parent]
  if { [regexp {^BUF} [[$above getMaster] getName]] } {
    set parent [[$above findITerm A] getNet]
  }
  set name [string map {\\ "" [ "" ] "" . _} $inst_name]_$pin
  $iterm connect [add_buffer $name $::tap_cell [expr { $pin_x / double($dbu) }] [expr { $pin_y / double($dbu) }] $parent]
  puts [format "%s/%s beside %s, %.1f um away" $inst_name $pin [$best getName] [expr { $best_distance / $dbu }]]
}
detailed_placement

# Arrivals
# The clock muxes are held by case analysis as in each mode, and the other
# clocks are stopped, since a held select does not block a mux input.
proc release_modes { } {
  foreach port {scan_mode scan_clk core_clk acq_clk} {
    catch { unset_case_analysis [get_ports $port] }
  }
}

proc hold_mode { mode } {
  release_modes
  if { $mode eq "func" } {
    set_case_analysis 0 [get_ports {scan_mode scan_clk}]
  } else {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports {core_clk acq_clk}]
  }
  estimate_parasitics -placement
}

proc late_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    utl::error FLW 962 "No clock arrives at [get_full_name $pin]."
  }
  return [expr { [$path arrival] * 1e12 }]
}

# Earliest, mean and latest arrival over a list of pins
proc arrivals { pins } {
  set values [lsort -real [lmap pin $pins { late_arrival $pin }]]
  return [list [lindex $values 0] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] [lindex $values end]]
}

proc flop_clock_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if { $cell ne $::env(PARTITION_MASTER) && $cell ne $::env(SRAM_MASTER) } {
      lappend pins $pin
    }
  }
  return $pins
}

# Insertion inside the partition, from its slow Liberty view
# The table's first entry is taken, at the sharpest clock edge, which the
# tap buffers come close to.
proc clock_tree_path { pin kind } {
  set view [lsearch -inline $::env(SLOW_LIB_FILES) *$::env(PARTITION_MASTER)_slow.lib]
  set handle [open $view]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set body [string range $text $start [string first "pin(" $text [expr { $start + 5 }]]]
  set pattern [format {timing_type : %s_clock_tree_path;.*?cell_rise.*?values\("([-0-9.eE+]+)[",]} $kind]
  if { $start < 0 || ![regexp $pattern $body -> value] } {
    utl::error FLW 963 "No $kind clock tree path on $pin in $view."
  }
  return $value
}

# Mean arrival at the partitions' flops behind one of their clock pins
proc partition_mean { pin } {
  lassign [arrivals [get_pins u_band*/$pin]] earliest mean latest
  return [expr { $mean + ([clock_tree_path $pin min] + [clock_tree_path $pin max]) / 2 }]
}

# The same from the longest clock tree path
# The shortest path ends at the partition's early taps, while its median
# flop lies within 10 ps of the longest one. The top aims 5 ps below that
# path, where its latest flops against the partitions' earliest sinks and
# its early taps against the partitions' latest flops read about the same
# skew.
proc partition_bulk { pin } {
  lassign [arrivals [get_pins u_band*/$pin]] earliest mean latest
  return [expr { $mean + [clock_tree_path $pin max] - 5.0 }]
}

# Balance
# A chain of buffers grows in front of the given loads of a clock net until
# a figure reaches its goal, to within half a buffer. A chain whose last
# buffer is trimmed afterwards may start at a smaller shortfall.
proc delay_chain { name net loads figure goal { least 10.0 } } {
  set step 20.0
  set count 0
  set value [{*}$figure]
  while { $goal - $value > ($count == 0 ? $least : $step / 2) && $count < 24 } {
    set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set inst [insert_buffer -buffer_cell $::delay_cell -load_pins $pins -buffer_name ${name}_delay$count \
      -net_name ${name}_delay${count}_net]
    if { ![catch { get_full_name $inst } inst_name] } {
      set inst [[ord::get_db_block] findInst $inst_name]
    }
    lappend ::built_clock_cells [$inst getName]
    set loads [list [$inst findITerm A]]
    incr count
    estimate_parasitics -placement
    set before $value
    set value [{*}$figure]
    set step [expr { max($value - $before, 1.0) }]
  }
  puts [format "%s: %d delay buffers, %.1f ps against %.1f ps" $name $count $value $goal]
  return $count
}

# The chain's last buffer takes the cell of the list that lands nearest the
# goal, since one buffer of the chain moves the figure by about 19 ps.
proc trim_chain { name figure goal cells } {
  set inst [lindex $::built_clock_cells end]
  if { ![string match ${name}_delay* $inst] } {
    return
  }
  set best [get_property [get_cells $inst] ref_name]
  set best_error [expr { abs($goal - [{*}$figure]) }]
  foreach cell $cells {
    replace_cell [get_cells $inst] $cell
    estimate_parasitics -placement
    set error [expr { abs($goal - [{*}$figure]) }]
    if { $error < $best_error } {
      set best $cell
      set best_error $error
    }
  }
  replace_cell [get_cells $inst] $best
  estimate_parasitics -placement
  puts [format "%s: last delay buffer %s, %.1f ps against %.1f ps" $name $best [{*}$figure] $goal]
}

proc loads_except { net names } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getName] ni $names } {
      lappend loads $iterm
    }
  }
  return $loads
}

# core_clk: the top's flops wait for the partitions' flops.
# The top's own tree hangs on the spine's center buffer rather than on the
# clock mux, so that it shares the spine's root and trunk with the
# partitions. The common path then reaches the center for every pair of
# sinks, and less of the top's insertion is left to the derates.
hold_mode func
set core_flops [flop_clock_pins core_clk]
set acq_flops [flop_clock_pins acq_clk]
set top_tree_loads [loads_except $core_root core_clk_spine_root]
set center_net [[[$block findInst core_clk_spine_center] findITerm Y] getNet]
foreach iterm $top_tree_loads {
  $iterm disconnect
  $iterm connect $center_net
}
set core_mean [list apply { { pins } { lindex [arrivals $pins] 1 } } $core_flops]
set core_chain [delay_chain core_clk $center_net $top_tree_loads $core_mean [partition_bulk core_clk]]
set ::trim_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
trim_chain core_clk $core_mean [partition_bulk core_clk] $::trim_cells

# acq_clk: the earliest flop must lie in the window of 150 to 230 ps.
set acq_root [net_of_driver [lindex [lsearch -inline -index 1 $sram_pins rclk] 2]]
set acq_chain [delay_chain acq_clk $acq_root [loads_except $acq_root {}] \
  [list apply { { pins } { lindex [arrivals $pins] 0 } } $acq_flops] 160.0]

# Early taps, as in the partition
# The settings skip every data port, so only the synchronizers' first stages
# move. In shift mode their Gray pointers cross between two trees of about
# 440 ps, whose derates alone part the edges by some 45 ps, and only an
# inverter stands between the flops. The taps come after the functional
# balance, whose window they are meant to leave.
source [file join [file dirname [info script]] .. clock_taps.tcl]

# Delay chains in front of the taps of a clock's flops whose earliest sink
# runs ahead of a given arrival by more than a given lead
proc delay_taps { clock reference lead } {
  set taps [dict create]
  foreach pin [flop_clock_pins $clock] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if { [string match tapped_clock_* [$net getName]] } {
      set tap [net_of_driver_inst $net]
      dict lappend taps [[$tap findITerm A] getNet] [$tap findITerm A]
    }
  }
  set chains 0
  dict for { source loads } $taps {
    set loads [lsort -unique $loads]
    set tapped {}
    foreach load $loads {
      foreach iterm [[[[$load getInst] findITerm Y] getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          lappend tapped [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set figure [list apply { { pins } { lindex [arrivals $pins] 0 } } $tapped]
    set count [delay_chain ${clock}_tap_[$source getId] $source $loads $figure [expr { $reference - $lead }] 4.0]
    if { $count > 0 } {
      trim_chain ${clock}_tap_[$source getId] $figure [expr { $reference - $lead }] $::trim_cells
    }
    incr chains $count
  }
  return $chains
}

# How early a tap lands depends on the depth of the tree above it, and the
# acq_clk tree is short. Taps of acq_clk flops that run ahead of that
# clock's latest sink by more than 70 ps get a delay chain in front, which
# keeps the clock's skew under its limit of 80 ps. A tap chain starts at a
# shortfall of 4 ps, since its trimmed buffer can land that near: a tap
# 5.3 ps short got no buffer at the usual 10 ps, and acq_clk's skew read
# 80.7 ps once routed. A goal of 60 ps left the
# Gray pointers into these synchronizers 1.1 ps short of hold while
# shifting, at the fast corner.
set acq_sinks [concat [flop_clock_pins acq_clk] [get_pins u_out_fifo.*/rclk]]
set acq_latest [lindex [arrivals $acq_sinks] 2]
set acq_tap_chains [delay_taps acq_clk $acq_latest 70.0]

# The core_clk taps are the earliest sinks of all nine pieces. At the
# tree's estimates they sit 56 ps ahead of the partitions' bulk, and once
# routed their early arrival runs 128 ps ahead of the partitions' latest
# late one, which took core_clk's skew at SS with OCV to 106 ps against its
# limit of 100. Taps more than 30 ps ahead of the bulk here get a chain,
# whose last buffer takes the cell that lands nearest that goal. A chain's
# buffer moves a tap by about 19 ps, so it is added only for more than
# 10 ps. With a lead of 40 ps a tap 9 ps short of that goal got none, and
# once routed it ran 9.5 ps too early for the skew limit. A whole buffer,
# 6 ps past the goal, left the tap 17.5 ps later than the limit needs,
# which cost the read pointer its hold while shifting (see below).
set core_tap_chains [delay_taps core_clk [partition_bulk core_clk] 30.0]
detailed_placement

# scan_clk: the partitions' flops and the top's acq_clk flops wait for the
# top's core_clk flops, which take scan_clk through the core_clk tree. For
# acq_clk the chain stands in front of the mux input that scan_clk drives,
# which leaves the functional tree in its window.
hold_mode shift
lassign [arrivals $core_flops] earliest scan_goal latest
set scan_chain [delay_chain scan_clk $scan_root [list [[$block findInst scan_clk_spine_root] findITerm A]] \
  [list partition_mean scan_clk] $scan_goal]
set acq_mux [lindex [lsearch -inline -index 1 $sram_pins rclk] 2 0]
set scan_inputs {}
foreach iterm [[$block findInst $acq_mux] getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set clocks [get_property [get_pins $acq_mux/[[$iterm getMTerm] getName]] clocks]
  if { "scan_clk" in [lmap clock $clocks { get_name $clock }] } {
    lappend scan_inputs $iterm
  }
}
if { ![llength $scan_inputs] } {
  utl::error FLW 964 "No input of $acq_mux takes scan_clk."
}

# An AND-OR mux takes scan_clk on two inputs (its consensus term), which the
# tree builder may hang on two leaves. Both move onto the first one's net,
# so that one chain delays both, and a leaf buffer left without loads goes.
set scan_net [[lindex $scan_inputs 0] getNet]
foreach iterm [lrange $scan_inputs 1 end] {
  set old_net [$iterm getNet]
  if { $old_net eq $scan_net } {
    continue
  }
  $iterm disconnect
  $iterm connect $scan_net
  set loads 0
  foreach load [$old_net getITerms] {
    incr loads [$load isInputSignal]
  }
  if { $loads == 0 && [llength [$old_net getBTerms]] == 0 } {
    foreach load [$old_net getITerms] {
      set driver [$load getInst]
      puts "Removed clock buffer [$driver getName], left without loads"
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
  }
}
# The goal lies 5 ps after the core_clk flops' own mean, which shares the
# hold of the two Gray pointers while shifting. The read pointer runs into
# core_clk synchronizers on taps that the delay chain above holds back for
# the functional skew, and the write pointer into acq_clk ones on taps
# ahead of their tree. With the goal 10 ps ahead of the mean and a whole
# chain buffer on the core_clk taps, the read pointer was 7.6 ps short of
# hold at FF and the write pointer kept 27 ps.
set acq_mean [list apply { { pins } { lindex [arrivals $pins] 1 } } $acq_flops]
set acq_scan_chain [delay_chain acq_scan_clk [[lindex $scan_inputs 0] getNet] $scan_inputs $acq_mean \
  [expr { $scan_goal + 5.0 }]]
trim_chain acq_scan_clk $acq_mean [expr { $scan_goal + 5.0 }] $::trim_cells
detailed_placement
release_modes

foreach name $::built_clock_cells {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
}

# Scan chains by clock leaf, on the balanced trees
# The lockup latches are made anew, so the register lists are read again.
source [file join [file dirname [info script]] .. scan_reorder.tcl]
set core_flops [flop_clock_pins core_clk]
set acq_flops [flop_clock_pins acq_clk]

# Setup repair behind the finished trees
# The port budgets count from the mean clock arrival at the flops, which
# exists only now, so the constraints are read again before repair. Hold is
# left to the repairs in the sign-off modes.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
source $::env(STAGE_REPORT_TCL)

# Insertion and skew at the slow corner
set report [open $::env(REPORTS_DIR)/clock_balance.txt w]
puts $report "late arrivals at the slow corner (ps), derates included"
foreach mode {func shift} clock {core_clk scan_clk} chain [list $core_chain $scan_chain] {
  hold_mode $mode
  set internal_min [clock_tree_path $clock min]
  set internal_max [clock_tree_path $clock max]
  lassign [arrivals [get_pins u_band*/$clock]] pins_first pins_mean pins_last
  lassign [arrivals $core_flops] earliest mean latest
  puts $report [format "%s %s partition pins %.1f to %.1f, insertion inside %.1f to %.1f, delay buffers %d" \
    $mode $clock $pins_first $pins_last $internal_min $internal_max $chain]
  puts $report [format "%s %s top core_clk flops %.1f to %.1f, mean %.1f" $mode $clock $earliest $latest $mean]
  set first [expr { min($earliest, $pins_first + $internal_min) }]
  set last [expr { max($latest, $pins_last + $internal_max) }]
  puts $report [format "%s %s all nine pieces %.1f to %.1f, skew %.1f" $mode $clock $first $last [expr { $last - $first }]]
  lassign [arrivals $acq_flops] earliest mean latest
  puts $report [format "%s %s top acq_clk flops %.1f to %.1f, mean %.1f" $mode $clock $earliest $latest $mean]
  if { $mode eq "shift" } {
    puts $report "shift scan_clk delay buffers ahead of the acq_clk mux $acq_scan_chain"
  }
  if { $mode eq "func" } {
    puts $report "func acq_clk delay buffers $acq_chain"
    foreach pin [get_pins {u_band*/rx_clk u_out_fifo.*/wclk u_out_fifo.*/rclk}] {
      puts $report [format "func %s %.1f" [get_full_name $pin] [late_arrival $pin]]
    }
  }
}
close $report
release_modes
