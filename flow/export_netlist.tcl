# Netlist of a saved stage, without physical-only cells and the ports named
# in DROP_PORTS
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

foreach pattern $::env(DROP_PORTS) {
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      odb::dbBTerm_destroy $bterm
    }
  }
}

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
