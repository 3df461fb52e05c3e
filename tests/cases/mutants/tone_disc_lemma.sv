// Original read side with tone discriminator alone. The integrator dumps
// only an odd number of cycles after it last loaded its tag, because the
// read side gives every window its 16 samples in 16 cycles, or starts a new
// window with sample_first.
module tone_disc_lemma (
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
  input  logic [23:0] nco_freq_next,
  input  logic [15:0] tone_cal
);

  logic original_done;
  logic original_valid;
  logic original_start;
  logic original_tag;

  original u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .go               (go),
    .hunt             (hunt),
    .buf_data         (buf_data),
    .buf_marker       (buf_marker),
    .buf_nonempty     (buf_nonempty),
    .buf_count        (buf_count),
    .buf_clear        (buf_clear),
    .commit           (commit),
    .nco_freq_next    (nco_freq_next),
    .tone_cal         (tone_cal),
    .probe_sum_done   (original_done),
    .probe_mix3_valid (original_valid),
    .probe_mix3_start (original_start),
    .probe_sum_tag    (original_tag)
  );

  // Parity of cycles since the integrator loaded its tag
  logic parity = 1'b0;

  always_ff @(posedge clk) begin
    parity <= (original_valid & original_start) ? 1'b0 : ~parity;
  end

  always_comb begin
    assert (!original_done || parity);
  end

endmodule
