// Reference-tone discriminator of one band.
// Each sample is mixed with the band's NCO so that the reference tone lands
// at DC, and the products of every 16-sample window are summed with the
// marker samples left out. The CORDIC turns each window sum into a phase,
// which is unwrapped against the calibrated tone phase and sent out once a
// window. A window that starts with newly committed settings carries a tag
// from its first sample to its tone_valid, so every stage switches exactly
// at that window.
module brc_tone_disc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Sample stream
  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic               sample_marker,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,

  // Settings
  input  logic               commit,
  input  logic        [23:0] nco_freq_shadow,
  input  logic        [15:0] tone_cal,

  // Tone phase port, and the last phase for reads
  output logic        [23:0] tone_phase,
  output logic               tone_valid,
  output logic               tone_commit,
  output logic        [23:0] unwrapped
);

  // Window position and commit tag
  logic [3:0]  window_count;
  logic [3:0]  position;
  logic        window_start;
  logic        window_end;
  logic        tag_pending;
  logic        window_tag;

  assign position = sample_first ? 4'd0 : window_count;
  assign window_start = sample_valid & (position == 4'd0);
  assign window_end = sample_valid & (position == 4'd15);
  assign window_tag = window_start & (commit | tag_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= 4'd0;
      tag_pending <= 1'b0;
    end else begin
      if (sample_valid) begin
        window_count <= position + 4'd1;
      end
      tag_pending <= (tag_pending | commit) & ~window_start;
    end
  end

  // NCO
  logic [23:0] nco_phase;
  logic [23:0] phase_now;
  logic [23:0] freq_use;
  logic [23:0] freq_now;
  logic        freq_clk;

  assign phase_now = sample_first ? 24'd0 : nco_phase;
  assign freq_now = window_tag ? nco_freq_shadow : freq_use;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      nco_phase <= phase_now + freq_now;
    end
  end

  brc_clock_gate u_freq_gate (
    .clk       (clk),
    .enable    (window_tag | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (freq_clk)
  );

  always_ff @(posedge freq_clk) begin
    if (!rst_n) begin
      freq_use <= 24'd0;
    end else begin
      freq_use <= nco_freq_shadow;
    end
  end

  // Mix stage 1: table
  logic signed [11:0] table_cos;
  logic signed [11:0] table_sin;
  logic signed [11:0] mix1_cos;
  logic signed [11:0] mix1_sin;
  logic signed [11:0] mix1_i;
  logic signed [11:0] mix1_q;
  logic               mix1_valid;
  logic               mix1_marker;
  logic               mix1_start;
  logic               mix1_end;
  logic               mix1_first;
  logic               mix1_tag;

  brc_trig_table u_table (
    .address (phase_now[23:14]),
    .cosine  (table_cos),
    .sine    (table_sin)
  );

  always_ff @(posedge clk) begin
    mix1_cos <= table_cos;
    mix1_sin <= table_sin;
    mix1_i <= sample_i;
    mix1_q <= sample_q;
    mix1_marker <= sample_marker;
    mix1_start <= window_start;
    mix1_end <= window_end;
    mix1_first <= sample_first;
    mix1_tag <= window_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mix1_valid <= 1'b0;
    end else begin
      mix1_valid <= sample_valid;
    end
  end

  // Mix stage 2: products
  logic signed [23:0] mix2_ic;
  logic signed [23:0] mix2_qs;
  logic signed [23:0] mix2_qc;
  logic signed [23:0] mix2_is;
  logic               mix2_valid;
  logic               mix2_marker;
  logic               mix2_start;
  logic               mix2_end;
  logic               mix2_first;
  logic               mix2_tag;

  always_ff @(posedge clk) begin
    mix2_ic <= mix1_i * mix1_cos;
    mix2_qs <= mix1_q * mix1_sin;
    mix2_qc <= mix1_q * mix1_cos;
    mix2_is <= mix1_i * mix1_sin;
    mix2_marker <= mix1_marker;
    mix2_start <= mix1_start;
    mix2_end <= mix1_end;
    mix2_first <= mix1_first;
    mix2_tag <= mix1_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mix2_valid <= 1'b0;
    end else begin
      mix2_valid <= mix1_valid;
    end
  end

  // Mix stage 3: sums
  logic signed [23:0] mix3_i;
  logic signed [23:0] mix3_q;
  logic               mix3_valid;
  logic               mix3_marker;
  logic               mix3_start;
  logic               mix3_end;
  logic               mix3_first;
  logic               mix3_tag;

  always_ff @(posedge clk) begin
    mix3_i <= mix2_ic + mix2_qs;
    mix3_q <= mix2_qc - mix2_is;
    mix3_marker <= mix2_marker;
    mix3_start <= mix2_start;
    mix3_end <= mix2_end;
    mix3_first <= mix2_first;
    mix3_tag <= mix2_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mix3_valid <= 1'b0;
    end else begin
      mix3_valid <= mix2_valid;
    end
  end

  // Integrate and dump
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic signed [27:0] add_i;
  logic signed [27:0] add_q;
  logic               sum_done;
  logic               sum_first;
  logic               sum_tag;

  assign add_i = mix3_marker ? 28'sd0 : 28'(mix3_i);
  assign add_q = mix3_marker ? 28'sd0 : 28'(mix3_q);

  always_ff @(posedge clk) begin
    if (mix3_valid) begin
      sum_i <= (mix3_start ? 28'sd0 : sum_i) + add_i;
      sum_q <= (mix3_start ? 28'sd0 : sum_q) + add_q;
    end
    if (mix3_valid & mix3_start) begin
      sum_first <= mix3_first;
      sum_tag <= mix3_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= mix3_valid & mix3_end;
    end
  end

  // Arctangent
  logic        angle_done;
  logic [15:0] angle;
  logic        angle_first;
  logic        angle_tag;

  brc_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (sum_done),
    .start_x   (sum_i[27:9]),
    .start_y   (sum_q[27:9]),
    .first_in  (sum_first),
    .tag_in    (sum_tag),
    .done      (angle_done),
    .phase     (angle),
    .first_out (angle_first),
    .tag_out   (angle_tag)
  );

  // Calibrated tone phase in use
  // The window before a tagged one has passed the unwrap when the tagged sum
  // enters the CORDIC, so TONE_CAL is taken over there.
  logic [15:0] cal_use;
  logic        cal_clk;

  brc_clock_gate u_cal_gate (
    .clk       (clk),
    .enable    ((sum_done & sum_tag) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (cal_clk)
  );

  always_ff @(posedge cal_clk) begin
    if (!rst_n) begin
      cal_use <= 16'd0;
    end else begin
      cal_use <= tone_cal;
    end
  end

  // Unwrap
  logic [15:0] difference;
  logic [15:0] difference_last;
  logic [15:0] step;
  logic        unwrapped_valid;
  logic        unwrapped_tag;
  logic        unwrap_clk;

  assign difference = angle - cal_use;
  assign step = difference - difference_last;

  brc_clock_gate u_unwrap_gate (
    .clk       (clk),
    .enable    (angle_done | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (unwrap_clk)
  );

  always_ff @(posedge unwrap_clk) begin
    if (!rst_n) begin
      unwrapped <= 24'd0;
    end else if (angle_first) begin
      unwrapped <= {{8{difference[15]}}, difference};
    end else begin
      unwrapped <= unwrapped + {{8{step[15]}}, step};
    end
    difference_last <= difference;
    unwrapped_tag <= angle_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unwrapped_valid <= 1'b0;
    end else begin
      unwrapped_valid <= angle_done;
    end
  end

  // Output register
  logic output_clk;

  brc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (unwrapped_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      tone_phase <= 24'd0;
    end else begin
      tone_phase <= unwrapped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
      tone_commit <= 1'b0;
    end else begin
      tone_valid <= unwrapped_valid;
      tone_commit <= unwrapped_valid & unwrapped_tag;
    end
  end

endmodule
