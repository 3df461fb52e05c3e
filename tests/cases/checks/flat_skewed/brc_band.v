// Deliberately bad input: a partition stand-in whose write pointer bit 1
// reaches its synchronizer six hold buffers late, for the flat checks to fail on.
module brc_band (core_clk, rx_clk);
  input core_clk, rx_clk;
  wire wr0_n, wr1_n, rd0_n, rd1_n, s0, s1, s2, s3, w1, w2, w3, w4, w5, w6;
  DFFHQNx1_ASAP7_75t_L \u_elastic_buf.wr_gray[0]  (.CLK(rx_clk), .D(wr0_n), .QN(wr0_n));
  DFFHQNx1_ASAP7_75t_L \u_elastic_buf.wr_gray[1]  (.CLK(rx_clk), .D(wr1_n), .QN(wr1_n));
  DFFHQNx1_ASAP7_75t_L \u_elastic_buf.rd_gray[0]  (.CLK(core_clk), .D(rd0_n), .QN(rd0_n));
  DFFHQNx1_ASAP7_75t_L \u_elastic_buf.rd_gray[1]  (.CLK(core_clk), .D(rd1_n), .QN(rd1_n));
  HB4xp67_ASAP7_75t_L late_0 (.A(wr1_n), .Y(w1));
  HB4xp67_ASAP7_75t_L late_1 (.A(w1), .Y(w2));
  HB4xp67_ASAP7_75t_L late_2 (.A(w2), .Y(w3));
  HB4xp67_ASAP7_75t_L late_3 (.A(w3), .Y(w4));
  HB4xp67_ASAP7_75t_L late_4 (.A(w4), .Y(w5));
  HB4xp67_ASAP7_75t_L late_5 (.A(w5), .Y(w6));
  DFFHQNx1_ASAP7_75t_L \u_elastic_buf.u_sync_wr_gray.stage1[0]  (.CLK(core_clk), .D(wr0_n), .QN(s0));
  DFFHQNx1_ASAP7_75t_L \u_elastic_buf.u_sync_wr_gray.stage1[1]  (.CLK(core_clk), .D(w6), .QN(s1));
  DFFHQNx1_ASAP7_75t_L \u_elastic_buf.u_sync_rd_gray.stage1[0]  (.CLK(rx_clk), .D(rd0_n), .QN(s2));
  DFFHQNx1_ASAP7_75t_L \u_elastic_buf.u_sync_rd_gray.stage1[1]  (.CLK(rx_clk), .D(rd1_n), .QN(s3));
endmodule
