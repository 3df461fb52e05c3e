# Spare cells in clusters near each unit's registers, after global placement
source [file join [file dirname [info script]] scan_procs.tcl]
source $::env(SPARE_CLUSTERS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_fanout $::env(SPARE_TIE_FANOUT)

proc spare_median { values } {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

proc spare_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc spare_distance { one other } {
  return [expr { abs([lindex $one 0] - [lindex $other 0]) + abs([lindex $one 1] - [lindex $other 1]) }]
}

# Kind in a spare's name: flop, tie, or the gate's function (inv, nand2, aoi22)
proc spare_kind { master } {
  if { [string match SDF* $master] } {
    return flop
  }
  if { [string match TIE* $master] } {
    return tie
  }
  regexp {^([A-Z]+[0-9]*)x} $master -> function
  return [string tolower $function]
}

proc spare_microns { value dbu } {
  return [format %.3f [expr { double($value) / $dbu }]]
}

# Registers and clock gates, with the domain and gating of every scan flop
set sequential {}
set ungated_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match spare_* [$inst getName]] } {
    utl::error FLW 1100 "The design already holds spare cell [$inst getName]."
  }
  if { ![regexp {^(SDFH|DFF|ICG)} $master] } {
    continue
  }
  lappend sequential $inst
  if { [string match SDFH* $master] } {
    set clock_pin [$inst findITerm CLK]
    set domain($inst) [clock_root $clock_pin]
    if { [$clock_pin getNet] ne "NULL" && [[$clock_pin getNet] getName] eq $domain($inst) } {
      lappend ungated_flops $inst
    }
  }
}

set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "# Spare cells placed after global placement, before detailed placement"
puts $report "# cluster NAME X_UM Y_UM ANCHORS CLOCK_NET"
puts $report "# spare INSTANCE CLUSTER CELL X_UM Y_UM"
set spare_count 0
set tie_count 0
set flop_count 0

foreach { cluster mix anchors } $spare_clusters {
  if { ![regexp {^[a-z0-9]+$} $cluster] } {
    utl::error FLW 1101 "Spare cluster name $cluster must be lower-case letters and digits, so that names parse."
  }

  # Anchors
  set members {}
  foreach inst $sequential {
    foreach pattern $anchors {
      if { [string match $pattern [$inst getName]] } {
        lappend members $inst
        break
      }
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 1102 "No register matches the anchors of spare cluster $cluster: $anchors"
  }

  # The cluster stands on the anchor nearest to the anchors' median, which
  # is always a legal place, where the median itself may fall on a macro.
  set places [lmap inst $members { spare_center $inst }]
  set middle [list [spare_median [lmap place $places { lindex $place 0 }]] [spare_median [lmap place $places { lindex $place 1 }]]]
  set center [lindex $places 0]
  foreach place $places {
    if { [spare_distance $place $middle] < [spare_distance $center $middle] } {
      set center $place
    }
  }
  lassign $center center_x center_y

  # Clock and scan enable
  # The spare flops take the domain of most of the anchors' flops, on the
  # root net that the nearest ungated flop of that domain takes, so that the
  # tree builder hangs each one on its nearest leaf.
  set votes [dict create]
  foreach inst $members {
    if { [info exists domain($inst)] } {
      dict incr votes $domain($inst)
    }
  }
  if { [dict size $votes] == 0 } {
    utl::error FLW 1103 "Spare cluster $cluster has no scan flop among its anchors to take a clock domain from."
  }
  set cluster_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set nearest {}
  foreach inst $ungated_flops {
    if { $domain($inst) eq $cluster_domain \
      && ($nearest eq "" || [spare_distance [spare_center $inst] $center] < [spare_distance [spare_center $nearest] $center]) } {
      set nearest $inst
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 1104 "No ungated flop of $cluster_domain gives spare cluster $cluster its clock."
  }
  set clock_net [[$nearest findITerm CLK] getNet]
  set scan_enable [[$nearest findITerm SE] getNet]
  if { $scan_enable eq "NULL" } {
    utl::error FLW 1105 "[$nearest getName] has no scan enable net."
  }
  puts $report "cluster $cluster [spare_microns $center_x $dbu] [spare_microns $center_y $dbu] [llength $members] [$clock_net getName]"

  # Spares, with their inputs sorted by the tie that holds them
  set created {}
  set low_pins {}
  set high_pins {}
  set numbers [dict create]
  foreach { cell count } $spare_mix($mix) {
    set master [$db findMaster $cell]
    if { $master eq "NULL" } {
      utl::error FLW 1106 "The library has no cell $cell for spare mix $mix."
    }
    set kind [spare_kind $cell]
    for { set index 0 } { $index < $count } { incr index } {
      dict incr numbers $kind
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_[expr { [dict get $numbers $kind] - 1 }]"]
      lappend created $inst
      if { $kind eq "flop" } {
        lappend low_pins [$inst findITerm D]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect $clock_net
        incr flop_count
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          if { [regexp {^(NAND|AND)} $cell] } {
            lappend high_pins $iterm
          } else {
            lappend low_pins $iterm
          }
        }
      }
    }
  }

  # Ties, each within the fanout limit
  # The cluster owns its tie nets, so a later change can move a pin from
  # one of them to a signal in metal alone.
  set tie_index 0
  foreach { pins cell output level } [list $low_pins TIELOx1_ASAP7_75t_L L low $high_pins TIEHIx1_ASAP7_75t_L H high] {
    set master [$db findMaster $cell]
    for { set first 0 } { $first < [llength $pins] } { incr first $tie_fanout } {
      set name "spare_${cluster}_tie_$tie_index"
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "spare_${cluster}_${level}_$tie_index"]
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $pins $first [expr { $first + $tie_fanout - 1 }]] {
        $iterm connect $net
      }
      set created [linsert $created 0 $tie]
      incr tie_index
      incr tie_count
    }
  }

  # Repair must neither size nor remove a spare gate or tie. The flops stay
  # free, since the tree builder stops at a dont_touch sink.
  foreach inst $created {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }

  # Side by side in rows of about 3 um around the center, for detailed
  # placement to legalize with the rest
  set row_width [expr { 3 * $dbu }]
  set row 0
  set used 0
  foreach inst $created {
    set width [[$inst getMaster] getWidth]
    if { $used > 0 && $used + $width > $row_width } {
      incr row
      set used 0
    }
    set offset [expr { ($row % 2 ? 1 : -1) * (($row + 1) / 2) }]
    set x [expr { $center_x - $row_width / 2 + $used }]
    set y [expr { $center_y - $row_height / 2 + $offset * $row_height }]
    set x [expr { min(max($x, [$core xMin]), [$core xMax] - $width) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax] - $row_height) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr used $width
    puts $report "spare [$inst getName] $cluster [[$inst getMaster] getName] [spare_microns $x $dbu] [spare_microns $y $dbu]"
    incr spare_count
  }
}
close $report

# The new cells join the supply rules that the grid set up.
global_connect
puts "Spare cells: $spare_count in [expr { [llength $spare_clusters] / 3 }] clusters, $flop_count of them flops and $tie_count ties"
