// Deliberately bad input: a top stand-in whose core_clk splits after one
// buffer into two chains of five hold buffers, one to each half of the
// strip. The east chain also carries the top's core_clk flops, so it comes
// a little later. Late arrivals stay close, but the chains share only the
// first buffer, so early against late parts them by more than the limit.
module brc_top (core_clk, acq_clk, band0_rx_clk, band1_rx_clk, band2_rx_clk, band3_rx_clk, band4_rx_clk, band5_rx_clk, band6_rx_clk, band7_rx_clk);
  input core_clk, acq_clk, band0_rx_clk, band1_rx_clk, band2_rx_clk, band3_rx_clk, band4_rx_clk, band5_rx_clk, band6_rx_clk, band7_rx_clk;
  wire trunk, wg0_n, wg1_n, rg0_n, rg1_n, f0, f1, f2, f3;
  wire west1, west2, west3, west4, west5, east1, east2, east3, east4, east5;
  HB4xp67_ASAP7_75t_L clock_trunk (.A(core_clk), .Y(trunk));
  HB4xp67_ASAP7_75t_L clock_west_0 (.A(trunk), .Y(west1));
  HB4xp67_ASAP7_75t_L clock_west_1 (.A(west1), .Y(west2));
  HB4xp67_ASAP7_75t_L clock_west_2 (.A(west2), .Y(west3));
  HB4xp67_ASAP7_75t_L clock_west_3 (.A(west3), .Y(west4));
  HB4xp67_ASAP7_75t_L clock_west_4 (.A(west4), .Y(west5));
  HB4xp67_ASAP7_75t_L clock_east_0 (.A(trunk), .Y(east1));
  HB4xp67_ASAP7_75t_L clock_east_1 (.A(east1), .Y(east2));
  HB4xp67_ASAP7_75t_L clock_east_2 (.A(east2), .Y(east3));
  HB4xp67_ASAP7_75t_L clock_east_3 (.A(east3), .Y(east4));
  HB4xp67_ASAP7_75t_L clock_east_4 (.A(east4), .Y(east5));
  brc_band u_band0 (.core_clk(west5), .rx_clk(band0_rx_clk));
  brc_band u_band1 (.core_clk(west5), .rx_clk(band1_rx_clk));
  brc_band u_band2 (.core_clk(west5), .rx_clk(band2_rx_clk));
  brc_band u_band3 (.core_clk(west5), .rx_clk(band3_rx_clk));
  brc_band u_band4 (.core_clk(east5), .rx_clk(band4_rx_clk));
  brc_band u_band5 (.core_clk(east5), .rx_clk(band5_rx_clk));
  brc_band u_band6 (.core_clk(east5), .rx_clk(band6_rx_clk));
  brc_band u_band7 (.core_clk(east5), .rx_clk(band7_rx_clk));
  DFFHQNx1_ASAP7_75t_L \u_out_fifo.write_gray[0]  (.CLK(east5), .D(wg0_n), .QN(wg0_n));
  DFFHQNx1_ASAP7_75t_L \u_out_fifo.write_gray[1]  (.CLK(east5), .D(wg1_n), .QN(wg1_n));
  DFFHQNx1_ASAP7_75t_L \u_out_fifo.read_gray[0]  (.CLK(acq_clk), .D(rg0_n), .QN(rg0_n));
  DFFHQNx1_ASAP7_75t_L \u_out_fifo.read_gray[1]  (.CLK(acq_clk), .D(rg1_n), .QN(rg1_n));
  DFFHQNx1_ASAP7_75t_L \u_out_fifo.u_write_gray_sync.stage1[0]  (.CLK(acq_clk), .D(wg0_n), .QN(f0));
  DFFHQNx1_ASAP7_75t_L \u_out_fifo.u_write_gray_sync.stage1[1]  (.CLK(acq_clk), .D(wg1_n), .QN(f1));
  DFFHQNx1_ASAP7_75t_L \u_out_fifo.u_read_gray_sync.stage1[0]  (.CLK(east5), .D(rg0_n), .QN(f2));
  DFFHQNx1_ASAP7_75t_L \u_out_fifo.u_read_gray_sync.stage1[1]  (.CLK(east5), .D(rg1_n), .QN(f3));
endmodule
