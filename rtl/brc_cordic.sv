// CORDIC vectoring arctangent of a window sum, two iterations a cycle.
// The angle of every stage is picked from sums of its two angle constants,
// worked out from the stage input, so that only the direction bits arrive
// late. The first stage forms its first iteration directly from the window
// sums, which folds the prerotation into it.
module brc_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [18:0] start_x,
  input  logic signed [18:0] start_y,
  input  logic               first_in,
  input  logic               tag_in,
  output logic               done,
  output logic        [15:0] phase,
  output logic               first_out,
  output logic               tag_out
);

  import brc_tables_pkg::CORDIC_ANGLE;

  localparam int STAGES = 8;
  localparam logic [19:0] HALF_TURN = 20'h80000;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam logic [19:0] ANGLE_EVEN = 20'(CORDIC_ANGLE[2 * s]);
    localparam logic [19:0] ANGLE_ODD = 20'(CORDIC_ANGLE[2 * s + 1]);

    logic signed [20:0] y_mid;
    logic               even_up;
    logic        [19:0] angle_up;
    logic        [19:0] angle_down;
    logic               first_in_stage;
    logic               tag_in_stage;
    logic               valid_in;
    logic               first_q;
    logic               tag_q;
    logic               valid_q;
    logic               gated_clk;

    if (s == 0) begin : g_prerotate
      // Prerotation and iteration 0
      // With x = f*X0 and y = f*Y0, f the sign that turns x positive,
      // iteration 0 yields one of +-(X0+Y0) and +-(X0-Y0).
      logic signed [20:0] x_start;
      logic signed [20:0] y_start;
      logic signed [20:0] sum;
      logic signed [20:0] sum_negated;
      logic signed [20:0] difference;
      logic signed [20:0] difference_negated;
      logic               flip;
      logic               y_zero;
      logic signed [20:0] x_mid;

      assign x_start = {{2{start_x[18]}}, start_x};
      assign y_start = {{2{start_y[18]}}, start_y};
      assign sum = x_start + y_start;
      assign sum_negated = -x_start - y_start;
      assign difference = x_start - y_start;
      assign difference_negated = y_start - x_start;
      assign flip = start_x[18];
      assign y_zero = start_y == 19'sd0;
      assign even_up = y_zero | (start_y[18] == flip);

      always_comb begin
        if (even_up) begin
          x_mid = flip ? sum_negated : sum;
          y_mid = flip ? difference : difference_negated;
        end else begin
          x_mid = flip ? difference_negated : difference;
          y_mid = flip ? sum_negated : sum;
        end
      end

      assign angle_up = (flip ? HALF_TURN : 20'd0) + (even_up ? ANGLE_EVEN : -ANGLE_EVEN) + ANGLE_ODD;
      assign angle_down = (flip ? HALF_TURN : 20'd0) + (even_up ? ANGLE_EVEN : -ANGLE_EVEN) - ANGLE_ODD;
      assign first_in_stage = first_in;
      assign tag_in_stage = tag_in;
      assign valid_in = start;
    end else begin : g_chain
      // Iteration 2s
      logic signed [20:0] x_in;
      logic signed [20:0] y_in;
      logic        [19:0] z_in;

      assign x_in = g_stage[s-1].g_vector.x_q;
      assign y_in = g_stage[s-1].g_vector.y_q;
      assign z_in = g_stage[s-1].g_vector.z_q;
      assign even_up = y_in >= 0;
      assign y_mid = even_up ? y_in - (x_in >>> (2 * s)) : y_in + (x_in >>> (2 * s));
      assign angle_up = even_up ? z_in + (ANGLE_EVEN + ANGLE_ODD) : z_in - (ANGLE_EVEN - ANGLE_ODD);
      assign angle_down = even_up ? z_in + (ANGLE_EVEN - ANGLE_ODD) : z_in - (ANGLE_EVEN + ANGLE_ODD);
      assign first_in_stage = g_stage[s-1].first_q;
      assign tag_in_stage = g_stage[s-1].tag_q;
      assign valid_in = g_stage[s-1].valid_q;

      if (s < STAGES - 1) begin : g_x
        logic signed [20:0] x_mid;

        assign x_mid = even_up ? x_in + (y_in >>> (2 * s)) : x_in - (y_in >>> (2 * s));
      end
    end

    brc_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid_in | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      first_q <= first_in_stage;
      tag_q <= tag_in_stage;
    end

    // Iteration 2s+1, the last stage keeps the angle only
    if (s < STAGES - 1) begin : g_vector
      logic signed [20:0] x_mid;
      logic signed [20:0] x_q;
      logic signed [20:0] y_q;
      logic        [19:0] z_q;

      if (s == 0) begin : g_from_sums
        assign x_mid = g_prerotate.x_mid;
      end else begin : g_from_stage
        assign x_mid = g_chain.g_x.x_mid;
      end

      logic signed [20:0] x_next;

      assign x_next = y_mid >= 0 ? x_mid + (y_mid >>> (2 * s + 1)) : x_mid - (y_mid >>> (2 * s + 1));

      always_ff @(posedge gated_clk) begin
        y_q <= y_mid >= 0 ? y_mid - (x_mid >>> (2 * s + 1)) : y_mid + (x_mid >>> (2 * s + 1));
        z_q <= y_mid >= 0 ? angle_up : angle_down;
      end

      // The last stage reads x only shifted right by 14, so its low bits
      // are not stored.
      if (s == STAGES - 2) begin : g_x_top
        logic signed [20:14] x_top_q;

        always_ff @(posedge gated_clk) begin
          x_top_q <= x_next[20:14];
        end

        assign x_q = {x_top_q, 14'd0};
      end else begin : g_x_full
        always_ff @(posedge gated_clk) begin
          x_q <= x_next;
        end
      end
    end else begin : g_angle
      logic [15:0] phase_q;

      always_ff @(posedge gated_clk) begin
        phase_q <= 16'((y_mid >= 0 ? angle_up : angle_down) >> 4);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_in;
      end
    end
  end

  assign done = g_stage[STAGES-1].valid_q;
  assign phase = g_stage[STAGES-1].g_angle.phase_q;
  assign first_out = g_stage[STAGES-1].first_q;
  assign tag_out = g_stage[STAGES-1].tag_q;

endmodule
