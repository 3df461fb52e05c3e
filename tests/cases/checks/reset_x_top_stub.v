// Deliberately bad input: a brc_top stand-in whose control outputs come out
// of reset cleanly but whose answer to a read of LO_PHASE comes from a
// register that no reset reaches, for the reset X check to fail on.
module brc_top (
  input core_clk,
  input core_rst_n,
  input band0_rx_clk,
  input band0_rx_rst_n,
  input [47:0] band0_lane_data,
  input band0_lane_valid,
  input band1_rx_clk,
  input band1_rx_rst_n,
  input [47:0] band1_lane_data,
  input band1_lane_valid,
  input band2_rx_clk,
  input band2_rx_rst_n,
  input [47:0] band2_lane_data,
  input band2_lane_valid,
  input band3_rx_clk,
  input band3_rx_rst_n,
  input [47:0] band3_lane_data,
  input band3_lane_valid,
  input band4_rx_clk,
  input band4_rx_rst_n,
  input [47:0] band4_lane_data,
  input band4_lane_valid,
  input band5_rx_clk,
  input band5_rx_rst_n,
  input [47:0] band5_lane_data,
  input band5_lane_valid,
  input band6_rx_clk,
  input band6_rx_rst_n,
  input [47:0] band6_lane_data,
  input band6_lane_valid,
  input band7_rx_clk,
  input band7_rx_rst_n,
  input [47:0] band7_lane_data,
  input band7_lane_valid,
  input acq_clk,
  input acq_rst_n,
  output [255:0] comp_data,
  output reg comp_valid,
  input comp_ready,
  input [31:0] cfg_in_data,
  input cfg_in_valid,
  output reg cfg_in_ready,
  output [31:0] cfg_out_data,
  output cfg_out_valid,
  input cfg_out_ready,
  input scan_clk,
  input scan_mode,
  input scan_en,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  reg [31:0] header;
  reg [8:0] left;
  reg [7:0] position;
  reg [23:0] lo_phase;
  wire [7:0] address = header[23:16] + position - 8'd1;

  assign comp_data = 256'd0;
  assign scan_out = 8'd0;
  assign cfg_out_valid = left != 9'd0;
  assign cfg_out_data = position == 8'd0 ? header : address == 8'h12 ? {8'd0, lo_phase} : 32'd0;

  always @(posedge core_clk)
    lo_phase <= lo_phase;

  always @(posedge acq_clk or negedge acq_rst_n)
    if (!acq_rst_n)
      comp_valid <= 1'b0;
    else
      comp_valid <= 1'b1;

  // Read packets only, answered with the header and then one word per register
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      cfg_in_ready <= 1'b0;
      header <= 32'd0;
      left <= 9'd0;
      position <= 8'd0;
    end else if (cfg_out_valid) begin
      cfg_in_ready <= 1'b0;
      if (cfg_out_ready) begin
        left <= left - 9'd1;
        position <= position + 8'd1;
      end
    end else if (cfg_in_valid && cfg_in_ready) begin
      cfg_in_ready <= 1'b0;
      header <= cfg_in_data;
      left <= cfg_in_data[31:28] == 4'd2 ? {1'b0, cfg_in_data[7:0]} + 9'd1 : 9'd0;
      position <= 8'd0;
    end else begin
      cfg_in_ready <= 1'b1;
    end
endmodule
