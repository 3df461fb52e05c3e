// Eight-point inverse DFT over the corrected samples of one sample index,
// in three radix-2 stages (decimation in frequency) and three register
// stages: first butterflies, twiddle products, then the last two stages.
// The inputs are held at zero until the first aligned sample, so that the
// synthesis filter starts from an empty history.
module brc_idft8 (
  input  logic             clk,
  input  logic             sample_run,
  input  logic [7:0][23:0] spectrum,
  output logic [7:0][31:0] time_sample
);

  // 11585 = round(2**14 / sqrt(2)) = 2**13 + 2**11 + 2**10 + 2**8 + 2**6 + 1
  function automatic logic signed [13:0] twiddle_round(input logic signed [13:0] value);
    logic signed [27:0] wide;
    logic signed [27:0] product;
    wide = 28'(value);
    product = (wide <<< 13) + (wide <<< 11) + (wide <<< 10) + (wide <<< 8) + (wide <<< 6) + wide + 28'sd8192;
    return 14'(product >>> 14);
  endfunction

  // First butterflies
  logic signed [11:0] in_re [8];
  logic signed [11:0] in_im [8];

  for (genvar band = 0; band < 8; band++) begin : g_input
    assign in_re[band] = sample_run ? spectrum[band][11:0] : 12'sd0;
    assign in_im[band] = sample_run ? spectrum[band][23:12] : 12'sd0;
  end

  logic signed [12:0] sum_re [4];
  logic signed [12:0] sum_im [4];
  logic signed [12:0] diff_re [4];
  logic signed [12:0] diff_im [4];

  for (genvar k = 0; k < 4; k++) begin : g_butterfly
    assign sum_re[k] = 13'(in_re[k]) + 13'(in_re[k+4]);
    assign sum_im[k] = 13'(in_im[k]) + 13'(in_im[k+4]);
    assign diff_re[k] = 13'(in_re[k]) - 13'(in_re[k+4]);
    assign diff_im[k] = 13'(in_im[k]) - 13'(in_im[k+4]);
  end

  logic signed [12:0] u_re_1 [4];
  logic signed [12:0] u_im_1 [4];
  logic signed [12:0] v0_re_1;
  logic signed [12:0] v0_im_1;
  logic signed [12:0] v2_re_1;
  logic signed [12:0] v2_im_1;
  logic signed [13:0] rotate1_re;
  logic signed [13:0] rotate1_im;
  logic signed [13:0] rotate3_re;
  logic signed [13:0] rotate3_im;

  always_ff @(posedge clk) begin
    u_re_1 <= sum_re;
    u_im_1 <= sum_im;
    v0_re_1 <= diff_re[0];
    v0_im_1 <= diff_im[0];
    v2_re_1 <= -diff_im[2];
    v2_im_1 <= diff_re[2];
    rotate1_re <= 14'(diff_re[1]) - 14'(diff_im[1]);
    rotate1_im <= 14'(diff_re[1]) + 14'(diff_im[1]);
    rotate3_re <= -14'(diff_re[3]) - 14'(diff_im[3]);
    rotate3_im <= 14'(diff_re[3]) - 14'(diff_im[3]);
  end

  // Twiddle products
  logic signed [12:0] u_re_2 [4];
  logic signed [12:0] u_im_2 [4];
  logic signed [13:0] v_re_2 [4];
  logic signed [13:0] v_im_2 [4];

  always_ff @(posedge clk) begin
    u_re_2 <= u_re_1;
    u_im_2 <= u_im_1;
    v_re_2[0] <= 14'(v0_re_1);
    v_im_2[0] <= 14'(v0_im_1);
    v_re_2[1] <= twiddle_round(rotate1_re);
    v_im_2[1] <= twiddle_round(rotate1_im);
    v_re_2[2] <= 14'(v2_re_1);
    v_im_2[2] <= 14'(v2_im_1);
    v_re_2[3] <= twiddle_round(rotate3_re);
    v_im_2[3] <= twiddle_round(rotate3_im);
  end

  // Second and third stages, in 16 bits. The outputs never exceed 16 bits,
  // so wrapping arithmetic here gives the exact result.
  logic signed [15:0] p_re [2][4];
  logic signed [15:0] p_im [2][4];
  logic signed [15:0] first_re [2][2];
  logic signed [15:0] first_im [2][2];
  logic signed [15:0] second_re [2][2];
  logic signed [15:0] second_im [2][2];
  logic signed [15:0] out_re [8];
  logic signed [15:0] out_im [8];

  for (genvar k = 0; k < 4; k++) begin : g_widen
    assign p_re[0][k] = 16'(u_re_2[k]);
    assign p_im[0][k] = 16'(u_im_2[k]);
    assign p_re[1][k] = 16'(v_re_2[k]);
    assign p_im[1][k] = 16'(v_im_2[k]);
  end

  for (genvar half = 0; half < 2; half++) begin : g_stage2
    assign first_re[half][0] = p_re[half][0] + p_re[half][2];
    assign first_im[half][0] = p_im[half][0] + p_im[half][2];
    assign first_re[half][1] = p_re[half][1] + p_re[half][3];
    assign first_im[half][1] = p_im[half][1] + p_im[half][3];
    assign second_re[half][0] = p_re[half][0] - p_re[half][2];
    assign second_im[half][0] = p_im[half][0] - p_im[half][2];
    assign second_re[half][1] = p_im[half][3] - p_im[half][1];
    assign second_im[half][1] = p_re[half][1] - p_re[half][3];
  end

  // x[0], x[4] from u0; x[2], x[6] from u1; x[1], x[5] from v0; x[3], x[7] from v1
  for (genvar half = 0; half < 2; half++) begin : g_stage3
    assign out_re[half] = first_re[half][0] + first_re[half][1];
    assign out_im[half] = first_im[half][0] + first_im[half][1];
    assign out_re[half+4] = first_re[half][0] - first_re[half][1];
    assign out_im[half+4] = first_im[half][0] - first_im[half][1];
    assign out_re[half+2] = second_re[half][0] + second_re[half][1];
    assign out_im[half+2] = second_im[half][0] + second_im[half][1];
    assign out_re[half+6] = second_re[half][0] - second_re[half][1];
    assign out_im[half+6] = second_im[half][0] - second_im[half][1];
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      time_sample[n] <= {out_im[n], out_re[n]};
    end
  end

endmodule
