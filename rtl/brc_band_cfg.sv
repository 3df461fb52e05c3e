// Band settings and status.
// Writes load the shadow registers. A pending commit lands at the first
// marker slot of the sample stream, and again at sample 0 of each new
// stream while it stays pending, and every shadow is copied to its active
// register eight cycles after the landing unless a hunt came in between.
// Each value carries a parity bit, and the active copies are checked in
// every cycle. Reads are answered from the input registers in one cycle.
module brc_band_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register access, from the input registers
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [23:0] access_wdata,
  input  logic        access_bad_parity,
  input  logic        commit_pending,
  input  logic        hunt,

  // Sample stream
  input  logic        sample_valid,
  input  logic        sample_marker,

  // Status sources
  input  logic        buf_error,
  input  logic        align_ready,
  input  logic        state_run,
  input  logic        state_clear,
  input  logic [5:0]  occupancy,
  input  logic [23:0] last_phase,

  // Settings
  output logic        commit,
  output logic [23:0] nco_freq_shadow,
  output logic [3:0]  harmonic,
  output logic        corr_hold,
  output logic [15:0] static_phase,
  output logic [15:0] gain,
  output logic [15:0] tone_cal,

  // Ports
  output logic [31:0] cfg_rdata,
  output logic        cfg_rvalid,
  output logic        stat_error
);

  localparam logic [7:0] ADDR_NCO_FREQ     = 8'h00;
  localparam logic [7:0] ADDR_HARMONIC     = 8'h01;
  localparam logic [7:0] ADDR_STATIC_PHASE = 8'h02;
  localparam logic [7:0] ADDR_GAIN         = 8'h03;
  localparam logic [7:0] ADDR_TONE_CAL     = 8'h04;
  localparam logic [7:0] ADDR_ACTIVE       = 8'h08;
  localparam logic [7:0] ADDR_STATUS       = 8'h10;
  localparam logic [7:0] ADDR_OCCUPANCY    = 8'h11;
  localparam logic [7:0] ADDR_TONE_PHASE   = 8'h12;

  localparam logic [15:0] GAIN_RESET = 16'h4000;

  logic write;
  logic read;

  assign write = access_valid & access_write;
  assign read = access_valid & ~access_write;

  // Shadow registers
  logic [23:0] shadow_nco_freq;
  logic [3:0]  shadow_harmonic;
  logic        shadow_corr_hold;
  logic [15:0] shadow_static_phase;
  logic [15:0] shadow_gain;
  logic [15:0] shadow_tone_cal;
  logic        shadow_parity_nco_freq;
  logic        shadow_parity_harmonic;
  logic        shadow_parity_static_phase;
  logic        shadow_parity_gain;
  logic        shadow_parity_tone_cal;
  logic [4:0]  shadow_write;
  logic [4:0]  shadow_clk;

  assign shadow_write[0] = write & (access_addr == ADDR_NCO_FREQ);
  assign shadow_write[1] = write & (access_addr == ADDR_HARMONIC);
  assign shadow_write[2] = write & (access_addr == ADDR_STATIC_PHASE);
  assign shadow_write[3] = write & (access_addr == ADDR_GAIN);
  assign shadow_write[4] = write & (access_addr == ADDR_TONE_CAL);

  for (genvar r = 0; r < 5; r++) begin : g_shadow_gate
    brc_clock_gate u_gate (
      .clk       (clk),
      .enable    (shadow_write[r] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk[r])
    );
  end

  always_ff @(posedge shadow_clk[0]) begin
    if (!rst_n) begin
      shadow_nco_freq <= 24'd0;
      shadow_parity_nco_freq <= 1'b0;
    end else begin
      shadow_nco_freq <= access_wdata[23:0];
      shadow_parity_nco_freq <= ^access_wdata[23:0] ^ access_bad_parity;
    end
  end

  always_ff @(posedge shadow_clk[1]) begin
    if (!rst_n) begin
      shadow_harmonic <= 4'd0;
      shadow_parity_harmonic <= 1'b0;
    end else begin
      shadow_harmonic <= access_wdata[3:0];
      shadow_parity_harmonic <= ^access_wdata[4:0] ^ access_bad_parity;
    end
  end

  // CORR_HOLD loads through an enable on the ungated clock instead of a
  // clock gate, because it is made in metal from spare flops, which sit on
  // ungated clock leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_corr_hold <= 1'b0;
    end else if (shadow_write[1]) begin
      shadow_corr_hold <= access_wdata[4];
    end
  end

  always_ff @(posedge shadow_clk[2]) begin
    if (!rst_n) begin
      shadow_static_phase <= 16'd0;
      shadow_parity_static_phase <= 1'b0;
    end else begin
      shadow_static_phase <= access_wdata[15:0];
      shadow_parity_static_phase <= ^access_wdata[15:0] ^ access_bad_parity;
    end
  end

  always_ff @(posedge shadow_clk[3]) begin
    if (!rst_n) begin
      shadow_gain <= GAIN_RESET;
      shadow_parity_gain <= ^GAIN_RESET;
    end else begin
      shadow_gain <= access_wdata[15:0];
      shadow_parity_gain <= ^access_wdata[15:0] ^ access_bad_parity;
    end
  end

  always_ff @(posedge shadow_clk[4]) begin
    if (!rst_n) begin
      shadow_tone_cal <= 16'd0;
      shadow_parity_tone_cal <= 1'b0;
    end else begin
      shadow_tone_cal <= access_wdata[15:0];
      shadow_parity_tone_cal <= ^access_wdata[15:0] ^ access_bad_parity;
    end
  end

  // Landing at the first marker slot while the commit is pending
  // commit_done falls whenever the read side leaves RUN, so a commit that is
  // still pending lands again at sample 0 of the next stream. A hunt or a
  // lane reset may have cut the window that carried its tag, and the top
  // keeps the commit pending until every band has sent a tagged window.
  logic marker_last;
  logic slot_start;
  logic commit_done;

  assign slot_start = sample_valid & sample_marker & ~marker_last;
  assign commit = commit_pending & ~commit_done & slot_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_last <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      marker_last <= sample_valid & sample_marker;
      commit_done <= commit_pending & state_run & (commit_done | commit);
    end
  end

  // Copy to the active registers
  // A band whose lane reset cuts its stream just before the slot has no
  // slot, but its clear reaches every band as a hunt at most five cycles
  // after the slot that it missed (its ready register, the top's input
  // register, hunt register and output register, our input register). The
  // copy therefore waits eight cycles after the landing, and a hunt in
  // between cancels it in every band alike, so all eight bands copy in the
  // same cycle or none does. Such a hunt also cuts the tagged window, which
  // ends at least 15 samples after the slot, so no band sends a tagged
  // window for a cancelled copy.
  localparam logic [3:0] APPLY_DELAY = 4'd8;

  logic [3:0] apply_count;
  logic       apply;

  assign apply = (apply_count == 4'd1) & ~hunt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_count <= 4'd0;
    end else if (commit && !hunt) begin
      apply_count <= APPLY_DELAY;
    end else if (hunt) begin
      apply_count <= 4'd0;
    end else if (apply_count != 4'd0) begin
      apply_count <= apply_count - 4'd1;
    end
  end

  // Active registers
  logic [23:0] active_nco_freq;
  logic [3:0]  active_harmonic;
  logic        active_corr_hold;
  logic [15:0] active_static_phase;
  logic [15:0] active_gain;
  logic [15:0] active_tone_cal;
  logic        active_parity_nco_freq;
  logic        active_parity_harmonic;
  logic        active_parity_static_phase;
  logic        active_parity_gain;
  logic        active_parity_tone_cal;
  logic        active_clk;

  brc_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (apply | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_nco_freq <= 24'd0;
      active_harmonic <= 4'd0;
      active_static_phase <= 16'd0;
      active_gain <= GAIN_RESET;
      active_tone_cal <= 16'd0;
      active_parity_nco_freq <= 1'b0;
      active_parity_harmonic <= 1'b0;
      active_parity_static_phase <= 1'b0;
      active_parity_gain <= ^GAIN_RESET;
      active_parity_tone_cal <= 1'b0;
    end else begin
      active_nco_freq <= shadow_nco_freq;
      active_harmonic <= shadow_harmonic;
      active_static_phase <= shadow_static_phase;
      active_gain <= shadow_gain;
      active_tone_cal <= shadow_tone_cal;
      active_parity_nco_freq <= shadow_parity_nco_freq;
      active_parity_harmonic <= shadow_parity_harmonic;
      active_parity_static_phase <= shadow_parity_static_phase;
      active_parity_gain <= shadow_parity_gain;
      active_parity_tone_cal <= shadow_parity_tone_cal;
    end
  end

  // Active CORR_HOLD, ungated like its shadow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_corr_hold <= 1'b0;
    end else if (apply) begin
      active_corr_hold <= shadow_corr_hold;
    end
  end

  // The NCO takes the new frequency at the start of the tagged window,
  // which comes before the copy. Writes are held while a commit pends, so
  // the shadow then holds the committed value.
  assign nco_freq_shadow = shadow_nco_freq;
  assign harmonic = active_harmonic;
  assign corr_hold = active_corr_hold;
  assign static_phase = active_static_phase;
  assign gain = active_gain;
  assign tone_cal = active_tone_cal;

  // Parity check
  logic [4:0] parity_fault;

  assign parity_fault[0] = ^active_nco_freq ^ active_parity_nco_freq;
  assign parity_fault[1] = ^active_harmonic ^ active_corr_hold ^ active_parity_harmonic;
  assign parity_fault[2] = ^active_static_phase ^ active_parity_static_phase;
  assign parity_fault[3] = ^active_gain ^ active_parity_gain;
  assign parity_fault[4] = ^active_tone_cal ^ active_parity_tone_cal;

  // Status, a new event wins over a clearing write
  logic status_write;
  logic buf_error_sticky;
  logic parity_error_sticky;
  logic buf_error_next;
  logic parity_error_next;

  assign status_write = write & (access_addr == ADDR_STATUS);
  assign buf_error_next = buf_error | (buf_error_sticky & ~(status_write & access_wdata[0]));
  assign parity_error_next = (|parity_fault) | (parity_error_sticky & ~(status_write & access_wdata[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_error_sticky <= 1'b0;
      parity_error_sticky <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      buf_error_sticky <= buf_error_next;
      parity_error_sticky <= parity_error_next;
      stat_error <= buf_error_next | parity_error_next;
    end
  end

  // Read answer
  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_NCO_FREQ:         read_value = {8'd0, shadow_nco_freq};
      ADDR_HARMONIC:         read_value = {27'd0, shadow_corr_hold, shadow_harmonic};
      ADDR_STATIC_PHASE:     read_value = {16'd0, shadow_static_phase};
      ADDR_GAIN:             read_value = {16'd0, shadow_gain};
      ADDR_TONE_CAL:         read_value = {16'd0, shadow_tone_cal};
      ADDR_ACTIVE:           read_value = {8'd0, active_nco_freq};
      ADDR_ACTIVE + 8'd1:    read_value = {27'd0, active_corr_hold, active_harmonic};
      ADDR_ACTIVE + 8'd2:    read_value = {16'd0, active_static_phase};
      ADDR_ACTIVE + 8'd3:    read_value = {16'd0, active_gain};
      ADDR_ACTIVE + 8'd4:    read_value = {16'd0, active_tone_cal};
      ADDR_STATUS:           read_value = {21'd0, state_clear, state_run, align_ready, 6'd0, parity_error_sticky, buf_error_sticky};
      ADDR_OCCUPANCY:        read_value = {26'd0, occupancy};
      ADDR_TONE_PHASE:       read_value = {8'd0, last_phase};
      default:               read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rdata <= read ? read_value : 32'd0;
      cfg_rvalid <= read;
    end
  end

endmodule
