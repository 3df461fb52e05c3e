// Original and mutated read side, with equal outputs asserted in every
// cycle, except that the sample register's q half need only be equal while
// sample_valid is set. Registers start at zero and every input is free, the
// buffer's included.
module lane_align_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        go,
  input  logic        hunt,
  input  logic [47:0] buf_data,
  input  logic        buf_marker,
  input  logic        buf_nonempty,
  input  logic [5:0]  buf_count,
  input  logic        buf_clear
);

  logic [38:0] out_original;
  logic [38:0] out_mutant;

  original u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .go            (go),
    .hunt          (hunt),
    .buf_data      (buf_data),
    .buf_marker    (buf_marker),
    .buf_nonempty  (buf_nonempty),
    .buf_count     (buf_count),
    .buf_clear     (buf_clear),
    .buf_take      (out_original[0]),
    .sample_valid  (out_original[1]),
    .sample_first  (out_original[2]),
    .sample_i      (out_original[14:3]),
    .sample_q      (out_original[26:15]),
    .sample_marker (out_original[27]),
    .algn_ready    (out_original[28]),
    .buf_error     (out_original[29]),
    .occupancy     (out_original[35:30]),
    .state_run     (out_original[36]),
    .state_hold    (out_original[37]),
    .state_clear   (out_original[38])
  );

  mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .go            (go),
    .hunt          (hunt),
    .buf_data      (buf_data),
    .buf_marker    (buf_marker),
    .buf_nonempty  (buf_nonempty),
    .buf_count     (buf_count),
    .buf_clear     (buf_clear),
    .buf_take      (out_mutant[0]),
    .sample_valid  (out_mutant[1]),
    .sample_first  (out_mutant[2]),
    .sample_i      (out_mutant[14:3]),
    .sample_q      (out_mutant[26:15]),
    .sample_marker (out_mutant[27]),
    .algn_ready    (out_mutant[28]),
    .buf_error     (out_mutant[29]),
    .occupancy     (out_mutant[35:30]),
    .state_run     (out_mutant[36]),
    .state_hold    (out_mutant[37]),
    .state_clear   (out_mutant[38])
  );

  always_comb begin
    assert ({out_original[38:27], out_original[14:0]} == {out_mutant[38:27], out_mutant[14:0]} &&
            (!out_original[1] || out_original[26:15] == out_mutant[26:15]));
  end

endmodule
