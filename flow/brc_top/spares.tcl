# Spare cells of the top

# Mixes: cell and count
# The top's placed utilization leaves room for the small mix in most units.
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
set spare_mix(small) {
  SDFHx1_ASAP7_75t_L 2
  INVx1_ASAP7_75t_L 2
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

# Clusters: name, mix and the registers that place it, in data-flow order
# The FIFO's cluster stands on its pointers and handshakes, away from the
# output registers at the north edge, whose short acq_clk tree and port
# budgets leave no room for more sinks.
set spare_clusters {
  align   small    {u_align_ctrl.*}
  fusion  small    {u_fusion.*}
  idft    small    {u_idft8.*}
  synth   small    {u_synth_filter.*}
  fifo    small    {u_out_fifo.write_* u_out_fifo.read_* u_out_fifo.u_*_sync.* u_out_fifo.in_flight* u_stream_ctrl.*}
  cfg     standard {u_cfg_port.*}
}
