// Deliberately bad input: a brc_band netlist stand-in whose algn_ready comes
// from a flop that no reset reaches, for the reset X check to fail on.
module brc_band (rx_clk, rx_rst_n, lane_data, lane_valid, core_clk, core_rst_n, algn_go, algn_hunt,
    algn_ready, smp_data, smp_marker, tone_phase, tone_valid, tone_commit, lo_phase, lo_valid,
    cfg_valid, cfg_write, cfg_addr, cfg_wdata, cfg_bad_parity, cfg_commit, cfg_rdata, cfg_rvalid,
    stat_error, scan_clk, scan_mode, scan_en, scan_in, scan_out);
  input rx_clk, rx_rst_n, lane_valid, core_clk, core_rst_n, algn_go, algn_hunt, lo_valid;
  input cfg_valid, cfg_write, cfg_bad_parity, cfg_commit, scan_clk, scan_mode, scan_en;
  input [47:0] lane_data;
  input [23:0] lo_phase;
  input [7:0] cfg_addr, scan_in;
  input [31:0] cfg_wdata;
  output algn_ready, smp_marker, tone_valid, tone_commit, cfg_rvalid, stat_error;
  output [23:0] smp_data, tone_phase;
  output [31:0] cfg_rdata;
  output [7:0] scan_out;
  wire ready_n;

  DFFHQNx1_ASAP7_75t_L ready_reg (.D(ready_n), .CLK(core_clk), .QN(ready_n));
  INVx1_ASAP7_75t_L ready_out (.A(ready_n), .Y(algn_ready));
  TIELOx1_ASAP7_75t_L tie_0 (.L(smp_marker));
  TIELOx1_ASAP7_75t_L tie_1 (.L(tone_valid));
  TIELOx1_ASAP7_75t_L tie_2 (.L(tone_commit));
  TIELOx1_ASAP7_75t_L tie_3 (.L(cfg_rvalid));
  TIELOx1_ASAP7_75t_L tie_4 (.L(stat_error));
endmodule
