# Power of a placed or routed partition on the workload's activity
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)

# Parasitics
# The wire values are in the libraries' units, so they are read before the
# command units change.
if { $::env(SPEF_FILE) ne "" } {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(WIRE_RC_FILE)
  estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Clock pins
# A placed partition has no clock tree yet, so each clock reaches its
# registers over one long estimated net, with slews of 0.3 to 5 ns that
# would multiply their internal power. Before routing, the clock pins
# take the slew that a built tree gives instead.
set clock_pins [get_pins -quiet -hierarchical * -filter "is_register_clock == 1"]
if { $::env(SPEF_FILE) eq "" } {
  set_assigned_transition $::env(CLOCK_SLEW) $clock_pins
}

# Port drivers and loads
# Only these lines are taken from the functional constraints. With its
# clocks read, the timer would run an ungated clock at its full rate even
# where the workload stops it, and sign-off's power does not read them either.
set ports_sdc [open $::env(PORTS_SDC) r]
set text [string map [list "\\\n" " "] [read $ports_sdc]]
close $ports_sdc
set taken 0
foreach line [split $text "\n"] {
  if { [regexp {^set_(load|drive|driving_cell|input_transition) .*\[get_ports } $line] } {
    eval $line
    incr taken
  }
}
if { $taken == 0 } {
  utl::error FLW 970 "No port driver or load in $::env(PORTS_SDC)."
}

# Activity
set activity_file [open $::env(ACTIVITY_FILE) r]
set activity [dict create]
while { [gets $activity_file line] >= 0 } {
  if { [string match "#*" $line] || [string match "net\t*" $line] } {
    continue
  }
  lassign [split $line "\t"] net density duty
  dict set activity $net [list $density $duty]
}
close $activity_file
if { [dict size $activity] == 0 } {
  utl::error FLW 971 "No activity in $::env(ACTIVITY_FILE)."
}

foreach net [get_nets *] {
  set name [get_full_name $net]
  if { ![dict exists $activity $name] } {
    continue
  }
  lassign [dict get $activity $name] density duty
  set pins [get_pins -quiet -of_objects $net]
  if { [llength $pins] } {
    set_power_activity -pins $pins -density $density -duty $duty
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [dict exists $activity $name] } {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}

# Pins without activity
set pin_count 0
set unannotated 0
set missing [open $::env(POWER_DIR)/unannotated.txt w]
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [get_nets -quiet -of_objects $pin] eq "" } {
      continue
    }
    if { [$inst liberty_cell] eq "NULL" } {
      utl::error FLW 972 "[get_property $inst ref_name] has no Liberty at this corner."
    }
    incr pin_count
    if { [lindex [get_property $pin activity] 2] ne "user" } {
      puts $missing [get_full_name $pin]
      incr unannotated
    }
  }
}
close $missing

# Sign-off annotates every pin. A short dump or renamed nets would leave
# pins at the timer's default activity, which is far from the workload.
if { $pin_count == 0 || 100.0 * ($pin_count - $unannotated) / $pin_count < $::env(MIN_ANNOTATED_PCT) } {
  utl::error FLW 973 "Activity on [expr {$pin_count - $unannotated}] of $pin_count pins, under $::env(MIN_ANNOTATED_PCT)%."
}
puts "Power: activity on [expr {$pin_count - $unannotated}] of $pin_count pins"

set slews [lsort -real [lmap pin $clock_pins { get_property $pin slew_max }]]
puts "Power: [llength $slews] clock pins, median slew [lindex $slews [expr {[llength $slews] / 2}]] ns"

# Power of each instance
set scene [sta::cmd_scene]
set power [dict create]
foreach inst [get_cells *] {
  dict set power [get_full_name $inst] [sta::instance_power $inst $scene]
}

# Register clock pins
# The data and output pins of every register are held still, so that what
# the register still draws is the internal power of its clock pin alone. The
# rest of its internal power is the data part.
# Every duty is read before the first change, because each change makes the
# timer propagate activity again on the next read.
set registers [all_registers -cells]
set held {}
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [get_property $pin is_register_clock] } {
      continue
    }
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set clock_pin [dict create]
foreach inst $registers {
  dict set clock_pin [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]
}

set table [open $::env(POWER_DIR)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set clock_part ""
  if { [dict exists $clock_pin $name] } {
    set clock_part [dict get $clock_pin $name]
  }
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] {*}[dict get $power $name] $clock_part] "\t"]
}
close $table
puts "Power: [llength $registers] registers split, $taken port lines"
