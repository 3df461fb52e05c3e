// Sine and cosine of a 10-bit phase, folded from the quarter-wave table
module brc_trig_table (
  input  logic        [9:0]  address,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  import brc_tables_pkg::QUARTER_SINE;

  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [8:0]  mirror;
  logic [10:0] near;
  logic [10:0] far;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  assign quadrant = address[9:8];
  assign offset = address[7:0];
  assign mirror = 9'd256 - {1'b0, offset};

  // Both lookups come straight from the address bits, and the quadrant only
  // steers and negates, to keep the table off the end of the path.
  assign near = 11'(QUARTER_SINE[{1'b0, offset}]);
  assign far = 11'(QUARTER_SINE[mirror]);

  assign sine_magnitude = quadrant[0] ? far : near;
  assign cosine_magnitude = quadrant[0] ? near : far;
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  assign sine = sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  assign cosine = cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});

endmodule
