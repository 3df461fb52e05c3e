// Original and mutated read side with tone discriminator, with equal outputs
// asserted in every cycle. Registers start at zero and every input is free,
// the buffer's included. The scan enable stays low, as in function.
//
// The mutant clears bit 26 of the q sum in every cycle without an add. We
// assert with the outputs that both sums are equal after an add, that a
// valid window is the same in every CORDIC stage, and that the unwrap's last
// differences are equal once a window has left the CORDIC after the last
// reset, since a reset loads the CORDIC and the unwrap with the held sums.
// The three facts of window_sum_lemma.sv are assumed, so the induction
// needs no window arithmetic.
module window_sum_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        go,
  input  logic        hunt,
  input  logic [47:0] buf_data,
  input  logic        buf_marker,
  input  logic        buf_nonempty,
  input  logic [5:0]  buf_count,
  input  logic        buf_clear,
  input  logic        commit,
  input  logic [23:0] nco_freq_shadow,
  input  logic [15:0] tone_cal
);

  localparam int STAGES = 7;

  logic [88:0] out_original;
  logic [88:0] out_mutant;
  logic        original_valid;
  logic        original_start;
  logic        original_done;
  logic        original_first;
  logic [27:0] original_sum;
  logic [27:0] mutant_sum;
  logic [15:0] original_difference;
  logic [15:0] mutant_difference;
  logic        original_dump;
  logic [7:0]  stage_valid;
  logic [STAGES*62-1:0] original_vectors;
  logic [STAGES*62-1:0] mutant_vectors;
  logic [15:0] original_phase;
  logic [15:0] mutant_phase;

  original u_original (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .go                    (go),
    .hunt                  (hunt),
    .buf_data              (buf_data),
    .buf_marker            (buf_marker),
    .buf_nonempty          (buf_nonempty),
    .buf_count             (buf_count),
    .buf_clear             (buf_clear),
    .commit                (commit),
    .nco_freq_shadow         (nco_freq_shadow),
    .tone_cal              (tone_cal),
    .buf_take              (out_original[0]),
    .sample_valid          (out_original[1]),
    .sample_first          (out_original[2]),
    .sample_i              (out_original[14:3]),
    .sample_q              (out_original[26:15]),
    .sample_marker         (out_original[27]),
    .algn_ready            (out_original[28]),
    .buf_error             (out_original[29]),
    .occupancy             (out_original[35:30]),
    .state_run             (out_original[36]),
    .state_hold            (out_original[37]),
    .state_clear           (out_original[38]),
    .tone_phase            (out_original[62:39]),
    .tone_valid            (out_original[63]),
    .tone_commit           (out_original[64]),
    .unwrapped             (out_original[88:65]),
    .probe_mix3_valid      (original_valid),
    .probe_mix3_start      (original_start),
    .probe_angle_done      (original_done),
    .probe_angle_first     (original_first),
    .probe_sum_q           (original_sum),
    .probe_difference_last (original_difference),
    .probe_sum_done        (original_dump),
    .probe_valid_0         (stage_valid[0]),
    .probe_valid_1         (stage_valid[1]),
    .probe_valid_2         (stage_valid[2]),
    .probe_valid_3         (stage_valid[3]),
    .probe_valid_4         (stage_valid[4]),
    .probe_valid_5         (stage_valid[5]),
    .probe_valid_6         (stage_valid[6]),
    .probe_valid_7         (stage_valid[7]),
    .probe_x_0             (original_vectors[20:0]),
    .probe_y_0             (original_vectors[41:21]),
    .probe_z_0             (original_vectors[61:42]),
    .probe_x_1             (original_vectors[82:62]),
    .probe_y_1             (original_vectors[103:83]),
    .probe_z_1             (original_vectors[123:104]),
    .probe_x_2             (original_vectors[144:124]),
    .probe_y_2             (original_vectors[165:145]),
    .probe_z_2             (original_vectors[185:166]),
    .probe_x_3             (original_vectors[206:186]),
    .probe_y_3             (original_vectors[227:207]),
    .probe_z_3             (original_vectors[247:228]),
    .probe_x_4             (original_vectors[268:248]),
    .probe_y_4             (original_vectors[289:269]),
    .probe_z_4             (original_vectors[309:290]),
    .probe_x_5             (original_vectors[330:310]),
    .probe_y_5             (original_vectors[351:331]),
    .probe_z_5             (original_vectors[371:352]),
    .probe_x_6             (original_vectors[392:372]),
    .probe_y_6             (original_vectors[413:393]),
    .probe_z_6             (original_vectors[433:414]),
    .probe_phase           (original_phase)
  );

  mutant u_mutant (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .go                    (go),
    .hunt                  (hunt),
    .buf_data              (buf_data),
    .buf_marker            (buf_marker),
    .buf_nonempty          (buf_nonempty),
    .buf_count             (buf_count),
    .buf_clear             (buf_clear),
    .commit                (commit),
    .nco_freq_shadow         (nco_freq_shadow),
    .tone_cal              (tone_cal),
    .buf_take              (out_mutant[0]),
    .sample_valid          (out_mutant[1]),
    .sample_first          (out_mutant[2]),
    .sample_i              (out_mutant[14:3]),
    .sample_q              (out_mutant[26:15]),
    .sample_marker         (out_mutant[27]),
    .algn_ready            (out_mutant[28]),
    .buf_error             (out_mutant[29]),
    .occupancy             (out_mutant[35:30]),
    .state_run             (out_mutant[36]),
    .state_hold            (out_mutant[37]),
    .state_clear           (out_mutant[38]),
    .tone_phase            (out_mutant[62:39]),
    .tone_valid            (out_mutant[63]),
    .tone_commit           (out_mutant[64]),
    .unwrapped             (out_mutant[88:65]),
    .probe_sum_q           (mutant_sum),
    .probe_difference_last (mutant_difference),
    .probe_x_0             (mutant_vectors[20:0]),
    .probe_y_0             (mutant_vectors[41:21]),
    .probe_z_0             (mutant_vectors[61:42]),
    .probe_x_1             (mutant_vectors[82:62]),
    .probe_y_1             (mutant_vectors[103:83]),
    .probe_z_1             (mutant_vectors[123:104]),
    .probe_x_2             (mutant_vectors[144:124]),
    .probe_y_2             (mutant_vectors[165:145]),
    .probe_z_2             (mutant_vectors[185:166]),
    .probe_x_3             (mutant_vectors[206:186]),
    .probe_y_3             (mutant_vectors[227:207]),
    .probe_z_3             (mutant_vectors[247:228]),
    .probe_x_4             (mutant_vectors[268:248]),
    .probe_y_4             (mutant_vectors[289:269]),
    .probe_z_4             (mutant_vectors[309:290]),
    .probe_x_5             (mutant_vectors[330:310]),
    .probe_y_5             (mutant_vectors[351:331]),
    .probe_z_5             (mutant_vectors[371:352]),
    .probe_x_6             (mutant_vectors[392:372]),
    .probe_y_6             (mutant_vectors[413:393]),
    .probe_z_6             (mutant_vectors[433:414]),
    .probe_phase           (mutant_phase)
  );

  // An add in the last cycle, and no window done since the last reset
  logic summed = 1'b0;
  logic fresh = 1'b0;

  always_ff @(posedge clk) begin
    summed <= original_valid;
    fresh <= !rst_n | (fresh & !original_done);
  end

  // A valid window is the same in both versions in every CORDIC stage
  logic same_windows;

  always_comb begin
    same_windows = !stage_valid[7] || original_phase == mutant_phase;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (stage_valid[stage] && original_vectors[62*stage +: 62] != mutant_vectors[62*stage +: 62]) begin
        same_windows = 1'b0;
      end
    end
  end

  always_comb begin
    assume (!(original_valid && !original_start) || summed);
    assume (!original_dump || summed);
    assume (!(fresh && rst_n && original_done) || original_first);
    assert ((out_original == out_mutant) && (!summed || original_sum == mutant_sum) &&
            (fresh || original_difference == mutant_difference) && same_windows);
  end

endmodule
