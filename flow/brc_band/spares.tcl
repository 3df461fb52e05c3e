# Spare cells of the partition

# Mixes: cell and count
# The settings mix holds a new one-bit setting (shadow and active registers,
# parity, read-back and the gate where it acts) with one more of each kind,
# and the standard mix a one-bit change of control.
set spare_mix(standard) {
  SDFHx1_ASAP7_75t_L 3
  INVx1_ASAP7_75t_L 3
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  XOR2x2_ASAP7_75t_L 1
  XNOR2x2_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  NAND4xp75_ASAP7_75t_L 1
}
set spare_mix(settings) {
  SDFHx1_ASAP7_75t_L 4
  INVx1_ASAP7_75t_L 4
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 3
  AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 2
  XOR2x2_ASAP7_75t_L 2
  XNOR2x2_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 2
  NAND4xp75_ASAP7_75t_L 1
  NOR4xp75_ASAP7_75t_L 1
}

# Clusters: name, mix and the registers that place it, in data-flow order
set spare_clusters {
  rx      standard {u_lane_rx.*}
  ebuf    standard {u_elastic_buf.wr_* u_elastic_buf.rd_* u_elastic_buf.read_select* u_elastic_buf.u_sync_*}
  align   standard {u_lane_align.*}
  tone    standard {u_tone_disc.nco_* u_tone_disc.mix* u_tone_disc.sum_* u_tone_disc.window_*}
  cordic  standard {u_tone_disc.u_cordic.* u_tone_disc.tone_* u_tone_disc.unwrap*}
  derot   standard {lo_valid_in* u_derotator.partial_* u_derotator.u_partial_gate.*}
  rotate  standard {u_derotator.product_* u_derotator.rotated_* u_derotator.limited_* u_derotator.g_align.*}
  cfg     settings {u_band_cfg.*}
  ports   standard {access_* lo_phase_in* algn_ready* go* hunt* commit_pending*}
}
