// Band partition.
// The lane receiver writes lane words into the elastic buffer at the rx
// clock, and the read side turns them into one aligned sample a core cycle.
// The tone discriminator measures the reference tone of every 16-sample
// window for the top's fusion, and the derotator corrects the delayed samples
// with the LO phase that comes back. Every core-clock port is registered
// here, so each crossing to the top costs one cycle on this side.
module brc_band (
  // Lane
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [47:0] lane_data,
  input  logic        lane_valid,

  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Alignment
  input  logic        algn_go,
  input  logic        algn_hunt,
  output logic        algn_ready,

  // Corrected samples
  output logic [23:0] smp_data,
  output logic        smp_marker,

  // Correction loop
  output logic [23:0] tone_phase,
  output logic        tone_valid,
  output logic        tone_commit,
  input  logic [23:0] lo_phase,
  input  logic        lo_valid,

  // Register access
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_bad_parity,
  input  logic        cfg_commit,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rvalid,
  output logic        stat_error,

  // Test
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks
  logic clk;
  logic lane_clk;

  brc_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  brc_clock_mux u_rx_clock_mux (
    .func_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk)
  );

  // The core reset is already synchronous. One register per unit keeps the
  // fanout local, and every copy is one cycle from the pin.
  logic reset_ports_n;
  logic reset_align_n;
  logic reset_tone_n;
  logic reset_derotator_n;
  logic reset_cfg_n;

  always_ff @(posedge clk) begin
    reset_ports_n <= core_rst_n;
    reset_align_n <= core_rst_n;
    reset_tone_n <= core_rst_n;
    reset_derotator_n <= core_rst_n;
    reset_cfg_n <= core_rst_n;
  end

  // Input registers
  // They carry no reset, so an access in the first cycle after core_rst_n
  // rises at the pin reaches logic that has already left reset. The top
  // holds these inputs low while it is in reset itself.
  logic        go;
  logic        hunt;
  logic        lo_valid_in;
  logic [15:0] lo_phase_in;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [23:0] access_wdata;
  logic        access_bad_parity;
  logic        commit_pending;

  always_ff @(posedge clk) begin
    go <= algn_go;
    hunt <= algn_hunt;
    lo_valid_in <= lo_valid;
    lo_phase_in <= lo_phase[15:0];
    access_valid <= cfg_valid;
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata[23:0];
    access_bad_parity <= cfg_bad_parity;
    commit_pending <= cfg_commit;
  end

  // The chains are stitched after placement
  assign scan_out = 8'd0;

  // Lane receiver and elastic buffer
  logic        write_reset_n;
  logic        write_valid;
  logic [47:0] write_data;
  logic        write_marker;
  logic        buffer_take;
  logic [47:0] buffer_data;
  logic        buffer_marker;
  logic        buffer_nonempty;
  logic [5:0]  buffer_count;
  logic        buffer_clear;

  brc_lane_rx u_lane_rx (
    .rx_clk     (lane_clk),
    .rx_rst_n   (rx_rst_n),
    .scan_mode  (scan_mode),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .wr_rst_n   (write_reset_n),
    .wr_valid   (write_valid),
    .wr_data    (write_data),
    .wr_marker  (write_marker)
  );

  // The buffer sets its clear requests asynchronously from its resets, so
  // scan mode holds the read side's reset released, as the reset
  // synchronizers do with theirs.
  logic buffer_reset_n;

  assign buffer_reset_n = reset_align_n | scan_mode;

  brc_elastic_buf u_elastic_buf (
    .scan_en     (scan_en),
    .wr_clk      (lane_clk),
    .wr_rst_n    (write_reset_n),
    .wr_valid    (write_valid),
    .wr_data     (write_data),
    .wr_marker   (write_marker),
    .rd_clk      (clk),
    .rd_rst_n    (buffer_reset_n),
    .rd_take     (buffer_take),
    .rd_data     (buffer_data),
    .rd_marker   (buffer_marker),
    .rd_nonempty (buffer_nonempty),
    .rd_count    (buffer_count),
    .rd_clear    (buffer_clear)
  );

  // Read side
  logic        sample_valid;
  logic        sample_first;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_marker;
  logic        ready;
  logic        buffer_error;
  logic [5:0]  occupancy;
  logic        state_run;
  logic        state_hold;
  logic        state_clear;

  brc_lane_align u_lane_align (
    .clk           (clk),
    .rst_n         (reset_align_n),
    .go            (go),
    .hunt          (hunt),
    .buf_take      (buffer_take),
    .buf_data      (buffer_data),
    .buf_marker    (buffer_marker),
    .buf_nonempty  (buffer_nonempty),
    .buf_count     (buffer_count),
    .buf_clear     (buffer_clear),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_marker (sample_marker),
    .algn_ready    (ready),
    .buf_error     (buffer_error),
    .occupancy     (occupancy),
    .state_run     (state_run),
    .state_hold    (state_hold),
    .state_clear   (state_clear)
  );

  // Whole turns of the LO phase, the upper write data bits, the HOLD state
  // and the scan inputs are not used
  logic unused_bits;

  assign unused_bits = ^{lo_phase[23:16], cfg_wdata[31:24], state_hold, scan_in};

  // Ready output register
  always_ff @(posedge clk) begin
    if (!reset_ports_n) begin
      algn_ready <= 1'b0;
    end else begin
      algn_ready <= ready;
    end
  end

  // Settings and status
  logic        commit;
  logic [23:0] nco_freq_shadow;
  logic [3:0]  harmonic;
  logic        corr_hold;
  logic [15:0] static_phase;
  logic [15:0] gain;
  logic [15:0] tone_cal;
  logic [23:0] last_phase;

  brc_band_cfg u_band_cfg (
    .clk               (clk),
    .rst_n             (reset_cfg_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_bad_parity (access_bad_parity),
    .commit_pending    (commit_pending),
    .hunt              (hunt),
    .sample_valid      (sample_valid),
    .sample_marker     (sample_marker),
    .buf_error         (buffer_error),
    .align_ready       (ready),
    .state_run         (state_run),
    .state_clear       (state_clear),
    .occupancy         (occupancy),
    .last_phase        (last_phase),
    .commit            (commit),
    .nco_freq_shadow   (nco_freq_shadow),
    .harmonic          (harmonic),
    .corr_hold         (corr_hold),
    .static_phase      (static_phase),
    .gain              (gain),
    .tone_cal          (tone_cal),
    .cfg_rdata         (cfg_rdata),
    .cfg_rvalid        (cfg_rvalid),
    .stat_error        (stat_error)
  );

  // Tone discriminator
  brc_tone_disc u_tone_disc (
    .clk           (clk),
    .rst_n         (reset_tone_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_marker (sample_marker),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .commit        (commit),
    .nco_freq_shadow (nco_freq_shadow),
    .tone_cal      (tone_cal),
    .tone_phase    (tone_phase),
    .tone_valid    (tone_valid),
    .tone_commit   (tone_commit),
    .unwrapped     (last_phase)
  );

  // Derotator
  brc_derotator u_derotator (
    .clk           (clk),
    .rst_n         (reset_derotator_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_marker (sample_marker),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .tone_commit   (tone_commit),
    .lo_valid      (lo_valid_in),
    .lo_phase      (lo_phase_in),
    .harmonic      (harmonic),
    .static_phase  (static_phase),
    .gain          (gain),
    .corr_hold     (corr_hold),
    .smp_data      (smp_data),
    .smp_marker    (smp_marker)
  );

  // Loop timing
  // Long $past delays are nested in steps of at most ten cycles, since a
  // single larger step makes Verilator warn.
  lo_after_tone : assert property (
    @(posedge clk) disable iff (!reset_ports_n)
    lo_valid |-> $past(tone_valid, 6)
  );

  tone_after_window : assert property (
    @(posedge clk) disable iff (!reset_tone_n)
    tone_valid |-> $past($past($past(u_tone_disc.window_start, 9), 10), 10)
  );

  loop_eleven_cycles : assert property (
    @(posedge clk) disable iff (!reset_derotator_n)
    u_derotator.correction_valid |-> $past($past(u_tone_disc.unwrapped_valid, 1), 10)
  );

  coefficient_at_window : assert property (
    @(posedge clk) disable iff (!reset_derotator_n)
    u_derotator.g_align[4].g_valid.valid_q |=> $past($past($past($past($past(u_tone_disc.window_start, 8), 10), 10), 10), 10)
  );

endmodule
