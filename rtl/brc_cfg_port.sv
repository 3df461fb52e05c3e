// Configuration port. Packets arrive on cfg_in one word at a time. Writes
// go to the band register bus or to the top's own registers, reads are
// answered on cfg_out word by word, and commit and realign packets act at
// once. The port also holds the top's registers (fusion weights with parity,
// status, the overflow count and the alignment loss count) and keeps a
// commit pending until every band has reported a window that uses the new
// settings.
module brc_cfg_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             scan_en,

  // Host streams
  input  logic [31:0]      in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [31:0]      out_data,
  output logic             out_valid,
  input  logic             out_ready,

  // Band register bus
  output logic [7:0]       bus_valid,
  output logic             bus_write,
  output logic [7:0]       bus_addr,
  output logic [31:0]      bus_wdata,
  output logic             bus_bad_parity,
  input  logic [7:0]       band_rvalid,
  input  logic [7:0][31:0] band_rdata,

  // Commit and weights
  output logic             commit_pending,
  input  logic [7:0]       commit_arrived,
  output logic [7:0][15:0] weight,

  // Alignment and status sources
  output logic             realign,
  input  logic             aligned,
  input  logic [7:0]       band_ready,
  input  logic             band_error,
  input  logic             marker_mismatch,
  input  logic             fifo_overflow,
  input  logic [23:0]      lo_phase
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_COMMIT = 4'd3;
  localparam logic [3:0] OP_REALIGN = 4'd4;

  localparam logic [3:0] TARGET_TOP = 4'd8;
  localparam logic [3:0] TARGET_ALL = 4'd15;

  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_OVERFLOW_COUNT = 8'h11;
  localparam logic [7:0] ADDR_LO_PHASE = 8'h12;
  localparam logic [7:0] ADDR_ALIGN_LOSS_COUNT = 8'h13;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    WRITE,
    WRITE_LAST,
    READ_ISSUE,
    READ_WAIT,
    READ_DONE
  } state_t;

  // Input register
  logic        ready_q;
  logic        accept;
  logic [31:0] in_word;
  logic        in_taken;

  // port_enable falls with the core_rst_n pin, so that no word moves on
  // either stream from the first moment of a reset.
  logic answer_valid;

  assign in_ready = ready_q & port_enable;
  assign out_valid = answer_valid & port_enable;
  assign accept = in_valid & in_ready;

  // The port register takes every word on the bus, and in_taken tells
  // which of them moved.
  always_ff @(posedge clk) begin
    in_word <= in_data;
  end

  // Header fields, valid in HEADER
  logic [3:0] header_op;
  logic [3:0] header_target;
  logic [7:0] header_addr;
  logic       header_bad_parity;
  logic [7:0] header_count;

  assign header_op = in_word[31:28];
  assign header_target = in_word[27:24];
  assign header_addr = in_word[23:16];
  assign header_bad_parity = in_word[15];
  assign header_count = in_word[7:0];

  // Packet state
  state_t      state;
  logic [3:0]  packet_target;
  logic [7:0]  packet_addr;
  logic [7:0]  packet_count;
  logic        packet_bad_parity;
  logic        packet_refused;
  logic        packet_to_band;
  logic        out_free;
  logic        write_now;
  logic        band_read_now;
  logic        top_read_now;
  logic [31:0] top_read_data;
  logic        write_refused;
  logic        bad_packet;

  assign packet_to_band = ~packet_target[3];
  assign out_free = ~answer_valid;
  assign write_now = ((state == WRITE) | (state == WRITE_LAST)) & in_taken & ~packet_refused;
  assign band_read_now = (state == READ_ISSUE) & out_free & packet_to_band;
  assign top_read_now = (state == READ_ISSUE) & out_free & ~packet_to_band;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready_q <= 1'b0;
      in_taken <= 1'b0;
      packet_target <= '0;
      packet_addr <= '0;
      packet_count <= '0;
      packet_bad_parity <= 1'b0;
      packet_refused <= 1'b0;
      out_data <= '0;
      answer_valid <= 1'b0;
      realign <= 1'b0;
      write_refused <= 1'b0;
      bad_packet <= 1'b0;
    end else begin
      in_taken <= accept;
      realign <= 1'b0;
      write_refused <= 1'b0;
      bad_packet <= 1'b0;
      if (out_valid && out_ready) begin
        answer_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          ready_q <= ~accept;
          if (accept) begin
            state <= HEADER;
          end
        end

        HEADER: begin
          packet_target <= header_target;
          packet_addr <= header_addr;
          packet_count <= header_count;
          packet_bad_parity <= header_bad_parity;
          packet_refused <= commit_pending;
          ready_q <= 1'b1;
          state <= IDLE;
          case (header_op)
            OP_WRITE: begin
              write_refused <= commit_pending;
              if (header_count != 8'd0) begin
                state <= WRITE;
              end
            end
            // The answer register is always empty here, so the header
            // goes straight out.
            OP_READ: begin
              if (header_target == TARGET_ALL) begin
                bad_packet <= 1'b1;
              end else begin
                ready_q <= 1'b0;
                out_data <= in_word;
                answer_valid <= 1'b1;
                if (header_count == 8'd0) begin
                  state <= READ_DONE;
                end else begin
                  state <= READ_ISSUE;
                end
              end
            end
            // Arms commit_pending below
            OP_COMMIT: begin
            end
            OP_REALIGN: begin
              realign <= 1'b1;
            end
            default: begin
              bad_packet <= 1'b1;
            end
          endcase
        end

        WRITE: begin
          if (accept) begin
            packet_count <= packet_count - 8'd1;
            if (packet_count == 8'd1) begin
              ready_q <= 1'b0;
              state <= WRITE_LAST;
            end
          end
          if (in_taken) begin
            packet_addr <= packet_addr + 8'd1;
          end
        end

        WRITE_LAST: begin
          ready_q <= 1'b1;
          state <= IDLE;
        end

        READ_ISSUE: begin
          if (band_read_now) begin
            state <= READ_WAIT;
          end else if (top_read_now) begin
            out_data <= top_read_data;
            answer_valid <= 1'b1;
            packet_addr <= packet_addr + 8'd1;
            packet_count <= packet_count - 8'd1;
            if (packet_count == 8'd1) begin
              state <= READ_DONE;
            end
          end
        end

        READ_WAIT: begin
          if (band_rvalid[packet_target[2:0]]) begin
            out_data <= band_rdata[packet_target[2:0]];
            answer_valid <= 1'b1;
            packet_addr <= packet_addr + 8'd1;
            packet_count <= packet_count - 8'd1;
            if (packet_count == 8'd1) begin
              state <= READ_DONE;
            end else begin
              state <= READ_ISSUE;
            end
          end
        end

        // The next packet is taken only after the last answer word has moved
        READ_DONE: begin
          if (out_valid && out_ready) begin
            ready_q <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Band register bus
  always_comb begin
    bus_valid = '0;
    if (write_now && packet_target == TARGET_ALL) begin
      bus_valid = '1;
    end else if ((write_now || band_read_now) && packet_to_band) begin
      bus_valid[packet_target[2:0]] = 1'b1;
    end
  end

  assign bus_write = write_now;
  assign bus_addr = packet_addr;
  assign bus_wdata = in_word;
  assign bus_bad_parity = packet_bad_parity;

  // Top register writes
  logic       top_write;
  logic [7:0] weight_write;
  logic [5:0] status_clear;

  assign top_write = write_now & (packet_target == TARGET_TOP);
  assign status_clear = (top_write && packet_addr == ADDR_STATUS) ? in_word[5:0] : 6'd0;

  for (genvar band = 0; band < 8; band++) begin : g_weight_write
    assign weight_write[band] = top_write & (packet_addr == 8'(band));
  end

  // Commit
  // The commit ends only once every band has sent a window with its tag. A
  // band whose tagged window a lane reset cut lands again at sample 0 of
  // the next stream, with all the others, and is waited for until then.
  // The weights load with every tagged window, from unchanged shadows.
  logic [7:0] commit_seen;
  logic [7:0] commit_seen_next;
  logic       weight_load;
  logic       commit_complete;

  assign commit_seen_next = commit_seen | commit_arrived;
  assign weight_load = commit_pending & (|commit_arrived);
  assign commit_complete = commit_pending & (&commit_seen_next);

  // A commit packet in the cycle in which the pending commit completes
  // finds it still pending and has no effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_seen <= 8'd0;
    end else if (commit_complete) begin
      commit_pending <= 1'b0;
      commit_seen <= 8'd0;
    end else if (commit_pending) begin
      commit_seen <= commit_seen_next;
    end else if (state == HEADER && header_op == OP_COMMIT) begin
      commit_pending <= 1'b1;
    end
  end

  // Weight shadows, each on its own gated clock
  logic [7:0][15:0] weight_shadow;
  logic [7:0]       shadow_parity;

  for (genvar band = 0; band < 8; band++) begin : g_shadow
    logic        shadow_enable;
    logic        shadow_clk;
    logic [15:0] value;
    logic        parity;

    assign shadow_enable = weight_write[band] | ~rst_n;

    brc_clock_gate u_gate (
      .clk       (clk),
      .enable    (shadow_enable),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!rst_n) begin
        value <= '0;
        parity <= 1'b0;
      end else begin
        value <= in_word[15:0];
        parity <= (^in_word[15:0]) ^ packet_bad_parity;
      end
    end

    assign weight_shadow[band] = value;
    assign shadow_parity[band] = parity;
  end

  // Active weights, loaded together when the commit lands. The fusion
  // takes the weights that hold from this cycle on, so that the window
  // with which the commit lands already uses the new ones.
  logic [7:0][15:0] weight_active;
  logic [7:0]       active_parity;
  logic             active_enable;
  logic             active_clk;

  assign weight = weight_load ? weight_shadow : weight_active;

  assign active_enable = weight_load | ~rst_n;

  brc_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (active_enable),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      weight_active <= '0;
      active_parity <= '0;
    end else begin
      weight_active <= weight_shadow;
      active_parity <= shadow_parity;
    end
  end

  // Status
  logic        parity_error;
  logic        align_exit;
  logic [5:0]  status_event;
  logic [5:0]  status_sticky;
  logic [15:0] overflow_count;
  logic [7:0]  align_loss_count;

  always_comb begin
    parity_error = 1'b0;
    for (int band = 0; band < 8; band++) begin
      parity_error = parity_error | ((^weight_active[band]) ^ active_parity[band]);
    end
  end

  // The top leaves the aligned state in the next cycle, on the same terms
  // as the alignment control's restart
  assign align_exit = aligned & (realign | ~&band_ready);

  assign status_event = {align_exit, bad_packet, write_refused, parity_error, fifo_overflow, marker_mismatch};

  // An event in the cycle of a W1C write wins over the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sticky <= '0;
      overflow_count <= '0;
      align_loss_count <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_event;
      if (status_clear[1]) begin
        overflow_count <= 16'(fifo_overflow);
      end else if (fifo_overflow && overflow_count != 16'hffff) begin
        overflow_count <= overflow_count + 16'd1;
      end
      if (status_clear[5]) begin
        align_loss_count <= 8'(align_exit);
      end else if (align_exit && align_loss_count != 8'hff) begin
        align_loss_count <= align_loss_count + 8'd1;
      end
    end
  end

  // Top register reads
  always_comb begin
    top_read_data = '0;
    if (packet_target == TARGET_TOP) begin
      if (packet_addr[7:3] == 5'd0) begin
        top_read_data = 32'(weight_shadow[packet_addr[2:0]]);
      end else if (packet_addr[7:3] == 5'd1) begin
        top_read_data = 32'(weight_active[packet_addr[2:0]]);
      end else if (packet_addr == ADDR_STATUS) begin
        top_read_data = {8'd0, band_ready, 5'd0, band_error, commit_pending, aligned, 2'd0, status_sticky};
      end else if (packet_addr == ADDR_OVERFLOW_COUNT) begin
        top_read_data = 32'(overflow_count);
      end else if (packet_addr == ADDR_LO_PHASE) begin
        top_read_data = 32'(lo_phase);
      end else if (packet_addr == ADDR_ALIGN_LOSS_COUNT) begin
        top_read_data = 32'(align_loss_count);
      end
    end
  end

endmodule
