// Alignment control. We accept the eight ready flags only when all of them
// have risen within 22 cycles of the earliest one still held, and send hunt
// to a band that has waited longer, so that every band holds the same
// marker. Once all are ready we wait 16 cycles and send go to all bands. A
// realign request or a falling flag while waiting or aligned sends hunt to
// all bands and starts over, as does the end of a reset.
module brc_align_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] band_ready,
  input  logic       realign,
  output logic       go,
  output logic [7:0] hunt,
  output logic       aligned
);

  localparam int BANDS = 8;
  localparam logic [4:0] PAIR_WINDOW = 5'd22;
  localparam logic [3:0] IGNORE_CYCLES = 4'd8;
  localparam logic [4:0] GO_WAIT = 5'd16;

  typedef enum logic [1:0] {
    RESTART,
    COLLECT,
    WAIT,
    ALIGNED
  } state_t;

  state_t           state;
  logic [4:0]       held [BANDS];
  logic [3:0]       ignore [BANDS];
  logic [4:0]       wait_count;
  logic [BANDS-1:0] counted;
  logic [BANDS-1:0] expired;
  logic             all_counted;
  logic             restart;
  logic             collecting;

  // Flags
  for (genvar band = 0; band < BANDS; band++) begin : g_flag
    assign counted[band] = band_ready[band] & (ignore[band] == 4'd0);
    assign expired[band] = counted[band] & (held[band] == PAIR_WINDOW - 5'd1);
  end

  assign all_counted = &counted;
  assign collecting = (state == COLLECT) & ~all_counted;
  assign restart = (state == RESTART) | realign | (((state == WAIT) | (state == ALIGNED)) & ~(&band_ready));

  // Hold and ignore counters
  // held counts the cycles that a flag has been up before this one, so a
  // band expires in the 22nd cycle of its flag.
  for (genvar band = 0; band < BANDS; band++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[band] <= '0;
        ignore[band] <= '0;
      end else if (restart || (collecting && expired[band])) begin
        held[band] <= '0;
        ignore[band] <= IGNORE_CYCLES;
      end else begin
        if (ignore[band] != 4'd0) begin
          ignore[band] <= ignore[band] - 4'd1;
        end
        if (collecting && counted[band]) begin
          held[band] <= held[band] + 5'd1;
        end else begin
          held[band] <= '0;
        end
      end
    end
  end

  // Hunt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunt <= '0;
    end else if (restart) begin
      hunt <= '1;
    end else if (collecting) begin
      hunt <= expired;
    end else begin
      hunt <= '0;
    end
  end

  // Go and aligned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RESTART;
      wait_count <= '0;
      go <= 1'b0;
      aligned <= 1'b0;
    end else if (restart) begin
      state <= COLLECT;
      wait_count <= '0;
      go <= 1'b0;
      aligned <= 1'b0;
    end else begin
      go <= 1'b0;
      case (state)
        COLLECT: begin
          if (all_counted) begin
            state <= WAIT;
            wait_count <= 5'd1;
          end
        end
        WAIT: begin
          if (wait_count == GO_WAIT - 5'd1) begin
            state <= ALIGNED;
            go <= 1'b1;
            aligned <= 1'b1;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Go only after all eight flags were seen, and never with hunt
  go_needs_all_ready : assert property (@(posedge clk) disable iff (!rst_n) go |-> $past(&band_ready));
  go_without_hunt : assert property (@(posedge clk) disable iff (!rst_n) go |-> hunt == '0);

endmodule
