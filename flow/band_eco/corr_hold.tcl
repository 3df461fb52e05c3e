# CORR_HOLD on the partition's spare cells
# The change of eco/ in gates: a shadow and an active register for bit 4 of
# HARMONIC, the bit in the register's parity and read answer, and the LO
# valid dropped at the derotator while the active bit is set. Registers'
# QN pins carry the complement, so most of the logic below works on the
# inverted values. The base's nets are found by the register and clock gate
# pins on them, and each gate is the free spare of its kind nearest to the
# pins that it serves.

# Nets of the base
proc pin_net { inst_name pin_name } {
  set iterm [[eco_find_inst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    utl::error FLW 1200 "CORR_HOLD: $inst_name/$pin_name is on no net."
  }
  return [$net getName]
}

set shadow_enable [pin_net {u_band_cfg.g_shadow_gate[1].u_gate.u_icg} ENA]
set active_enable [pin_net u_band_cfg.u_active_gate.u_icg ENA]
set write_bit_n [pin_net {access_wdata[4]$_DFF_P_} QN]
set reset [pin_net {reset_cfg_n$_DFF_P_} QN]
set parity_next [pin_net {u_band_cfg.shadow_parity_harmonic$_DFF_P_} D]
set parity_active_n [pin_net {u_band_cfg.active_parity_harmonic$_DFF_P_} QN]
set valid_next [pin_net {u_derotator.partial_valid$_DFF_P_} D]
set read_valid_next [pin_net {u_band_cfg.cfg_rvalid$_DFF_P_} D]
set read_bit_next [pin_net {u_band_cfg.cfg_rdata[4]$_DFF_P_} D]
for { set bit 0 } { $bit < 8 } { incr bit } {
  set address_n($bit) [pin_net "access_addr\[$bit\]\$_DFF_P_" QN]
}

# Free spares
# A spare gate is free while its output drives nothing, a spare register
# while its D pin is on a tie cell.
proc spare_free { inst } {
  if { [string match *_flop_* [$inst getName]] } {
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        return 1
      }
    }
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 0
    }
  }
  return [expr { [llength [$net getBTerms]] == 0 }]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The free spare of a kind nearest to the mean place of some cells
set taken {}
proc take_spare { kind near } {
  set x 0
  set y 0
  foreach name $near {
    lassign [inst_center [eco_find_inst $name]] inst_x inst_y
    set x [expr { $x + $inst_x }]
    set y [expr { $y + $inst_y }]
  }
  set x [expr { $x / [llength $near] }]
  set y [expr { $y / [llength $near] }]
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![string match "spare_*_${kind}_*" $name] || $name in $::taken || ![spare_free $inst] } {
      continue
    }
    lassign [inst_center $inst] inst_x inst_y
    set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 1201 "CORR_HOLD: no free spare of kind $kind is left."
  }
  # A spare is dont_touch until it is used, and the database connects no
  # pin of such a cell.
  $best setDoNotTouch 0
  lappend ::taken [$best getName]
  return [$best getName]
}

# A gate from spares, its inputs on the given nets and its output on a new net
proc spare_gate { kind near output inputs } {
  set gate [take_spare $kind $near]
  foreach { pin net } $inputs {
    eco_connect $gate $pin $net
  }
  eco_create_net $output
  eco_connect $gate Y $output
  return $gate
}

# Shadow and active registers
set shadow [take_spare flop {{u_band_cfg.shadow_parity_harmonic$_DFF_P_} {access_wdata[4]$_DFF_P_}}]
set active [take_spare flop {{u_band_cfg.active_parity_harmonic$_DFF_P_} {u_derotator.partial_valid$_DFF_P_}}]
set shadow_n [pin_net $shadow QN]
set active_n [pin_net $active QN]

# Shadow: the write's bit 4 on a write of 0x01, 0 in reset, else kept
# The clock gate's enable of HARMONIC's shadow is that write or the reset.
set near_shadow [list $shadow {access_wdata[4]$_DFF_P_}]
spare_gate or2 $near_shadow corr_hold_write_n [list A $write_bit_n B $reset]
spare_gate inv $near_shadow corr_hold_shadow_keep [list A $shadow_enable]
set gate [spare_gate aoi22 $near_shadow corr_hold_shadow_next \
  [list A1 $shadow_enable A2 corr_hold_write_n B1 corr_hold_shadow_keep B2 $shadow_n]]
eco_connect $shadow D corr_hold_shadow_next

# Shadow parity with bit 4
spare_gate xnor2 {{u_band_cfg.shadow_parity_harmonic$_DFF_P_}} corr_hold_parity_next \
  [list A $parity_next B corr_hold_write_n]
eco_connect {u_band_cfg.shadow_parity_harmonic$_DFF_P_} D corr_hold_parity_next

# Active: the shadow at the commit, 0 in reset, else kept
set near_active [list $active]
spare_gate or2 $near_active corr_hold_commit_n [list A $shadow_n B $reset]
spare_gate inv $near_active corr_hold_active_keep [list A $active_enable]
spare_gate aoi22 $near_active corr_hold_active_next \
  [list A1 $active_enable A2 corr_hold_commit_n B1 corr_hold_active_keep B2 $active_n]
eco_connect $active D corr_hold_active_next

# Parity check with bit 4: every functional load of the active parity bit
# takes it exclusive-ored with the active hold bit, the scan chain does not.
set parity_loads {}
foreach iterm [[eco_find_net $parity_active_n] getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" } {
    lappend parity_loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
}
spare_gate xnor2 {{u_band_cfg.active_parity_harmonic$_DFF_P_}} corr_hold_parity_check_n \
  [list A $parity_active_n B $active_n]
foreach { inst_name pin_name } $parity_loads {
  eco_connect $inst_name $pin_name corr_hold_parity_check_n
}

# LO valid dropped at the derotator while held
spare_gate and2 {{u_derotator.partial_valid$_DFF_P_}} corr_hold_valid_next [list A $valid_next B $active_n]
eco_connect {u_derotator.partial_valid$_DFF_P_} D corr_hold_valid_next

# Read answer, bit 4 of 0x01 (shadow) and 0x09 (active)
set near_address [list {access_addr[0]$_DFF_P_} {access_addr[7]$_DFF_P_}]
set near_read [list {u_band_cfg.cfg_rdata[4]$_DFF_P_}]
spare_gate nand4 $near_address corr_hold_address_high \
  [list A $address_n(7) B $address_n(6) C $address_n(5) D $address_n(4)]
spare_gate nor2 $near_address corr_hold_address_low [list A corr_hold_address_high B $address_n(0)]
spare_gate nand4 $near_read corr_hold_read_n \
  [list A corr_hold_address_low B $address_n(2) C $address_n(1) D $read_valid_next]
spare_gate inv $near_address corr_hold_address_3 [list A $address_n(3)]
spare_gate ao22 $near_read corr_hold_bit_n \
  [list A1 corr_hold_address_3 A2 $active_n B1 $address_n(3) B2 $shadow_n]
spare_gate nor2 $near_read corr_hold_read_bit [list A corr_hold_read_n B corr_hold_bit_n]
spare_gate or2 $near_read corr_hold_read_next [list A $read_bit_next B corr_hold_read_bit]
eco_connect {u_band_cfg.cfg_rdata[4]$_DFF_P_} D corr_hold_read_next

puts "CORR_HOLD: shadow $shadow, active $active, [expr { [llength $taken] - 2 }] spare gates"
