# Netlist of a saved stage, without physical-only cells, the ports named in
# DROP_PORTS and the instances named in BYPASS_INSTS
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

foreach pattern $::env(DROP_PORTS) {
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      odb::dbBTerm_destroy $bterm
    }
  }
}

# Bypassed instances
# A lockup latch in mid-chain has no register of the RTL as its partner,
# and the scan flop after it reads it only while scan_en is 1. Its loads
# are moved to its input, which is what the shift path sees once it opens.
set bypassed 0
if { [info exists ::env(BYPASS_INSTS)] } {
  foreach pattern $::env(BYPASS_INSTS) {
    foreach inst [$block getInsts] {
      if { ![string match $pattern [$inst getName]] } {
        continue
      }
      set input [[$inst findITerm D] getNet]
      set output [[$inst findITerm Q] getNet]
      if { $output ne "NULL" } {
        foreach iterm [$output getITerms] {
          if { [$iterm getInst] ne $inst } {
            $iterm disconnect
            $iterm connect $input
          }
        }
        foreach bterm [$output getBTerms] {
          utl::error FLW 960 "[$inst getName] drives port [$bterm getName], which cannot be bypassed."
        }
      }
      odb::dbInst_destroy $inst
      if { $output ne "NULL" } {
        odb::dbNet_destroy $output
      }
      incr bypassed
    }
  }
}
puts "Export: $bypassed instances bypassed"

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
