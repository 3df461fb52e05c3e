// The fusion estimator forms the LO phase of a window as the weighted sum of
// the eight unwrapped tone phases, shifted down by 15 bits and taken to 24
// bits. A window comes once in 16 cycles, so four multipliers take bands 0
// to 3 in the first cycle and bands 4 to 7 in the second, and one adder tree
// sums each half. The halves are added in the fourth cycle, and the data
// registers run on a gated clock that is open only for these cycles.
module brc_fusion (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       tone_valid,
  input  logic [7:0][23:0] tone_phase,
  input  logic [7:0][15:0] weight,
  output logic [23:0]      lo_phase,
  output logic [7:0]       lo_valid
);

  // Only bits 38:15 of the sum are kept, so it is formed modulo 2**39
  localparam int SUM_WIDTH = 39;

  // Valid pipelines. Any band's tone phase starts the sum, and each band
  // gets lo_valid only for a window of its own, which matters while the
  // bands are not aligned.
  logic            any_valid;
  logic [2:0]      stage_valid;
  logic [3:0][7:0] band_valid;

  assign any_valid = |tone_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      band_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], any_valid};
      band_valid <= {band_valid[2:0], tone_valid};
    end
  end

  assign lo_valid = band_valid[3];

  // Clock gate, open from the tone phase to the last sum
  logic enable;
  logic gated_clk;

  assign enable = any_valid | (|stage_valid) | ~rst_n;

  brc_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Bands 4 to 7 wait one cycle for the multipliers
  logic [3:0][23:0] phase_held;

  always_ff @(posedge gated_clk) begin
    phase_held <= tone_phase[7:4];
  end

  // Partial products, each product split at bit 12 of the tone phase. The
  // weights are those of the window, also when a commit lands with it. The
  // sum is kept modulo 2**39, so the high product needs 27 of its 28 bits.
  logic               second_half;
  logic signed [28:0] product_low [4];
  logic signed [26:0] product_high [4];

  assign second_half = stage_valid[0];

  for (genvar lane = 0; lane < 4; lane++) begin : g_product
    logic signed [15:0] factor;
    logic        [23:0] phase;
    logic signed [12:0] phase_low;
    logic signed [11:0] phase_high;

    assign factor = second_half ? weight[lane+4] : weight[lane];
    assign phase = second_half ? phase_held[lane] : tone_phase[lane];
    assign phase_low = {1'b0, phase[11:0]};
    assign phase_high = phase[23:12];

    always_ff @(posedge gated_clk) begin
      product_low[lane] <= factor * phase_low;
      product_high[lane] <= 27'(factor * phase_high);
    end
  end

  // Sum of a half, then of both halves
  logic signed [SUM_WIDTH-1:0] half_sum;
  logic signed [SUM_WIDTH-1:0] first_sum;
  logic signed [SUM_WIDTH-1:0] second_sum;
  logic        [23:0]          lo_next;

  always_comb begin
    half_sum = '0;
    for (int lane = 0; lane < 4; lane++) begin
      half_sum = half_sum + SUM_WIDTH'(product_low[lane]) + (SUM_WIDTH'(product_high[lane]) <<< 12);
    end
  end

  always_ff @(posedge gated_clk) begin
    second_sum <= half_sum;
    first_sum <= second_sum;
  end

  assign lo_next = 24'((first_sum + second_sum) >>> 15);

  // The result has a gate of its own, so that it holds the last L(w) for
  // the LO_PHASE register between windows.
  logic result_enable;
  logic result_clk;

  assign result_enable = stage_valid[2] | ~rst_n;

  brc_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      lo_phase <= '0;
    end else begin
      lo_phase <= lo_next;
    end
  end

endmodule
