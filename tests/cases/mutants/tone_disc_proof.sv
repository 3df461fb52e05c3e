// Original and mutated read side with tone discriminator, with equal outputs
// asserted in every cycle. Registers start at zero and every input is free,
// the buffer's included. The scan enable stays low, as in function.
//
// The mutant's tag toggles in every cycle that does not load it. We keep the
// parity of cycles since the last load and assert with the outputs that the
// mutant's stored tag is the original tag XOR that parity. That the parity
// is odd whenever the integrator dumps is a fact of the original alone,
// proved in tone_disc_lemma.sv and assumed here, so the induction needs no
// window arithmetic.
module tone_disc_proof (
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

  logic [88:0] out_original;
  logic [88:0] out_mutant;
  logic        original_done;
  logic        original_valid;
  logic        original_start;
  logic        original_tag;
  logic        mutant_stored;

  original u_original (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .go                   (go),
    .hunt                 (hunt),
    .buf_data             (buf_data),
    .buf_marker           (buf_marker),
    .buf_nonempty         (buf_nonempty),
    .buf_count            (buf_count),
    .buf_clear            (buf_clear),
    .commit               (commit),
    .nco_freq_shadow        (nco_freq_shadow),
    .tone_cal             (tone_cal),
    .buf_take             (out_original[0]),
    .sample_valid         (out_original[1]),
    .sample_first         (out_original[2]),
    .sample_i             (out_original[14:3]),
    .sample_q             (out_original[26:15]),
    .sample_marker        (out_original[27]),
    .algn_ready           (out_original[28]),
    .buf_error            (out_original[29]),
    .occupancy            (out_original[35:30]),
    .state_run            (out_original[36]),
    .state_hold           (out_original[37]),
    .state_clear          (out_original[38]),
    .tone_phase           (out_original[62:39]),
    .tone_valid           (out_original[63]),
    .tone_commit          (out_original[64]),
    .unwrapped            (out_original[88:65]),
    .probe_sum_done       (original_done),
    .probe_mix3_valid     (original_valid),
    .probe_mix3_start     (original_start),
    .probe_sum_tag        (original_tag)
  );

  mutant u_mutant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .go                   (go),
    .hunt                 (hunt),
    .buf_data             (buf_data),
    .buf_marker           (buf_marker),
    .buf_nonempty         (buf_nonempty),
    .buf_count            (buf_count),
    .buf_clear            (buf_clear),
    .commit               (commit),
    .nco_freq_shadow        (nco_freq_shadow),
    .tone_cal             (tone_cal),
    .buf_take             (out_mutant[0]),
    .sample_valid         (out_mutant[1]),
    .sample_first         (out_mutant[2]),
    .sample_i             (out_mutant[14:3]),
    .sample_q             (out_mutant[26:15]),
    .sample_marker        (out_mutant[27]),
    .algn_ready           (out_mutant[28]),
    .buf_error            (out_mutant[29]),
    .occupancy            (out_mutant[35:30]),
    .state_run            (out_mutant[36]),
    .state_hold           (out_mutant[37]),
    .state_clear          (out_mutant[38]),
    .tone_phase           (out_mutant[62:39]),
    .tone_valid           (out_mutant[63]),
    .tone_commit          (out_mutant[64]),
    .unwrapped            (out_mutant[88:65]),
    .probe_sum_tag_stored (mutant_stored)
  );

  // Parity of cycles since the integrator loaded its tag
  logic parity = 1'b0;

  always_ff @(posedge clk) begin
    parity <= (original_valid & original_start) ? 1'b0 : ~parity;
  end

  always_comb begin
    assume (!original_done || parity);
    assert ((out_original == out_mutant) && (mutant_stored == (original_tag ^ parity)));
  end

endmodule
