// Original and mutated derotator side by side, with equal outputs asserted
// in every cycle. Registers start at zero and every input is free, a core
// reset in mid-traffic included. The scan enable stays low, as in function.
module derotator_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_marker,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        tone_commit,
  input  logic        lo_valid,
  input  logic [15:0] lo_phase,
  input  logic [3:0]  harmonic,
  input  logic [15:0] static_phase,
  input  logic [15:0] gain,
  input  logic        corr_hold
);

  logic [24:0] out_original;
  logic [24:0] out_mutant;

  original u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sample_valid  (sample_valid),
    .sample_marker (sample_marker),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .tone_commit   (tone_commit),
    .lo_valid      (lo_valid),
    .lo_phase      (lo_phase),
    .harmonic      (harmonic),
    .static_phase  (static_phase),
    .gain          (gain),
    .corr_hold     (corr_hold),
    .smp_data      (out_original[23:0]),
    .smp_marker    (out_original[24])
  );

  mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .sample_valid  (sample_valid),
    .sample_marker (sample_marker),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .tone_commit   (tone_commit),
    .lo_valid      (lo_valid),
    .lo_phase      (lo_phase),
    .harmonic      (harmonic),
    .static_phase  (static_phase),
    .gain          (gain),
    .corr_hold     (corr_hold),
    .smp_data      (out_mutant[23:0]),
    .smp_marker    (out_mutant[24])
  );

  always_comb begin
    assert (out_original == out_mutant);
  end

endmodule
