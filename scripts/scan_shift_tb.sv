// Scan shift through the eight chains of a netlist, traced for check_scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;
  logic [31:0] pattern = 32'h1;
  int trace;

  // The functional clocks are held low, as in shift mode.
`ifdef SCAN_SHIFT_TOP
  brc_top dut (
    .core_clk     (1'b0),
    .acq_clk      (1'b0),
    .band0_rx_clk (1'b0),
    .band1_rx_clk (1'b0),
    .band2_rx_clk (1'b0),
    .band3_rx_clk (1'b0),
    .band4_rx_clk (1'b0),
    .band5_rx_clk (1'b0),
    .band6_rx_clk (1'b0),
    .band7_rx_clk (1'b0),
    .scan_clk     (scan_clk),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  brc_band dut (
    .core_clk  (1'b0),
    .rx_clk    (1'b0),
    .scan_clk  (scan_clk),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Each chain gets its own bits of a 32-bit LFSR, new at every falling
  // edge. The outputs are read 1 ns before the rising edge, after the
  // lockup latches have passed the last flop's bit.
  initial begin
    trace = $fopen("scan_shift_trace.txt", "w");
    if (trace == 0)
      $fatal(1, "cannot open scan_shift_trace.txt");
    for (int cycle = 0; cycle < `SCAN_SHIFT_CYCLES; cycle++) begin
      pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      scan_in = pattern[7:0] ^ pattern[15:8] ^ pattern[23:16];
      #(PERIOD_NS / 2 - 1.0);
      $fwrite(trace, "%0d %b %b\n", cycle, scan_in, scan_out);
      #1.0;
      scan_clk = 1'b1;
      #(PERIOD_NS / 2);
      scan_clk = 1'b0;
    end
    $fclose(trace);
    $display("scan shift: %0d cycles traced", `SCAN_SHIFT_CYCLES);
    $finish;
  end

endmodule
