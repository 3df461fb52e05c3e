// Polyphase synthesis filter. Branch n of every composite word is the sum
// over the taps of h[8*m+n] times IDFT output n of m cycles before, rounded
// to 16 bits with saturation. The coefficients are constants, so each
// product is a signed-digit sum of shifted inputs, and the whole branch sum
// is one adder tree in the first register stage.
module brc_synth_filter
  import brc_synth_coef_pkg::*;
#(
  parameter int SYNTH_TAPS = 2
) (
  input  logic             clk,
  input  logic [7:0][31:0] time_sample,
  output logic [255:0]     composite
);

  // The coefficient generator keeps the absolute sum of every branch within
  // 1.0, so a branch sum of 16-bit inputs and the rounding fit in 32 bits.
  localparam int DIGITS = 17;
  localparam int SUM_WIDTH = 32;
  localparam int KEEP_WIDTH = SUM_WIDTH - 15;
  localparam logic signed [SUM_WIDTH-1:0] ROUND = SUM_WIDTH'(1 << 14);

  // Only the two accepted sizes have coefficient sets
  function automatic int coefficient(input logic [4:0] index);
    if (SYNTH_TAPS == 3) begin
      return SYNTH_COEF_3[index];
    end
    return SYNTH_COEF_2[index[3:0]];
  endfunction

  // Digit of the non-adjacent form (-1, 0 or 1) at a bit position
  function automatic int signed_digit(input int value, input int position);
    int remaining;
    int digit;
    remaining = value;
    digit = 0;
    for (int bit_index = 0; bit_index <= position; bit_index++) begin
      if ((remaining & 1) != 0) begin
        digit = 2 - (remaining & 3);
      end else begin
        digit = 0;
      end
      remaining = (remaining - digit) >>> 1;
    end
    return digit;
  endfunction

  // Tap history, tap 0 is the IDFT output register itself
  logic [7:0][31:0] history [SYNTH_TAPS];

  assign history[0] = time_sample;

  for (genvar tap = 1; tap < SYNTH_TAPS; tap++) begin : g_history
    always_ff @(posedge clk) begin
      history[tap] <= history[tap-1];
    end
  end

  // Branch sums, real part in lane 0 and imaginary part in lane 1
  logic signed [KEEP_WIDTH-1:0] branch_sum [8][2];

  for (genvar branch = 0; branch < 8; branch++) begin : g_branch
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic signed [SUM_WIDTH-1:0] added [SYNTH_TAPS*DIGITS];
      logic signed [SUM_WIDTH-1:0] subtracted [SYNTH_TAPS*DIGITS];
      logic signed [SUM_WIDTH-1:0] total;

      for (genvar tap = 0; tap < SYNTH_TAPS; tap++) begin : g_tap
        logic signed [15:0] value;
        logic signed [SUM_WIDTH-1:0] wide;

        assign value = history[tap][branch][16*lane +: 16];
        assign wide = SUM_WIDTH'(value);

        for (genvar position = 0; position < DIGITS; position++) begin : g_digit
          localparam int DIGIT = signed_digit(coefficient(5'(8*tap + branch)), position);

          if (DIGIT > 0) begin : g_add
            assign added[tap*DIGITS+position] = wide <<< position;
            assign subtracted[tap*DIGITS+position] = '0;
          end else if (DIGIT < 0) begin : g_subtract
            assign added[tap*DIGITS+position] = '0;
            assign subtracted[tap*DIGITS+position] = wide <<< position;
          end else begin : g_zero
            assign added[tap*DIGITS+position] = '0;
            assign subtracted[tap*DIGITS+position] = '0;
          end
        end
      end

      always_comb begin
        total = ROUND;
        for (int term = 0; term < SYNTH_TAPS*DIGITS; term++) begin
          total = total + added[term] - subtracted[term];
        end
      end

      // The rounding constant is already in the sum, so the low 15 bits can go
      always_ff @(posedge clk) begin
        branch_sum[branch][lane] <= total[SUM_WIDTH-1:15];
      end
    end
  end

  // Saturation to 16 bits
  localparam logic signed [KEEP_WIDTH-1:0] HIGH = KEEP_WIDTH'(32767);
  localparam logic signed [KEEP_WIDTH-1:0] LOW = -KEEP_WIDTH'(32768);

  for (genvar branch = 0; branch < 8; branch++) begin : g_output
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic signed [15:0] rounded;

      always_comb begin
        if (branch_sum[branch][lane] > HIGH) begin
          rounded = 16'sh7fff;
        end else if (branch_sum[branch][lane] < LOW) begin
          rounded = 16'sh8000;
        end else begin
          rounded = branch_sum[branch][lane][15:0];
        end
      end

      always_ff @(posedge clk) begin
        composite[32*branch+16*lane +: 16] <= rounded;
      end
    end
  end

endmodule
