# Checks of a globally placed level for CI: constraints that find nothing,
# unconstrained endpoints, illegal macros and unconnected supplies
source $::env(SCRIPTS_DIR)/load.tcl

# Queries that find nothing while the constraints are read
# Every query of the SDC without -quiet is expected to find something.
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::found_by_$query
  proc $query { args } [string map [list QUERY $query] {
    set result [::found_by_QUERY {*}$args]
    if { [llength $result] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
load_design $::env(CHECK_ODB) $::env(CHECK_SDC)
foreach query $queries {
  rename $query {}
  rename ::found_by_$query $query
}

set faults {}
set report [open $::env(REPORTS_DIR)/checks.txt w]
puts $report "constraints: [llength $::unmatched] queries found nothing"
foreach query $::unmatched {
  puts $report "  $query"
  lappend faults "query found nothing: $query"
}

# Unconstrained endpoints
# A first timing run prints the libraries' own warnings, so that the file
# below holds only what check_setup finds.
report_worst_slack -max > /dev/null
set listing $::env(REPORTS_DIR)/unconstrained.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $listing
set size [file size $listing]
puts $report "endpoints: check_setup wrote $size bytes"
if { $size > 0 } {
  lappend faults "unconstrained endpoints or unclocked registers, see $listing"
}

# Macros: placed, inside the core, on the site grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
puts $report "macros: [llength $macros]"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED FIXED} } {
    lappend faults "macro $name is not placed"
    continue
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "macro $name leaves the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height } {
    lappend faults "macro $name is off the site grid"
  }
  foreach other $macros {
    if { $other eq $inst } {
      break
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies: every supply pin on a special net, and each grid in one piece
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType] } {
      incr open_pins
      if { $open_pins <= 20 } {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its grid"
      }
    }
  }
}
puts $report "supplies: $open_pins supply pins off the grid"
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
      lappend faults "grid [$net getName]: $message"
    }
    puts $report "grid [$net getName] checked"
  }
}

puts $report "faults: [llength $faults]"
foreach fault $faults {
  puts $report "  $fault"
}
close $report
if { [llength $faults] } {
  utl::error FLW 940 "[llength $faults] faults, first: [lindex $faults 0]"
}
