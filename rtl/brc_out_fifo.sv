// Output FIFO of 64 words of 256 bits in four two-clock register files,
// written at core_clk while the stream runs and read at acq_clk. The
// pointers cross in Gray code, and a reset of either side clears both by a
// request and acknowledge handshake, whose request rises with the reset
// even while that side's clock is stopped. A side takes the acknowledge
// once it has seen it low since its own last release, or else after a
// guard time, and answers only a guard time after its own reset. A
// two-entry skid stage takes the SRAM read in flight when comp_ready
// falls, and the output register holds on the comp_ready pin itself.
module brc_out_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  output logic         overflow,

  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         scan_en,
  output logic [255:0] out_data,
  output logic         out_valid,
  input  logic         out_ready
);

  function automatic logic [6:0] to_gray(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Crossing registers
  logic [6:0] write_gray;
  logic [6:0] read_gray;
  logic       write_request;
  logic       write_acknowledge;
  logic       read_request;
  logic       read_acknowledge;
  logic [6:0] write_gray_sync;
  logic [6:0] read_gray_sync;
  logic       write_request_sync;
  logic       write_acknowledge_sync;
  logic       read_request_sync;
  logic       read_acknowledge_sync;

  brc_sync #(.WIDTH(7)) u_read_gray_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  brc_sync #(.WIDTH(2)) u_read_clear_sync (
    .clk      (write_clk),
    .async_in ({read_request, read_acknowledge}),
    .sync_out ({read_request_sync, read_acknowledge_sync})
  );

  brc_sync #(.WIDTH(7)) u_write_gray_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  brc_sync #(.WIDTH(2)) u_write_clear_sync (
    .clk      (read_clk),
    .async_in ({write_request, write_acknowledge}),
    .sync_out ({write_request_sync, write_acknowledge_sync})
  );

  // Write side
  logic [6:0] write_ptr;
  logic [6:0] write_next;
  logic       write_busy;
  logic       write_clear;
  logic       full;
  logic       write_enable;

  assign write_next = write_ptr + 7'd1;
  assign write_busy = write_request | write_acknowledge | read_request_sync | read_acknowledge_sync;
  assign full = write_gray == {~read_gray_sync[6:5], read_gray_sync[4:0]};
  assign write_enable = write_valid & ~write_busy & ~full;

  // Words that meet a clear are lost without being counted
  assign overflow = write_valid & ~write_busy & full;

  // Clear handshake
  // Each request is set by its synchronized reset itself, so the other side
  // sees a reset whose clock has stopped. It ends only after the reset is
  // released, and the clock edges that release it have cleared the rest of
  // the side.
  //
  // An acknowledge left over from the previous request can still be up
  // when a reset follows that request closely, and taking it would end the
  // new request before the other side has cleared. A side therefore takes
  // an acknowledge only once it has seen the acknowledge low since its last
  // release (armed). The flag takes no reset, because it must outlast a
  // reset that comes within that round trip. If the other side never saw
  // the short gap between the two requests, its acknowledge stays up and
  // never falls, and the request is then taken GUARD_CYCLES after the reset
  // ends. That is longer than the round trip with a synchronizer stage
  // resolving late on each side (about 6 ns), and the other side cleared
  // its pointer for as long as it saw the request.
  //
  // A side in reset drops its acknowledge, which the other side also sees
  // as low, and its synchronizer may still hold a request that has since
  // ended. It therefore acknowledges again only GUARD_CYCLES after its
  // reset ends, from a view of the request that is newer than any release
  // the other side made before it saw the low.
  localparam logic [3:0] GUARD_CYCLES = 4'd8;

  logic [3:0] write_guard;
  logic       write_armed;
  logic       write_release;

  assign write_release = write_rst_n & write_request & read_acknowledge_sync & (write_armed | write_guard == GUARD_CYCLES);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_request <= 1'b1;
    end else if (write_release) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_guard <= '0;
    end else if (write_guard != GUARD_CYCLES) begin
      write_guard <= write_guard + 4'd1;
    end
  end

  always_ff @(posedge write_clk) begin
    write_armed <= ~read_acknowledge_sync | (write_armed & ~write_release);
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_acknowledge <= 1'b0;
    end else begin
      write_acknowledge <= read_request_sync & (write_guard == GUARD_CYCLES);
    end
  end

  // Write pointer
  // A side clears its own pointer for its request only when it takes the
  // acknowledge. From then until a cycle after the request falls, the other
  // side judges nothing from the pointer. A pointer that jumped with the
  // request could arrive there first, through its faster synchronizer, and
  // read as a full FIFO or as words to read.
  assign write_clear = read_request_sync | write_release;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_ptr <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // Read side
  logic [6:0]   read_ptr;
  logic [6:0]   read_next;
  logic         read_busy;
  logic         read_clear;
  logic         flush;
  logic         empty;
  logic         ready_q;
  logic         in_flight;
  logic         read_enable;
  logic [255:0] read_data;

  assign read_next = read_ptr + 7'd1;
  assign read_busy = read_request | read_acknowledge | write_request_sync | write_acknowledge_sync;
  assign flush = write_request_sync;
  assign empty = read_gray == write_gray_sync;

  // Skid stage
  logic [255:0] skid_data [2];
  logic [1:0]   skid_valid;
  logic         skid_head;
  logic         skid_tail;
  logic         skid_empty;
  logic [1:0]   skid_count;
  logic         out_load;
  logic         skid_pop;
  logic         bypass;
  logic         skid_push;

  assign skid_empty = ~|skid_valid;
  assign skid_count = 2'(skid_valid[0]) + 2'(skid_valid[1]);
  assign out_load = ~out_valid | out_ready;
  assign skid_pop = out_load & ~skid_empty & ~flush;
  assign bypass = out_load & skid_empty & in_flight & ~flush;
  assign skid_push = in_flight & ~bypass & ~flush;

  // A read is issued only while the skid stage can take it and the word
  // before it, whatever comp_ready does meanwhile. The registered ready
  // stops reads while the consumer holds back, but an empty output register
  // always asks for a word, so that a consumer that waits for valid is served.
  assign read_enable = ~read_busy & ~empty & ((2'(in_flight) + skid_count) <= 2'd1) & (ready_q | ~out_valid);

  // Read side handshake and pointer, as on the write side
  logic [3:0] read_guard;
  logic       read_armed;
  logic       read_release;

  assign read_release = read_rst_n & read_request & write_acknowledge_sync & (read_armed | read_guard == GUARD_CYCLES);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_request <= 1'b1;
    end else if (read_release) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_guard <= '0;
    end else if (read_guard != GUARD_CYCLES) begin
      read_guard <= read_guard + 4'd1;
    end
  end

  always_ff @(posedge read_clk) begin
    read_armed <= ~write_acknowledge_sync | (read_armed & ~read_release);
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_acknowledge <= 1'b0;
      in_flight <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      read_acknowledge <= write_request_sync & (read_guard == GUARD_CYCLES);
      in_flight <= read_enable;
      ready_q <= out_ready;
    end
  end

  assign read_clear = flush | read_release;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_ptr <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      skid_valid <= '0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else if (flush) begin
      skid_valid <= '0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_valid[skid_tail] <= 1'b1;
        skid_tail <= ~skid_tail;
      end
      if (skid_pop) begin
        skid_valid[skid_head] <= 1'b0;
        skid_head <= ~skid_head;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic         entry_enable;
    logic         entry_clk;
    logic [255:0] entry_data;

    assign entry_enable = (skid_push & (skid_tail == 1'(entry))) | ~read_rst_n;

    brc_clock_gate u_gate (
      .clk       (read_clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= read_data;
    end

    assign skid_data[entry] = entry_data;
  end

  // Output register, not gated, next to the composite pins. A word in it
  // stays until it is taken, also through a clear from the write side.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      out_valid <= 1'b0;
    end else if (skid_pop || bypass) begin
      out_valid <= 1'b1;
    end else if (out_load) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (skid_pop) begin
      out_data <= skid_data[skid_head];
    end else if (bypass) begin
      out_data <= read_data;
    end
  end

  // Memories, side by side
  for (genvar slice = 0; slice < 4; slice++) begin : g_sram
    brc_sram_64x64 u_sram (
      .write_clk    (write_clk),
      .write_enable (write_enable),
      .write_addr   (write_ptr[5:0]),
      .write_data   (write_data[64*slice +: 64]),
      .read_clk     (read_clk),
      .read_enable  (read_enable),
      .read_addr    (read_ptr[5:0]),
      .read_data    (read_data[64*slice +: 64])
    );
  end

  // Pointer and capacity rules
  write_never_full : assert property (@(posedge write_clk) disable iff (write_rst_n !== 1'b1) !(write_enable && full));
  read_never_empty : assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1) !(read_enable && empty));
  skid_never_over : assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1) !(skid_push && skid_valid[skid_tail]));
  write_gray_step : assert property (@(posedge write_clk) disable iff (write_rst_n !== 1'b1) $countones(write_gray ^ $past(write_gray)) <= 1 || write_gray == '0);
  read_gray_step : assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1) $countones(read_gray ^ $past(read_gray)) <= 1 || read_gray == '0);

endmodule
