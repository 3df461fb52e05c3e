// Two-clock buffer of 32 lane words between the rx side and the core side.
// Entries are flip-flops written through one clock gate each, and the 6-bit
// Gray pointers cross through two-stage synchronizers. A reset of either side
// raises that side's clear request at once, even with its clock stopped. The
// other side clears its pointer and acknowledges, the requesting side then
// clears its own, and no word moves on either side until both are down again.
module brc_elastic_buf (
  input  logic        scan_en,

  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [47:0] wr_data,
  input  logic        wr_marker,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_take,
  output logic [47:0] rd_data,
  output logic        rd_marker,
  output logic        rd_nonempty,
  output logic [5:0]  rd_count,
  output logic        rd_clear
);

  localparam int DEPTH = 32;
  localparam logic [3:0] GUARD_CYCLES = 4'd15;

  logic [5:0]  wr_pointer;
  logic [5:0]  wr_pointer_next;
  logic [5:0]  wr_gray;
  logic        wr_request;
  logic [3:0]  wr_guard;
  logic        wr_release;
  logic        wr_acknowledge;
  logic [5:0]  rd_gray_sync;
  logic        rd_request_sync;
  logic        rd_acknowledge_sync;
  logic        wr_blocked;
  logic        wr_pointer_clear;
  logic        wr_full;
  logic        wr_write;

  logic [47:0] store_data;
  logic        store_marker;
  logic [31:0] entry_enable;
  logic [31:0] entry_clk;
  logic [47:0] entry_data [DEPTH];
  logic        entry_marker [DEPTH];

  logic [5:0]  rd_pointer;
  logic [5:0]  rd_pointer_next;
  logic [5:0]  rd_gray;
  logic [31:0] read_select;
  logic [31:0] read_select_next;
  logic        rd_request;
  logic [3:0]  rd_guard;
  logic        rd_release;
  logic        rd_acknowledge;
  logic [5:0]  wr_gray_sync;
  logic        wr_request_sync;
  logic        wr_acknowledge_sync;
  logic        rd_blocked;
  logic        rd_pointer_clear;
  logic        rd_advance;
  logic [5:0]  wr_pointer_seen;
  logic [5:0]  count_stay;
  logic [5:0]  count_after;
  logic        marker_stay;
  logic        marker_after;

  // Crossings
  brc_sync #(.WIDTH(6)) u_sync_rd_gray (
    .clk      (wr_clk),
    .async_in (rd_gray),
    .sync_out (rd_gray_sync)
  );

  brc_sync #(.WIDTH(2)) u_sync_rd_handshake (
    .clk      (wr_clk),
    .async_in ({rd_request, rd_acknowledge}),
    .sync_out ({rd_request_sync, rd_acknowledge_sync})
  );

  brc_sync #(.WIDTH(6)) u_sync_wr_gray (
    .clk      (rd_clk),
    .async_in (wr_gray),
    .sync_out (wr_gray_sync)
  );

  brc_sync #(.WIDTH(2)) u_sync_wr_handshake (
    .clk      (rd_clk),
    .async_in ({wr_request, wr_acknowledge}),
    .sync_out ({wr_request_sync, wr_acknowledge_sync})
  );

  // Write side handshake
  // The request is set by the synchronized reset itself, so the read side
  // sees a lane reset whose rx clock has stopped. It can only end after the
  // reset is released, and the clock edges that release it have cleared the
  // guard and the acknowledge first.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_request <= 1'b1;
    end else if (wr_release) begin
      wr_request <= 1'b0;
    end
  end

  // A request is held for at least GUARD_CYCLES before an acknowledge is
  // taken. That is longer than the round trip, so an acknowledge left over
  // from an earlier request is never taken for this one.
  assign wr_release = wr_rst_n & wr_request & (wr_guard == GUARD_CYCLES) & rd_acknowledge_sync;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_guard <= '0;
    end else if (wr_request && wr_guard != GUARD_CYCLES) begin
      wr_guard <= wr_guard + 4'd1;
    end
  end

  // The acknowledge is the synchronized request registered once. A reset
  // drops it at its first clock edge, after this side's own request has
  // risen, so the other side never sees the drop as the end of a handshake.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_acknowledge <= 1'b0;
    end else begin
      wr_acknowledge <= rd_request_sync;
    end
  end

  assign wr_blocked = wr_request | wr_acknowledge | rd_request_sync | rd_acknowledge_sync;

  // Write pointer
  assign wr_full = wr_gray == {~rd_gray_sync[5:4], rd_gray_sync[3:0]};
  assign wr_write = wr_valid & wr_rst_n & ~wr_blocked & ~wr_full;
  assign wr_pointer_next = wr_pointer + 6'd1;

  // The pointer returns to zero on a request of the other side, and for this
  // side's own request only once the other side acknowledges it. That side
  // judges no pointer from then until a cycle after the request falls, while
  // a pointer that jumped with the request could reach it first, through its
  // faster synchronizer, and read as a full buffer or as words. Other
  // handshake states only hold it, because a pointer that jumps without a
  // request would be taken for real words.
  assign wr_pointer_clear = rd_request_sync | (wr_request & rd_acknowledge_sync);

  always_ff @(posedge wr_clk) begin
    if (wr_pointer_clear) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (wr_write) begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
    end
  end

  // Entries
  // Every entry loads zero in the cycle in which the write side ends its own
  // clear request, which follows every reset of this side. The read side is
  // blocked then, so it never takes a cleared entry for a word.
  assign store_data = wr_data & ~{48{wr_release}};
  assign store_marker = wr_marker & ~wr_release;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_enable[entry] = wr_release | (wr_write & (wr_pointer[4:0] == entry));

    brc_clock_gate u_clock_gate (
      .clk       (wr_clk),
      .enable    (entry_enable[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [47:0] stored_data;
    logic        stored_marker;

    always_ff @(posedge entry_clk[entry]) begin
      stored_data <= store_data;
      stored_marker <= store_marker;
    end

    assign entry_data[entry] = stored_data;
    assign entry_marker[entry] = stored_marker;
  end

  // Read side handshake
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_request <= 1'b1;
    end else if (rd_release) begin
      rd_request <= 1'b0;
    end
  end

  assign rd_release = rd_rst_n & rd_request & (rd_guard == GUARD_CYCLES) & wr_acknowledge_sync;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_guard <= '0;
    end else if (rd_request && rd_guard != GUARD_CYCLES) begin
      rd_guard <= rd_guard + 4'd1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_acknowledge <= 1'b0;
    end else begin
      rd_acknowledge <= wr_request_sync;
    end
  end

  assign rd_blocked = rd_request | rd_acknowledge | wr_request_sync | wr_acknowledge_sync;
  assign rd_clear = rd_blocked;

  // Head word
  assign rd_advance = rd_take & rd_nonempty & ~rd_blocked;
  assign rd_pointer_next = rd_pointer + 6'd1;
  assign read_select_next = {read_select[30:0], read_select[31]};

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_gray_to_binary
    assign wr_pointer_seen[bit_index] = ^wr_gray_sync[5:bit_index];
  end

  assign count_stay = wr_pointer_seen - rd_pointer;
  assign count_after = wr_pointer_seen + ~rd_pointer;

  always_comb begin
    rd_data = '0;
    marker_stay = 1'b0;
    marker_after = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      rd_data = rd_data | (entry_data[entry] & {48{read_select[entry]}});
      marker_stay = marker_stay | (entry_marker[entry] & read_select[entry]);
      marker_after = marker_after | (entry_marker[entry] & read_select_next[entry]);
    end
  end

  // Read pointer, cleared as the write pointer is
  assign rd_pointer_clear = wr_request_sync | (rd_request & wr_acknowledge_sync);

  always_ff @(posedge rd_clk) begin
    if (rd_pointer_clear) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      read_select <= 32'd1;
    end else if (rd_advance) begin
      rd_pointer <= rd_pointer_next;
      rd_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
      read_select <= read_select_next;
    end
  end

  // Count, empty flag and head marker are registered, so that the read
  // decision starts from flip-flops. They lag the synchronized write pointer
  // by one cycle.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_blocked) begin
      rd_count <= '0;
      rd_nonempty <= 1'b0;
      rd_marker <= 1'b0;
    end else if (rd_advance) begin
      rd_count <= count_after;
      rd_nonempty <= |count_after;
      rd_marker <= marker_after;
    end else begin
      rd_count <= count_stay;
      rd_nonempty <= |count_stay;
      rd_marker <= marker_stay;
    end
  end

  // Gray pointers move one bit a cycle, or return to zero at a clear
  wr_gray_one_step : assert property (@(posedge wr_clk) $onehot0(wr_gray ^ $past(wr_gray)) || wr_gray == '0);
  rd_gray_one_step : assert property (@(posedge rd_clk) $onehot0(rd_gray ^ $past(rd_gray)) || rd_gray == '0);

endmodule
