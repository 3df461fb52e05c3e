// Four-state run from reset with lane traffic, for check_reset_x.py
// Every control output is sampled at each falling edge of its clock from the
// release of reset on, and its unknown samples are counted.
`timescale 1ns/1ps
module reset_x_tb;

  localparam int BANDS = 8;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 800;
  localparam int MARKER_PERIOD = 40;
  localparam logic [47:0] MARKER_WORD = 48'h800800800800;

  logic core_clk = 1'b0;
  logic acq_clk = 1'b0;
  logic [BANDS-1:0] rx_clk = '0;
  logic core_rst_n = 1'b0;
  logic acq_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic released = 1'b0;
  logic [47:0] lane_data [BANDS] = '{default: 48'h0};
  logic [BANDS-1:0] lane_valid = '0;
  int word_index [BANDS] = '{default: 0};

  // Clocks
  // The rx clocks run at half the core clock with a phase of their own.
  always #0.444 core_clk = ~core_clk;
  always #0.400 acq_clk = ~acq_clk;
  for (genvar band = 0; band < BANDS; band++) begin : g_rx
    initial begin
      #(0.111 * band);
      forever #0.888 rx_clk[band] = ~rx_clk[band];
    end
  end

  // Lanes
  // All bands send a marker at the same word index, so they pair at once.
  for (genvar band = 0; band < BANDS; band++) begin : g_lane
    always @(negedge rx_clk[band]) begin
      lane_valid[band] <= rx_rst_n;
      if (rx_rst_n) begin
        lane_data[band] <= word_index[band] % MARKER_PERIOD == 0 ? MARKER_WORD : {$urandom, $urandom} & 48'h7ff7ff7ff7ff;
        word_index[band] <= word_index[band] + 1;
      end
    end
  end

  // Unknown samples of one output
  task automatic watch(input string name, input logic value, inout int unknown, inout int high, inout int seen);
    if (!released)
      return;
    seen++;
    if ($isunknown(value)) begin
      if (unknown == 0)
        $display("reset x: %s first unknown at %0t", name, $time);
      unknown++;
    end else if (value) begin
      high++;
    end
  endtask

  function automatic void summary(input string name, input int unknown, input int high, input int seen);
    $display("reset x: output %s unknown %0d high %0d of %0d samples", name, unknown, high, seen);
  endfunction

`ifdef RESET_X_TOP
  // Top: the host reads the top's registers once the bands have had time to align.
  logic [255:0] comp_data;
  logic comp_valid;
  logic [31:0] cfg_in_data = 32'h0;
  logic cfg_in_valid = 1'b0;
  logic cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic cfg_out_valid;
  logic [7:0] scan_out;

  brc_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .band0_rx_clk     (rx_clk[0]),
    .band0_rx_rst_n   (rx_rst_n),
    .band0_lane_data  (lane_data[0]),
    .band0_lane_valid (lane_valid[0]),
    .band1_rx_clk     (rx_clk[1]),
    .band1_rx_rst_n   (rx_rst_n),
    .band1_lane_data  (lane_data[1]),
    .band1_lane_valid (lane_valid[1]),
    .band2_rx_clk     (rx_clk[2]),
    .band2_rx_rst_n   (rx_rst_n),
    .band2_lane_data  (lane_data[2]),
    .band2_lane_valid (lane_valid[2]),
    .band3_rx_clk     (rx_clk[3]),
    .band3_rx_rst_n   (rx_rst_n),
    .band3_lane_data  (lane_data[3]),
    .band3_lane_valid (lane_valid[3]),
    .band4_rx_clk     (rx_clk[4]),
    .band4_rx_rst_n   (rx_rst_n),
    .band4_lane_data  (lane_data[4]),
    .band4_lane_valid (lane_valid[4]),
    .band5_rx_clk     (rx_clk[5]),
    .band5_rx_rst_n   (rx_rst_n),
    .band5_lane_data  (lane_data[5]),
    .band5_lane_valid (lane_valid[5]),
    .band6_rx_clk     (rx_clk[6]),
    .band6_rx_rst_n   (rx_rst_n),
    .band6_lane_data  (lane_data[6]),
    .band6_lane_valid (lane_valid[6]),
    .band7_rx_clk     (rx_clk[7]),
    .band7_rx_rst_n   (rx_rst_n),
    .band7_lane_data  (lane_data[7]),
    .band7_lane_valid (lane_valid[7]),
    .acq_clk          (acq_clk),
    .acq_rst_n        (acq_rst_n),
    .comp_data        (comp_data),
    .comp_valid       (comp_valid),
    .comp_ready       (1'b1),
    .cfg_in_data      (cfg_in_data),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_out_data     (cfg_out_data),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (1'b1),
    .scan_clk         (1'b0),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h0),
    .scan_out         (scan_out)
  );

  int unknown [3] = '{default: 0};
  int high [3] = '{default: 0};
  int seen [3] = '{default: 0};
  int core_cycle = 0;

  // A read of the top's registers 0x10 to 0x13 (target 8), which release
  // 1.0 answers too, with zero for 0x13
  localparam logic [31:0] READ_HEADER = {4'd2, 4'd8, 8'h10, 8'h00, 8'd4};

  always @(negedge core_clk) begin
    watch("cfg_in_ready", cfg_in_ready, unknown[0], high[0], seen[0]);
    watch("cfg_out_valid", cfg_out_valid, unknown[1], high[1], seen[1]);
    if (released)
      core_cycle++;
    if (core_cycle == RUN_CYCLES / 2) begin
      {cfg_in_valid, cfg_in_data} <= {1'b1, READ_HEADER};
      $display("reset x: read header %h", READ_HEADER);
    end else if (cfg_in_valid && cfg_in_ready === 1'b1) begin
      cfg_in_valid <= 1'b0;
    end
  end

  // Answer words
  // cfg_out_ready is held at 1, so every cycle with cfg_out_valid moves a word.
  int answer_words = 0;

  function automatic int unknown_bits(input logic [31:0] word);
    int count = 0;
    for (int index = 0; index < 32; index++)
      count += $isunknown(word[index]);
    return count;
  endfunction

  always @(negedge core_clk)
    if (released && cfg_out_valid === 1'b1) begin
      $display("reset x: answer word %0d unknown %0d bits %b", answer_words, unknown_bits(cfg_out_data), cfg_out_data);
      answer_words++;
    end

  always @(negedge acq_clk)
    watch("comp_valid", comp_valid, unknown[2], high[2], seen[2]);

  final begin
    summary("cfg_in_ready", unknown[0], high[0], seen[0]);
    summary("cfg_out_valid", unknown[1], high[1], seen[1]);
    summary("comp_valid", unknown[2], high[2], seen[2]);
  end

  // Reset
  // All domains are reset together, from the pins.
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    {core_rst_n, acq_rst_n, rx_rst_n} = 3'b111;
    released = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk);
    $finish;
  end

`else
  // Partition: the bench stands in for the top. It releases the band once
  // its marker is held, returns every tone phase as an LO phase exactly six
  // cycles later, and reads the band's STATUS once.
  logic algn_go = 1'b0;
  logic algn_ready;
  logic [23:0] smp_data;
  logic smp_marker;
  logic [23:0] tone_phase;
  logic tone_valid;
  logic tone_commit;
  logic lo_valid = 1'b0;
  logic cfg_valid = 1'b0;
  logic [31:0] cfg_rdata;
  logic cfg_rvalid;
  logic stat_error;
  logic [7:0] scan_out;

  brc_band dut (
    .rx_clk         (rx_clk[0]),
    .rx_rst_n       (rx_rst_n),
    .lane_data      (lane_data[0]),
    .lane_valid     (lane_valid[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .algn_go        (algn_go),
    .algn_hunt      (1'b0),
    .algn_ready     (algn_ready),
    .smp_data       (smp_data),
    .smp_marker     (smp_marker),
    .tone_phase     (tone_phase),
    .tone_valid     (tone_valid),
    .tone_commit    (tone_commit),
    .lo_phase       (24'h0),
    .lo_valid       (lo_valid),
    .cfg_valid      (cfg_valid),
    .cfg_write      (1'b0),
    .cfg_addr       (8'h10),
    .cfg_wdata      (32'h0),
    .cfg_bad_parity (1'b0),
    .cfg_commit     (1'b0),
    .cfg_rdata      (cfg_rdata),
    .cfg_rvalid     (cfg_rvalid),
    .stat_error     (stat_error),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{"algn_ready", "tone_valid", "cfg_rvalid", "stat_error", "tone_commit", "smp_marker"};
  int unknown [OUTPUTS] = '{default: 0};
  int high [OUTPUTS] = '{default: 0};
  int seen [OUTPUTS] = '{default: 0};
  logic [5:0] tone_history = '0;
  int ready_cycles = 0;
  bit go_sent = 1'b0;
  int core_cycle = 0;

  always @(negedge core_clk) begin
    logic [OUTPUTS-1:0] values;
    values = {smp_marker, tone_commit, stat_error, cfg_rvalid, tone_valid, algn_ready};
    for (int index = 0; index < OUTPUTS; index++)
      watch(NAMES[index], values[index], unknown[index], high[index], seen[index]);
    if (released)
      core_cycle++;

    ready_cycles = algn_ready === 1'b1 ? ready_cycles + 1 : 0;
    algn_go <= !go_sent && ready_cycles == 4;
    go_sent |= ready_cycles == 4;
    lo_valid <= tone_history[5];
    tone_history <= {tone_history[4:0], tone_valid === 1'b1};
    cfg_valid <= core_cycle == RUN_CYCLES / 2;
  end

  final begin
    for (int index = 0; index < OUTPUTS; index++)
      summary(NAMES[index], unknown[index], high[index], seen[index]);
  end

  // Reset
  // The core reset is synchronous at this level, and the lane reset is
  // released with it.
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    released = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk);
    $finish;
  end
`endif

endmodule
