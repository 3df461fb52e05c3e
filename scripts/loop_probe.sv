// Correction loop at the pins of every partition copy, for check_netlist_bench.py
module loop_probe (
  input logic core_clk,
  input logic tone_valid,
  input logic lo_valid
);

  int since_tone = -1;
  int windows = 0;
  int shortest = 0;
  int longest = 0;

  // Sampled at the falling edge, where a zero-delay netlist has settled
  always @(negedge core_clk) begin
    if (since_tone >= 0)
      since_tone++;
    if (lo_valid === 1'b1 && since_tone > 0) begin
      if (windows == 0 || since_tone < shortest)
        shortest = since_tone;
      if (since_tone > longest)
        longest = since_tone;
      windows++;
      since_tone = -1;
    end
    if (tone_valid === 1'b1)
      since_tone = 0;
  end

  final
    $display("loop probe %m: %0d windows, tone_valid to lo_valid %0d to %0d core cycles", windows, shortest, longest);

endmodule

bind brc_band loop_probe u_loop_probe (
  .core_clk   (core_clk),
  .tone_valid (tone_valid),
  .lo_valid   (lo_valid)
);
