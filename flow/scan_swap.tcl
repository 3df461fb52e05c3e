# Scan flops in place of plain ones
# ASAP7's SDFH has only QN, as DFFHQN, so the swap keeps every register's
# polarity. SE joins scan_en now, and SI is stitched after placement. The
# masters differ in pins, so each flop is made anew under its own name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 920 "The design has no scan_en net."
}

set plain_flops {}
foreach inst [$block getInsts] {
  if { [string match DFFHQNx* [[$inst getMaster] getName]] } {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  regexp {^DFFHQNx([0-9])(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive suffix
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx$drive$suffix] $name]
  foreach { pin net } $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "Scan swap: [llength $plain_flops] flops"
