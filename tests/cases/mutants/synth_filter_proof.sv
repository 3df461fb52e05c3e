// Original and mutated synthesis filter side by side, with equal composite
// words asserted in every cycle. Registers start at zero and the inverse
// DFT's outputs are free.
module synth_filter_proof (
  input  logic             clk,
  input  logic [255:0] time_sample
);

  logic [255:0] out_original;
  logic [255:0] out_mutant;

  original u_original (
    .clk         (clk),
    .time_sample (time_sample),
    .composite   (out_original)
  );

  mutant u_mutant (
    .clk         (clk),
    .time_sample (time_sample),
    .composite   (out_mutant)
  );

  always_comb begin
    assert (out_original == out_mutant);
  end

endmodule
