// Top level of the band recombiner: eight band partitions, alignment,
// fusion, inverse DFT, synthesis filter, output FIFO and configuration port.
// Every signal between the top and a band passes one top register, and the
// same number for every band, so that broadcasts land in all bands together.
module brc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         band0_rx_clk,
  input  logic         band0_rx_rst_n,
  input  logic [47:0]  band0_lane_data,
  input  logic         band0_lane_valid,

  input  logic         band1_rx_clk,
  input  logic         band1_rx_rst_n,
  input  logic [47:0]  band1_lane_data,
  input  logic         band1_lane_valid,

  input  logic         band2_rx_clk,
  input  logic         band2_rx_rst_n,
  input  logic [47:0]  band2_lane_data,
  input  logic         band2_lane_valid,

  input  logic         band3_rx_clk,
  input  logic         band3_rx_rst_n,
  input  logic [47:0]  band3_lane_data,
  input  logic         band3_lane_valid,

  input  logic         band4_rx_clk,
  input  logic         band4_rx_rst_n,
  input  logic [47:0]  band4_lane_data,
  input  logic         band4_lane_valid,

  input  logic         band5_rx_clk,
  input  logic         band5_rx_rst_n,
  input  logic [47:0]  band5_lane_data,
  input  logic         band5_lane_valid,

  input  logic         band6_rx_clk,
  input  logic         band6_rx_rst_n,
  input  logic [47:0]  band6_lane_data,
  input  logic         band6_lane_valid,

  input  logic         band7_rx_clk,
  input  logic         band7_rx_rst_n,
  input  logic [47:0]  band7_lane_data,
  input  logic         band7_lane_valid,

  input  logic         acq_clk,
  input  logic         acq_rst_n,
  output logic [255:0] comp_data,
  output logic         comp_valid,
  input  logic         comp_ready,

  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);


  localparam int BANDS = 8;

  // Clocks
  logic clk_core;
  logic clk_acq;

  brc_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core)
  );

  brc_clock_mux u_acq_clock_mux (
    .func_clk  (acq_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_acq)
  );

  // Resets
  logic core_reset_sync_n;
  logic acq_reset_sync_n;
  logic reset_stage_n;
  logic top_rst_n;
  logic [BANDS-1:0] band_core_rst_n;

  brc_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_sync_n)
  );

  brc_reset_sync u_acq_reset_sync (
    .clk       (clk_acq),
    .rst_n_in  (acq_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (acq_reset_sync_n)
  );

  // The top's own logic takes its reset at the same depth as the band pins,
  // so that the top and the bands leave reset in the same cycle.
  always_ff @(posedge clk_core) begin
    reset_stage_n <= core_reset_sync_n;
    top_rst_n <= reset_stage_n;
    band_core_rst_n <= {BANDS{reset_stage_n}};
  end

  // Band pins
  logic [BANDS-1:0]       band_rx_clk;
  logic [BANDS-1:0]       band_rx_rst_n;
  logic [BANDS-1:0][47:0] band_lane_data;
  logic [BANDS-1:0]       band_lane_valid;
  logic [BANDS-1:0]       band_algn_go;
  logic [BANDS-1:0]       band_algn_hunt;
  logic [BANDS-1:0]       band_algn_ready;
  logic [BANDS-1:0][23:0] band_smp_data;
  logic [BANDS-1:0]       band_smp_marker;
  logic [BANDS-1:0][23:0] band_tone_phase;
  logic [BANDS-1:0]       band_tone_valid;
  logic [BANDS-1:0]       band_tone_commit;
  logic [BANDS-1:0][23:0] band_lo_phase;
  logic [BANDS-1:0]       band_lo_valid;
  logic [BANDS-1:0]       band_cfg_valid;
  logic [BANDS-1:0]       band_cfg_write;
  logic [BANDS-1:0][7:0]  band_cfg_addr;
  logic [BANDS-1:0][31:0] band_cfg_wdata;
  logic [BANDS-1:0]       band_cfg_bad_parity;
  logic [BANDS-1:0]       band_cfg_commit;
  logic [BANDS-1:0][31:0] band_cfg_rdata;
  logic [BANDS-1:0]       band_cfg_rvalid;
  logic [BANDS-1:0]       band_stat_error;
  logic [BANDS:0][7:0]    scan_chain;

  assign band_rx_clk = {band7_rx_clk, band6_rx_clk, band5_rx_clk, band4_rx_clk, band3_rx_clk, band2_rx_clk, band1_rx_clk, band0_rx_clk};
  assign band_rx_rst_n = {band7_rx_rst_n, band6_rx_rst_n, band5_rx_rst_n, band4_rx_rst_n, band3_rx_rst_n, band2_rx_rst_n, band1_rx_rst_n, band0_rx_rst_n};
  assign band_lane_data = {band7_lane_data, band6_lane_data, band5_lane_data, band4_lane_data, band3_lane_data, band2_lane_data, band1_lane_data, band0_lane_data};
  assign band_lane_valid = {band7_lane_valid, band6_lane_valid, band5_lane_valid, band4_lane_valid, band3_lane_valid, band2_lane_valid, band1_lane_valid, band0_lane_valid};

  // Scan chains run through the bands in order; the top's own segments
  // are stitched in ahead of band 0 after placement.
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[BANDS];

  brc_band u_band0 (
    .rx_clk         (band_rx_clk[0]),
    .rx_rst_n       (band_rx_rst_n[0]),
    .lane_data      (band_lane_data[0]),
    .lane_valid     (band_lane_valid[0]),
    .core_clk       (clk_core),
    .core_rst_n     (band_core_rst_n[0]),
    .algn_go        (band_algn_go[0]),
    .algn_hunt      (band_algn_hunt[0]),
    .algn_ready     (band_algn_ready[0]),
    .smp_data       (band_smp_data[0]),
    .smp_marker     (band_smp_marker[0]),
    .tone_phase     (band_tone_phase[0]),
    .tone_valid     (band_tone_valid[0]),
    .tone_commit    (band_tone_commit[0]),
    .lo_phase       (band_lo_phase[0]),
    .lo_valid       (band_lo_valid[0]),
    .cfg_valid      (band_cfg_valid[0]),
    .cfg_write      (band_cfg_write[0]),
    .cfg_addr       (band_cfg_addr[0]),
    .cfg_wdata      (band_cfg_wdata[0]),
    .cfg_bad_parity (band_cfg_bad_parity[0]),
    .cfg_commit     (band_cfg_commit[0]),
    .cfg_rdata      (band_cfg_rdata[0]),
    .cfg_rvalid     (band_cfg_rvalid[0]),
    .stat_error     (band_stat_error[0]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  brc_band u_band1 (
    .rx_clk         (band_rx_clk[1]),
    .rx_rst_n       (band_rx_rst_n[1]),
    .lane_data      (band_lane_data[1]),
    .lane_valid     (band_lane_valid[1]),
    .core_clk       (clk_core),
    .core_rst_n     (band_core_rst_n[1]),
    .algn_go        (band_algn_go[1]),
    .algn_hunt      (band_algn_hunt[1]),
    .algn_ready     (band_algn_ready[1]),
    .smp_data       (band_smp_data[1]),
    .smp_marker     (band_smp_marker[1]),
    .tone_phase     (band_tone_phase[1]),
    .tone_valid     (band_tone_valid[1]),
    .tone_commit    (band_tone_commit[1]),
    .lo_phase       (band_lo_phase[1]),
    .lo_valid       (band_lo_valid[1]),
    .cfg_valid      (band_cfg_valid[1]),
    .cfg_write      (band_cfg_write[1]),
    .cfg_addr       (band_cfg_addr[1]),
    .cfg_wdata      (band_cfg_wdata[1]),
    .cfg_bad_parity (band_cfg_bad_parity[1]),
    .cfg_commit     (band_cfg_commit[1]),
    .cfg_rdata      (band_cfg_rdata[1]),
    .cfg_rvalid     (band_cfg_rvalid[1]),
    .stat_error     (band_stat_error[1]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  brc_band u_band2 (
    .rx_clk         (band_rx_clk[2]),
    .rx_rst_n       (band_rx_rst_n[2]),
    .lane_data      (band_lane_data[2]),
    .lane_valid     (band_lane_valid[2]),
    .core_clk       (clk_core),
    .core_rst_n     (band_core_rst_n[2]),
    .algn_go        (band_algn_go[2]),
    .algn_hunt      (band_algn_hunt[2]),
    .algn_ready     (band_algn_ready[2]),
    .smp_data       (band_smp_data[2]),
    .smp_marker     (band_smp_marker[2]),
    .tone_phase     (band_tone_phase[2]),
    .tone_valid     (band_tone_valid[2]),
    .tone_commit    (band_tone_commit[2]),
    .lo_phase       (band_lo_phase[2]),
    .lo_valid       (band_lo_valid[2]),
    .cfg_valid      (band_cfg_valid[2]),
    .cfg_write      (band_cfg_write[2]),
    .cfg_addr       (band_cfg_addr[2]),
    .cfg_wdata      (band_cfg_wdata[2]),
    .cfg_bad_parity (band_cfg_bad_parity[2]),
    .cfg_commit     (band_cfg_commit[2]),
    .cfg_rdata      (band_cfg_rdata[2]),
    .cfg_rvalid     (band_cfg_rvalid[2]),
    .stat_error     (band_stat_error[2]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  brc_band u_band3 (
    .rx_clk         (band_rx_clk[3]),
    .rx_rst_n       (band_rx_rst_n[3]),
    .lane_data      (band_lane_data[3]),
    .lane_valid     (band_lane_valid[3]),
    .core_clk       (clk_core),
    .core_rst_n     (band_core_rst_n[3]),
    .algn_go        (band_algn_go[3]),
    .algn_hunt      (band_algn_hunt[3]),
    .algn_ready     (band_algn_ready[3]),
    .smp_data       (band_smp_data[3]),
    .smp_marker     (band_smp_marker[3]),
    .tone_phase     (band_tone_phase[3]),
    .tone_valid     (band_tone_valid[3]),
    .tone_commit    (band_tone_commit[3]),
    .lo_phase       (band_lo_phase[3]),
    .lo_valid       (band_lo_valid[3]),
    .cfg_valid      (band_cfg_valid[3]),
    .cfg_write      (band_cfg_write[3]),
    .cfg_addr       (band_cfg_addr[3]),
    .cfg_wdata      (band_cfg_wdata[3]),
    .cfg_bad_parity (band_cfg_bad_parity[3]),
    .cfg_commit     (band_cfg_commit[3]),
    .cfg_rdata      (band_cfg_rdata[3]),
    .cfg_rvalid     (band_cfg_rvalid[3]),
    .stat_error     (band_stat_error[3]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  brc_band u_band4 (
    .rx_clk         (band_rx_clk[4]),
    .rx_rst_n       (band_rx_rst_n[4]),
    .lane_data      (band_lane_data[4]),
    .lane_valid     (band_lane_valid[4]),
    .core_clk       (clk_core),
    .core_rst_n     (band_core_rst_n[4]),
    .algn_go        (band_algn_go[4]),
    .algn_hunt      (band_algn_hunt[4]),
    .algn_ready     (band_algn_ready[4]),
    .smp_data       (band_smp_data[4]),
    .smp_marker     (band_smp_marker[4]),
    .tone_phase     (band_tone_phase[4]),
    .tone_valid     (band_tone_valid[4]),
    .tone_commit    (band_tone_commit[4]),
    .lo_phase       (band_lo_phase[4]),
    .lo_valid       (band_lo_valid[4]),
    .cfg_valid      (band_cfg_valid[4]),
    .cfg_write      (band_cfg_write[4]),
    .cfg_addr       (band_cfg_addr[4]),
    .cfg_wdata      (band_cfg_wdata[4]),
    .cfg_bad_parity (band_cfg_bad_parity[4]),
    .cfg_commit     (band_cfg_commit[4]),
    .cfg_rdata      (band_cfg_rdata[4]),
    .cfg_rvalid     (band_cfg_rvalid[4]),
    .stat_error     (band_stat_error[4]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5])
  );

  brc_band u_band5 (
    .rx_clk         (band_rx_clk[5]),
    .rx_rst_n       (band_rx_rst_n[5]),
    .lane_data      (band_lane_data[5]),
    .lane_valid     (band_lane_valid[5]),
    .core_clk       (clk_core),
    .core_rst_n     (band_core_rst_n[5]),
    .algn_go        (band_algn_go[5]),
    .algn_hunt      (band_algn_hunt[5]),
    .algn_ready     (band_algn_ready[5]),
    .smp_data       (band_smp_data[5]),
    .smp_marker     (band_smp_marker[5]),
    .tone_phase     (band_tone_phase[5]),
    .tone_valid     (band_tone_valid[5]),
    .tone_commit    (band_tone_commit[5]),
    .lo_phase       (band_lo_phase[5]),
    .lo_valid       (band_lo_valid[5]),
    .cfg_valid      (band_cfg_valid[5]),
    .cfg_write      (band_cfg_write[5]),
    .cfg_addr       (band_cfg_addr[5]),
    .cfg_wdata      (band_cfg_wdata[5]),
    .cfg_bad_parity (band_cfg_bad_parity[5]),
    .cfg_commit     (band_cfg_commit[5]),
    .cfg_rdata      (band_cfg_rdata[5]),
    .cfg_rvalid     (band_cfg_rvalid[5]),
    .stat_error     (band_stat_error[5]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6])
  );

  brc_band u_band6 (
    .rx_clk         (band_rx_clk[6]),
    .rx_rst_n       (band_rx_rst_n[6]),
    .lane_data      (band_lane_data[6]),
    .lane_valid     (band_lane_valid[6]),
    .core_clk       (clk_core),
    .core_rst_n     (band_core_rst_n[6]),
    .algn_go        (band_algn_go[6]),
    .algn_hunt      (band_algn_hunt[6]),
    .algn_ready     (band_algn_ready[6]),
    .smp_data       (band_smp_data[6]),
    .smp_marker     (band_smp_marker[6]),
    .tone_phase     (band_tone_phase[6]),
    .tone_valid     (band_tone_valid[6]),
    .tone_commit    (band_tone_commit[6]),
    .lo_phase       (band_lo_phase[6]),
    .lo_valid       (band_lo_valid[6]),
    .cfg_valid      (band_cfg_valid[6]),
    .cfg_write      (band_cfg_write[6]),
    .cfg_addr       (band_cfg_addr[6]),
    .cfg_wdata      (band_cfg_wdata[6]),
    .cfg_bad_parity (band_cfg_bad_parity[6]),
    .cfg_commit     (band_cfg_commit[6]),
    .cfg_rdata      (band_cfg_rdata[6]),
    .cfg_rvalid     (band_cfg_rvalid[6]),
    .stat_error     (band_stat_error[6]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7])
  );

  brc_band u_band7 (
    .rx_clk         (band_rx_clk[7]),
    .rx_rst_n       (band_rx_rst_n[7]),
    .lane_data      (band_lane_data[7]),
    .lane_valid     (band_lane_valid[7]),
    .core_clk       (clk_core),
    .core_rst_n     (band_core_rst_n[7]),
    .algn_go        (band_algn_go[7]),
    .algn_hunt      (band_algn_hunt[7]),
    .algn_ready     (band_algn_ready[7]),
    .smp_data       (band_smp_data[7]),
    .smp_marker     (band_smp_marker[7]),
    .tone_phase     (band_tone_phase[7]),
    .tone_valid     (band_tone_valid[7]),
    .tone_commit    (band_tone_commit[7]),
    .lo_phase       (band_lo_phase[7]),
    .lo_valid       (band_lo_valid[7]),
    .cfg_valid      (band_cfg_valid[7]),
    .cfg_write      (band_cfg_write[7]),
    .cfg_addr       (band_cfg_addr[7]),
    .cfg_wdata      (band_cfg_wdata[7]),
    .cfg_bad_parity (band_cfg_bad_parity[7]),
    .cfg_commit     (band_cfg_commit[7]),
    .cfg_rdata      (band_cfg_rdata[7]),
    .cfg_rvalid     (band_cfg_rvalid[7]),
    .stat_error     (band_stat_error[7]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8])
  );

  // Band input registers
  logic [BANDS-1:0]       ready_in;
  logic [BANDS-1:0][23:0] sample_in;
  logic [BANDS-1:0]       marker_in;
  logic [BANDS-1:0][23:0] tone_phase_in;
  logic [BANDS-1:0]       tone_valid_in;
  logic [BANDS-1:0]       tone_commit_in;
  logic [BANDS-1:0][31:0] rdata_in;
  logic [BANDS-1:0]       rvalid_in;
  logic [BANDS-1:0]       error_in;

  always_ff @(posedge clk_core) begin
    sample_in <= band_smp_data;
    tone_phase_in <= band_tone_phase;
    rdata_in <= band_cfg_rdata;
  end

  always_ff @(posedge clk_core) begin
    if (!top_rst_n) begin
      ready_in <= '0;
      marker_in <= '0;
      tone_valid_in <= '0;
      tone_commit_in <= '0;
      rvalid_in <= '0;
      error_in <= '0;
    end else begin
      ready_in <= band_algn_ready;
      marker_in <= band_smp_marker;
      tone_valid_in <= band_tone_valid;
      tone_commit_in <= band_tone_commit;
      rvalid_in <= band_cfg_rvalid;
      error_in <= band_stat_error;
    end
  end

  // Alignment
  logic             realign;
  logic             align_go;
  logic [BANDS-1:0] align_hunt;
  logic             aligned;

  brc_align_ctrl u_align_ctrl (
    .clk        (clk_core),
    .rst_n      (top_rst_n),
    .band_ready (ready_in),
    .realign    (realign),
    .go         (align_go),
    .hunt       (align_hunt),
    .aligned    (aligned)
  );

  // Sample stream control
  logic sample_run;
  logic write_run;
  logic marker_mismatch;

  brc_stream_ctrl u_stream_ctrl (
    .clk             (clk_core),
    .rst_n           (top_rst_n),
    .go              (align_go),
    .aligned         (aligned),
    .marker          (marker_in),
    .sample_run      (sample_run),
    .write_run       (write_run),
    .marker_mismatch (marker_mismatch)
  );

  // Configuration port
  logic [BANDS-1:0]       bus_valid;
  logic                   bus_write;
  logic [7:0]             bus_addr;
  logic [31:0]            bus_wdata;
  logic                   bus_bad_parity;
  logic                   commit_pending;
  logic [BANDS-1:0]       commit_arrived;
  logic [BANDS-1:0][15:0] weight;
  logic [23:0]            lo_phase;
  logic [BANDS-1:0]       lo_valid;
  logic                   fifo_overflow;

  assign commit_arrived = tone_commit_in & tone_valid_in;

  brc_cfg_port u_cfg_port (
    .clk             (clk_core),
    .rst_n           (top_rst_n),
    .port_enable     (core_reset_sync_n),
    .scan_en         (scan_en),
    .in_data         (cfg_in_data),
    .in_valid        (cfg_in_valid),
    .in_ready        (cfg_in_ready),
    .out_data        (cfg_out_data),
    .out_valid       (cfg_out_valid),
    .out_ready       (cfg_out_ready),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_bad_parity  (bus_bad_parity),
    .band_rvalid     (rvalid_in),
    .band_rdata      (rdata_in),
    .commit_pending  (commit_pending),
    .commit_arrived  (commit_arrived),
    .weight          (weight),
    .realign         (realign),
    .aligned         (aligned),
    .band_ready      (ready_in),
    .band_error      (|error_in),
    .marker_mismatch (marker_mismatch),
    .fifo_overflow   (fifo_overflow),
    .lo_phase        (lo_phase)
  );

  // Fusion
  brc_fusion u_fusion (
    .clk           (clk_core),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .tone_valid    (tone_valid_in),
    .tone_phase    (tone_phase_in),
    .weight        (weight),
    .lo_phase      (lo_phase),
    .lo_valid      (lo_valid)
  );

  // Band output registers
  always_ff @(posedge clk_core) begin
    for (int band = 0; band < BANDS; band++) begin
      band_lo_phase[band] <= lo_phase;
      band_cfg_write[band] <= bus_write;
      band_cfg_addr[band] <= bus_addr;
      band_cfg_wdata[band] <= bus_wdata;
      band_cfg_bad_parity[band] <= bus_bad_parity;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!top_rst_n) begin
      band_algn_go <= '0;
      band_algn_hunt <= '0;
      band_lo_valid <= '0;
      band_cfg_valid <= '0;
      band_cfg_commit <= '0;
    end else begin
      band_algn_go <= {BANDS{align_go}};
      band_algn_hunt <= align_hunt;
      band_lo_valid <= lo_valid;
      band_cfg_valid <= bus_valid;
      band_cfg_commit <= {BANDS{commit_pending}};
    end
  end

  // Inverse DFT and synthesis
  logic [BANDS-1:0][31:0] time_sample;
  logic [255:0]           composite;

  brc_idft8 u_idft8 (
    .clk         (clk_core),
    .sample_run  (sample_run),
    .spectrum    (sample_in),
    .time_sample (time_sample)
  );

  brc_synth_filter u_synth_filter (
    .clk         (clk_core),
    .time_sample (time_sample),
    .composite   (composite)
  );

  // Output FIFO
  // The write side takes the synchronizer output, not top_rst_n, because
  // its clear request must rise with the pin even while core_clk is stopped.
  logic comp_valid_reg;

  brc_out_fifo u_out_fifo (
    .write_clk    (clk_core),
    .write_rst_n  (core_reset_sync_n),
    .write_valid  (write_run),
    .write_data   (composite),
    .overflow     (fifo_overflow),
    .read_clk     (clk_acq),
    .read_rst_n   (acq_reset_sync_n),
    .scan_en      (scan_en),
    .out_data     (comp_data),
    .out_valid    (comp_valid_reg),
    .out_ready    (comp_ready)
  );

  // The reset synchronizer output falls with the pin, so comp_valid drops
  // at once instead of at the next acq_clk edge.
  assign comp_valid = comp_valid_reg & acq_reset_sync_n;

  // Correction loop latency at the band pins. A reset holds top_rst_n low
  // for at least two cycles, so looking at every second cycle is enough to
  // skip the windows that a reset cut short.
  lo_valid_after_tone : assert property (@(posedge clk_core) disable iff (top_rst_n !== 1'b1)
    ($past(top_rst_n, 2) !== 1'b1) || ($past(top_rst_n, 4) !== 1'b1) || ($past(top_rst_n, 6) !== 1'b1) || (band_lo_valid == $past(band_tone_valid, 6)));

endmodule
