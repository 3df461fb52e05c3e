// Original read side with tone discriminator alone. The integrator adds to
// a running sum only in the cycle after another add, because the read side
// gives every window its 16 samples in 16 cycles or starts a new one with
// sample_first, and it dumps in the cycle after its last add. After a core
// reset, the first window that leaves the CORDIC is a first window, whose
// unwrap does not read the last difference.
module window_sum_lemma (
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

  logic original_valid;
  logic original_start;
  logic original_done;
  logic original_first;
  logic original_dump;

  original u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .go                (go),
    .hunt              (hunt),
    .buf_data          (buf_data),
    .buf_marker        (buf_marker),
    .buf_nonempty      (buf_nonempty),
    .buf_count         (buf_count),
    .buf_clear         (buf_clear),
    .commit            (commit),
    .nco_freq_shadow     (nco_freq_shadow),
    .tone_cal          (tone_cal),
    .probe_mix3_valid  (original_valid),
    .probe_mix3_start  (original_start),
    .probe_angle_done  (original_done),
    .probe_angle_first (original_first),
    .probe_sum_done    (original_dump)
  );

  // An add in the last cycle, and no window done since the last reset
  logic summed = 1'b0;
  logic fresh = 1'b0;

  always_ff @(posedge clk) begin
    summed <= original_valid;
    fresh <= !rst_n | (fresh & !original_done);
  end

  always_comb begin
    assert (!(original_valid && !original_start) || summed);
    assert (!original_dump || summed);
    assert (!(fresh && rst_n && original_done) || original_first);
  end

endmodule
