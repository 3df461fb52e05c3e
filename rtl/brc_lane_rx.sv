// Lane input registers, marker detection and rx reset synchronizer
module brc_lane_rx (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        scan_mode,
  input  logic [47:0] lane_data,
  input  logic        lane_valid,
  output logic        wr_rst_n,
  output logic        wr_valid,
  output logic [47:0] wr_data,
  output logic        wr_marker
);

  localparam logic [47:0] MARKER_WORD = {4{12'h800}};

  brc_reset_sync u_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (wr_rst_n)
  );

  // Input registers
  always_ff @(posedge rx_clk) begin
    wr_data <= lane_data;
  end

  always_ff @(posedge rx_clk) begin
    if (!wr_rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= lane_valid;
    end
  end

  // Marker detection
  assign wr_marker = wr_data == MARKER_WORD;

endmodule
