# Both levels as one flat design for the timer: the top's netlist, every
# partition copy linked from the partition's netlist, and each copy's
# parasitics read under its own instance path

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(BAND_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design brc_top

set copies [get_cells -filter "ref_name == brc_band"]
if { [llength $copies] != 8 } {
  error "the top holds [llength $copies] partition copies, not 8"
}

# Constraints
# The port budgets follow the mean clock arrival once the clocks are
# propagated, which the SDC's mean-arrival procedure learns from this variable.
if { $::env(CLOCKS) eq "propagated" } {
  set ::clock_tree_built 1
}

# That procedure averages over every register it finds. In the top's own
# sign-off the partitions are macros and add none, so their copies are
# hidden from all_registers while the SDC is read. The top's ports then
# count from the same mean as in sign-off, which the partitions' registers,
# seven times as many and later on the tree, would otherwise move.
rename all_registers all_registers_of_strip
proc all_registers { args } {
  set found {}
  foreach object [all_registers_of_strip {*}$args] {
    if { ![string match u_band* [get_full_name $object]] } {
      lappend found $object
    }
  }
  return $found
}
read_sdc $::env(SDC_FILE)
rename all_registers ""
rename all_registers_of_strip all_registers
if { $::env(CLOCKS) eq "propagated" } {
  set_propagated_clock [all_clocks]
}

# Parasitics
# They are read after the SDC, because a load set after read_spef is timed
# wrongly until the SPEF is read again.
if { $::env(TOP_SPEF) ne "none" } {
  read_spef $::env(TOP_SPEF)
  foreach copy $copies {
    read_spef -path [get_name $copy] $::env(BAND_SPEF)
  }
}
# Arrivals are found on demand, so one report starts the search before the
# checks query single vertices.
report_worst_slack -max
puts "flat design: [llength [get_cells -hierarchical *]] instances, clocks [lmap clock [all_clocks] { get_name $clock }]"
