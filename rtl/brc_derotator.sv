// Derotator of one band.
// Samples wait 48 cycles in a delay line while the fused LO phase of their
// window comes back from the top. The correction angle (static phase minus
// harmonic times LO phase) gives a sine and cosine that are scaled by the
// gain into a rotation coefficient, which takes effect exactly when the
// window's first sample leaves the delay line. While corr_hold is set, the
// LO phase is ignored and the coefficient in use stays. Each sample is then
// rotated, rounded and saturated to 12 bits.
module brc_derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Sample stream
  input  logic               sample_valid,
  input  logic               sample_marker,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,

  // Correction loop
  input  logic               tone_commit,
  input  logic               lo_valid,
  input  logic        [15:0] lo_phase,

  // Settings
  input  logic        [3:0]  harmonic,
  input  logic        [15:0] static_phase,
  input  logic        [15:0] gain,
  input  logic               corr_hold,

  // Corrected sample port
  output logic        [23:0] smp_data,
  output logic               smp_marker
);

  localparam int DELAY = 48;

  // Delay line
  // The line is four banks of 12 stages and an output register. A sample
  // goes into the bank whose turn it is, and a bank shifts only on its own
  // turn, every fourth cycle, so each stage is clocked a quarter as often as
  // in a plain shift register. After 11 more shifts of its bank the sample
  // is in the bank's last stage, and 47 cycles after it was written the
  // output register takes it, from the bank whose turn comes next.
  //
  // Each stage's data and each bank's flags have a clock gate of their own,
  // 24 registers each. A gate then drives its registers without a buffer,
  // as a leaf of the clock tree does, and the gated registers arrive with
  // the others. Larger groups put a subtree under every gate, which moved
  // the mean clock arrival that the port budgets count from.
  localparam int BANKS = 4;
  localparam int DEPTH = DELAY / BANKS;

  logic [BANKS-1:0] bank_turn;
  logic [BANKS-1:0] bank_next;
  logic [23:0]      last_data [BANKS];
  logic             last_valid [BANKS];
  logic             last_marker [BANKS];

  // The turn passes to the next bank. A fresh turn enters at bank 0 only
  // when banks 0 to 2 are idle, so a pattern left by a scan load becomes a
  // single turn again within three cycles.
  assign bank_next = {bank_turn[BANKS-2:0], ~|bank_turn[BANKS-2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_turn <= BANKS'(1);
    end else begin
      bank_turn <= bank_next;
    end
  end

  // A reset that is still unknown disables the check too, as in a simulation from X.
  one_turn : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot(bank_turn));

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic stage_valid [DEPTH];
    logic stage_marker [DEPTH];
    logic flag_clk;

    brc_clock_gate u_flag_gate (
      .clk       (clk),
      .enable    (bank_turn[b] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      if (!rst_n) begin
        for (int k = 0; k < DEPTH; k++) begin
          stage_valid[k] <= 1'b0;
          stage_marker[k] <= 1'b0;
        end
      end else begin
        stage_valid[0] <= sample_valid;
        stage_marker[0] <= sample_marker;
        for (int k = 1; k < DEPTH; k++) begin
          stage_valid[k] <= stage_valid[k-1];
          stage_marker[k] <= stage_marker[k-1];
        end
      end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_stage
      logic [23:0] data_q;
      logic        stage_clk;

      brc_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (bank_turn[b] | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      if (k == 0) begin : g_head
        always_ff @(posedge stage_clk) begin
          data_q <= {sample_q, sample_i};
        end
      end else begin : g_next
        always_ff @(posedge stage_clk) begin
          data_q <= g_stage[k-1].data_q;
        end
      end
    end

    assign last_data[b] = g_stage[DEPTH-1].data_q;
    assign last_valid[b] = stage_valid[DEPTH-1];
    assign last_marker[b] = stage_marker[DEPTH-1];
  end

  // Delay line output register
  logic [23:0] bank_data;
  logic        bank_valid;
  logic        bank_marker;
  logic [23:0] delayed_data;
  logic        delayed_valid;
  logic        delayed_marker;

  always_comb begin
    bank_data = 24'd0;
    bank_valid = 1'b0;
    bank_marker = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      bank_data = bank_data | (bank_next[b] ? last_data[b] : 24'd0);
      bank_valid = bank_valid | (bank_next[b] & last_valid[b]);
      bank_marker = bank_marker | (bank_next[b] & last_marker[b]);
    end
  end

  always_ff @(posedge clk) begin
    delayed_data <= bank_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
      delayed_marker <= 1'b0;
    end else begin
      delayed_valid <= bank_valid;
      delayed_marker <= bank_marker;
    end
  end

  // Settings in use
  // A window with new settings shows tone_commit 7 cycles before its LO
  // phase arrives, and the previous window has left the correction stages by
  // then. The settings are taken over at tone_commit, so the stages below
  // need no tag and no multiplexer.
  logic [3:0]  harmonic_use;
  logic [15:0] static_use;
  logic [15:0] gain_use;
  logic        settings_clk;

  brc_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (tone_commit | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      harmonic_use <= 4'd0;
      static_use <= 16'd0;
      gain_use <= 16'h4000;
    end else begin
      harmonic_use <= harmonic;
      static_use <= static_phase;
      gain_use <= gain;
    end
  end

  // Harmonic multiply, partial sums
  logic [15:0] harmonic_low;
  logic [15:0] harmonic_high;
  logic [15:0] partial_low;
  logic [15:0] partial_high;
  logic        partial_valid;
  logic        partial_clk;

  assign harmonic_low = (harmonic_use[0] ? lo_phase : 16'd0) + (harmonic_use[1] ? {lo_phase[14:0], 1'b0} : 16'd0);
  assign harmonic_high = (harmonic_use[2] ? {lo_phase[13:0], 2'b0} : 16'd0) + (harmonic_use[3] ? {lo_phase[12:0], 3'b0} : 16'd0);

  // The partial sums' gate keeps lo_valid as its enable during a hold,
  // because nothing reads them without partial_valid. That keeps the metal
  // change to one gate.
  brc_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (lo_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low <= harmonic_low;
    partial_high <= harmonic_high;
  end

  // Harmonic multiply, product
  logic [15:0] harmonic_product;
  logic        harmonic_product_valid;
  logic        harmonic_product_clk;

  brc_clock_gate u_harmonic_product_gate (
    .clk       (clk),
    .enable    (partial_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (harmonic_product_clk)
  );

  always_ff @(posedge harmonic_product_clk) begin
    harmonic_product <= partial_low + partial_high;
  end

  // Correction register, only the table address c[15:6] is kept
  logic [9:0]  correction;
  logic        correction_valid;
  logic        correction_clk;

  brc_clock_gate u_correction_gate (
    .clk       (clk),
    .enable    (harmonic_product_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    correction <= 10'((static_use - harmonic_product) >> 6);
  end

  // Sine and cosine
  logic signed [11:0] table_cos;
  logic signed [11:0] table_sin;
  logic signed [11:0] trig_cos;
  logic signed [11:0] trig_sin;
  logic               trig_valid;
  logic               trig_clk;

  brc_trig_table u_table (
    .address (correction),
    .cosine  (table_cos),
    .sine    (table_sin)
  );

  brc_clock_gate u_trig_gate (
    .clk       (clk),
    .enable    (correction_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (trig_clk)
  );

  always_ff @(posedge trig_clk) begin
    trig_cos <= table_cos;
    trig_sin <= table_sin;
  end

  // Gain multiply, partial products with the gain split at bit 8
  logic signed [8:0]  gain_high;
  logic signed [8:0]  gain_low;
  logic signed [19:0] product_cos_low;
  logic signed [19:0] product_sin_low;
  logic signed [19:0] scaled_cos_high;
  logic signed [11:0] scaled_cos_low;
  logic signed [19:0] scaled_sin_high;
  logic signed [11:0] scaled_sin_low;
  logic               scaled_valid;
  logic               scaled_clk;

  assign gain_high = {1'b0, gain_use[15:8]};
  assign gain_low = {1'b0, gain_use[7:0]};

  brc_clock_gate u_scaled_gate (
    .clk       (clk),
    .enable    (trig_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (scaled_clk)
  );

  assign product_cos_low = trig_cos * gain_low;
  assign product_sin_low = trig_sin * gain_low;

  // The low eight bits of the low partial products meet only zeros in the
  // sum below, so they never carry into the coefficient and are not stored.
  always_ff @(posedge scaled_clk) begin
    scaled_cos_high <= trig_cos * gain_high;
    scaled_cos_low <= product_cos_low[19:8];
    scaled_sin_high <= trig_sin * gain_high;
    scaled_sin_low <= product_sin_low[19:8];
  end

  // Gain multiply, coefficient
  logic signed [13:0] coef_re;
  logic signed [13:0] coef_im;
  logic               coef_valid;
  logic               coef_clk;

  brc_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (scaled_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_re <= 14'((21'(scaled_cos_high) + 21'(scaled_cos_low)) >>> 6);
    coef_im <= 14'((21'(scaled_sin_high) + 21'(scaled_sin_low)) >>> 6);
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      harmonic_product_valid <= 1'b0;
      correction_valid <= 1'b0;
      trig_valid <= 1'b0;
      scaled_valid <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      partial_valid <= lo_valid & ~corr_hold;
      harmonic_product_valid <= partial_valid;
      correction_valid <= harmonic_product_valid;
      trig_valid <= correction_valid;
      scaled_valid <= trig_valid;
      coef_valid <= scaled_valid;
    end
  end

  // Alignment registers after the loop, the last one holds the coefficient
  // in use. Only that one is reset, so the rotation sees no unknown value.
  localparam int ALIGN = 6;

  for (genvar a = 0; a < ALIGN; a++) begin : g_align
    logic signed [13:0] source_re;
    logic signed [13:0] source_im;
    logic               source_valid;
    logic signed [13:0] re_q;
    logic signed [13:0] im_q;
    logic               align_clk;

    if (a == 0) begin : g_first
      assign source_re = coef_re;
      assign source_im = coef_im;
      assign source_valid = coef_valid;
    end else begin : g_next
      assign source_re = g_align[a-1].re_q;
      assign source_im = g_align[a-1].im_q;
      assign source_valid = g_align[a-1].g_valid.valid_q;
    end

    brc_clock_gate u_align_gate (
      .clk       (clk),
      .enable    (source_valid | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (align_clk)
    );

    if (a == ALIGN - 1) begin : g_reset
      always_ff @(posedge align_clk) begin
        if (!rst_n) begin
          re_q <= 14'sd0;
          im_q <= 14'sd0;
        end else begin
          re_q <= source_re;
          im_q <= source_im;
        end
      end
    end else begin : g_hold
      always_ff @(posedge align_clk) begin
        re_q <= source_re;
        im_q <= source_im;
      end
    end

    if (a < ALIGN - 1) begin : g_valid
      logic valid_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= source_valid;
        end
      end
    end
  end

  logic signed [13:0] k_re;
  logic signed [13:0] k_im;

  assign k_re = g_align[ALIGN-1].re_q;
  assign k_im = g_align[ALIGN-1].im_q;

  logic signed [11:0] x_i;
  logic signed [11:0] x_q;

  assign x_i = delayed_data[11:0];
  assign x_q = delayed_data[23:12];

  // Rotation, products
  logic signed [25:0] product_i_re;
  logic signed [25:0] product_q_im;
  logic signed [25:0] product_i_im;
  logic signed [25:0] product_q_re;
  logic               product_valid;
  logic               product_marker;

  always_ff @(posedge clk) begin
    product_i_re <= x_i * k_re;
    product_q_im <= x_q * k_im;
    product_i_im <= x_i * k_im;
    product_q_re <= x_q * k_re;
  end

  // Rotation, sums with rounding
  logic signed [15:0] rotated_re;
  logic signed [15:0] rotated_im;
  logic               rotated_valid;
  logic               rotated_marker;

  always_ff @(posedge clk) begin
    rotated_re <= 16'((27'(product_i_re) - 27'(product_q_im) + 27'sd1024) >>> 11);
    rotated_im <= 16'((27'(product_i_im) + 27'(product_q_re) + 27'sd1024) >>> 11);
  end

  // Saturation
  logic signed [11:0] result_i;
  logic signed [11:0] result_q;
  logic signed [11:0] limited_i;
  logic signed [11:0] limited_q;
  logic               limited_valid;
  logic               limited_marker;

  always_comb begin
    if (rotated_re > 16'sd2047) begin
      result_i = 12'sh7ff;
    end else if (rotated_re < -16'sd2048) begin
      result_i = 12'sh800;
    end else begin
      result_i = rotated_re[11:0];
    end
    if (rotated_im > 16'sd2047) begin
      result_q = 12'sh7ff;
    end else if (rotated_im < -16'sd2048) begin
      result_q = 12'sh800;
    end else begin
      result_q = rotated_im[11:0];
    end
  end

  always_ff @(posedge clk) begin
    limited_i <= result_i;
    limited_q <= result_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_marker <= 1'b0;
      rotated_valid <= 1'b0;
      rotated_marker <= 1'b0;
      limited_valid <= 1'b0;
      limited_marker <= 1'b0;
    end else begin
      product_valid <= delayed_valid;
      product_marker <= delayed_marker;
      rotated_valid <= product_valid;
      rotated_marker <= product_marker;
      limited_valid <= rotated_valid;
      limited_marker <= rotated_marker;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_data <= 24'd0;
      smp_marker <= 1'b0;
    end else begin
      smp_data <= limited_valid ? {limited_q, limited_i} : 24'd0;
      smp_marker <= limited_valid & limited_marker;
    end
  end

endmodule
