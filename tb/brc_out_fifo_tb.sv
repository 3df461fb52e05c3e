// Unit testbench of the output FIFO: acquisition resets against a full or nearly full FIFO, and back-to-back resets of either side
`timescale 1ns/1ps
module brc_out_fifo_tb;

  localparam real WRITE_HALF_NS = 0.444;
  localparam real READ_HALF_NS = 0.4;
  localparam real SAMPLE_LEAD_NS = 0.010;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_RESETS = 1024;
  localparam int MOST_ERRORS = 20;

  // Words stored at most in a nearly full trial, counted as accepted less
  // delivered. The write side sees the read pointer up to three write edges
  // late, which hides at most two reads, and writes up to four more words
  // before it sees the clear request, so it never finds 64 stored.
  localparam int NEAR_FILL = 57;

  // In a full trial the FIFO is truly full when the reset comes. The read
  // side raises its request by its first edge in reset, and the write side's
  // two stages take it at the next two write edges, or three if the first
  // one resolves late. One more edge is allowed, so an overflow from the
  // fifth write edge on counts a word that the clear dropped.
  localparam int REQUEST_EDGES = 4;

  // Writes resume once the request has gone out and its acknowledge has
  // come back, and the request's fall has crossed too: three crossings of up
  // to three edges each and a register. After a short reset that takes about
  // 11 write cycles from the release. A side that was in reset itself
  // acknowledges only 8 of its cycles after its reset ends, which adds about
  // 8 more when both sides were reset, and the bench allows 24.
  localparam int RESUME_CYCLES = 24;

  localparam int WRITE_IDLE = 0;
  localparam int WRITE_FILL = 1;
  localparam int WRITE_FLOOD = 2;

  logic write_clk = 1'b0;
  logic write_rst_n = 1'b0;
  logic write_valid = 1'b0;
  logic [255:0] write_data = '0;
  logic overflow;
  logic read_clk = 1'b0;
  logic read_rst_n = 1'b0;
  logic [255:0] out_data;
  logic out_valid;
  logic out_ready = 1'b0;

  brc_out_fifo dut (
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .write_valid (write_valid),
    .write_data  (write_data),
    .overflow    (overflow),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .scan_en     (1'b0),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready)
  );

  // Reporting
  int error_count = 0;

  task automatic bench_fail(string message);
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // The trial under way, named once with its first error
  string trial_name = "";
  string trial_reported = "";

  task automatic report_error(string message);
    error_count++;
    if (trial_name != trial_reported) begin
      $display("in trial: %s", trial_name);
      trial_reported = trial_name;
    end
    $display("ERROR at %0t: %s", $realtime, message);
    if (error_count >= MOST_ERRORS)
      bench_fail($sformatf("stopped after %0d errors", error_count));
  endtask

  logic [31:0] random_state = 32'h6c8e9cf5;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Clocks
  // Each side samples just before its rising edge and drives at its falling
  // edge. The periods differ, so the phase between the sides sweeps through
  // every value every 8 ns.
  event write_sample;
  event read_sample;

  initial begin : write_clock
    #0.213;
    forever begin
      #(WRITE_HALF_NS - SAMPLE_LEAD_NS);
      ->write_sample;
      #(SAMPLE_LEAD_NS);
      write_clk = 1'b1;
      #(WRITE_HALF_NS);
      write_clk = 1'b0;
    end
  end

  initial begin : read_clock
    forever begin
      #(READ_HALF_NS - SAMPLE_LEAD_NS);
      ->read_sample;
      #(SAMPLE_LEAD_NS);
      read_clk = 1'b1;
      #(READ_HALF_NS);
      read_clk = 1'b0;
    end
  end

  // Words
  // Word s carries s in every slice, each slice mixed with its own constant.
  function automatic logic [255:0] word_of(int number);
    logic [255:0] word;
    for (int slice = 0; slice < 8; slice++)
      word[32 * slice +: 32] = 32'(number) ^ (32'h9e3779b9 * (slice + 1));
    return word;
  endfunction

  // Record of the offered words and the resets, the latest MAX_WORDS and
  // MAX_RESETS of them
  bit overflowed [MAX_WORDS];
  real offered_ns [MAX_WORDS];
  int offer_count = 0;
  real reset_start_ns [MAX_RESETS];
  real reset_end_ns [MAX_RESETS];
  int reset_count = 0;

  // Trial state
  bit near_trial = 1'b0;
  int write_mode = WRITE_IDLE;
  int write_target = 0;
  int accepted = 0;
  int delivered = 0;
  int written_since_clear = 0;
  real reset_edge_ns = -1.0;
  int edges_after_reset = 0;
  int overflows = 0;
  int overflows_in_clear = 0;

  function automatic bit want_write();
    case (write_mode)
      WRITE_FILL: return accepted < write_target && accepted - delivered < NEAR_FILL;
      WRITE_FLOOD: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic note_offer(int number);
    overflowed[number % MAX_WORDS] = overflow;
    offered_ns[number % MAX_WORDS] = $realtime;
    if (!overflow) begin
      accepted++;
      return;
    end
    overflows++;
    if (near_trial) begin
      overflows_in_clear++;
      report_error($sformatf("overflow counted for word %0d with at most %0d words stored, %0d write edges after the read side's reset",
                             number, accepted - delivered, edges_after_reset));
    end else if (reset_edge_ns >= 0.0 && edges_after_reset > REQUEST_EDGES) begin
      overflows_in_clear++;
      report_error($sformatf("overflow counted for word %0d at write edge %0d after the read side's reset, after the clear had dropped the FIFO's words",
                             number, edges_after_reset));
    end
  endtask

  // Writer
  int current = -1;

  initial begin : writer
    forever begin
      @(write_sample);
      if (reset_edge_ns >= 0.0 && $realtime + SAMPLE_LEAD_NS > reset_edge_ns)
        edges_after_reset++;
      if (write_rst_n && write_valid)
        note_offer(current);
      @(negedge write_clk);
      write_valid = want_write();
      if (write_valid) begin
        current = offer_count;
        offer_count++;
        write_data = word_of(current);
      end
    end
  end

  // Reader
  int last_taken = -1;
  bit hold_check = 1'b0;
  logic [255:0] held_data;
  int ready_percent = 100;
  int ready_limit = -1;

  // Words skipped between two delivered words were lost to a clear if a
  // reset began after the first was offered and before the second, and the
  // second was offered within RESUME_CYCLES of the reset's end.
  function automatic bit lost_to_clear(int earlier, int later);
    real started;
    real ended;
    for (int reset = reset_count - 1; reset >= 0 && reset >= reset_count - 4; reset--) begin
      started = reset_start_ns[reset % MAX_RESETS];
      ended = reset_end_ns[reset % MAX_RESETS];
      if ((earlier < 0 || offered_ns[earlier % MAX_WORDS] < started) && started < offered_ns[later % MAX_WORDS] &&
          (ended < 0.0 || offered_ns[later % MAX_WORDS] <= ended + RESUME_CYCLES * 2.0 * WRITE_HALF_NS))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int first_missing(int earlier, int later);
    for (int skipped = earlier + 1; skipped < later; skipped++)
      if (!overflowed[skipped % MAX_WORDS])
        return skipped;
    return -1;
  endfunction

  task automatic take(logic [255:0] word);
    int number;
    int missing;
    number = int'(word[31:0] ^ 32'h9e3779b9);
    if (word !== word_of(number)) begin
      report_error($sformatf("delivered word %064h is no written word", word));
      return;
    end
    if (number <= last_taken || number >= offer_count) begin
      report_error($sformatf("word %0d delivered after word %0d", number, last_taken));
      return;
    end
    missing = first_missing(last_taken, number);
    if (missing >= 0 && !lost_to_clear(last_taken, number))
      report_error($sformatf("word %0d lost outside a clear, word %0d delivered after word %0d", missing, number, last_taken));
    last_taken = number;
    delivered++;
    if (reset_count == 0 || offered_ns[number % MAX_WORDS] > reset_start_ns[(reset_count - 1) % MAX_RESETS])
      written_since_clear++;
  endtask

  always @(negedge read_rst_n)
    hold_check = 1'b0;

  initial begin : reader
    forever begin
      @(read_sample);
      if (!read_rst_n) begin
        hold_check = 1'b0;
      end else begin
        if (hold_check && (out_valid !== 1'b1 || out_data !== held_data))
          report_error("out_data or out_valid changed while out_ready was 0");
        hold_check = out_valid && !out_ready;
        held_data = out_data;
        if (out_valid && out_ready)
          take(out_data);
      end
      @(negedge read_clk);
      if (ready_limit >= 0 && delivered >= ready_limit)
        out_ready = 1'b0;
      else
        out_ready = (next_random() % 100) < ready_percent;
    end
  end

  // Trials
  task automatic wait_write(int cycles);
    repeat (cycles) @(negedge write_clk);
  endtask

  task automatic drain(string what);
    int quiet;
    int waited;
    write_mode = WRITE_IDLE;
    ready_limit = -1;
    ready_percent = 100;
    quiet = 0;
    waited = 0;
    while (quiet < 16) begin
      @(negedge read_clk);
      quiet = out_valid ? 0 : quiet + 1;
      waited++;
      if (waited > 2000)
        bench_fail($sformatf("%s: the FIFO did not run empty", what));
    end
    if (first_missing(last_taken, offer_count) >= 0 && !lost_to_clear(last_taken, offer_count - 1))
      report_error($sformatf("%s: word %0d was the last delivered, word %0d the last written", what, last_taken, offer_count - 1));
  endtask

  task automatic start_trial();
    accepted = 0;
    delivered = 0;
    reset_edge_ns = -1.0;
    edges_after_reset = 0;
  endtask

  task automatic note_reset_start();
    reset_start_ns[reset_count % MAX_RESETS] = $realtime;
    reset_end_ns[reset_count % MAX_RESETS] = -1.0;
    reset_count++;
    written_since_clear = 0;
  endtask

  task automatic note_reset_end();
    reset_end_ns[(reset_count - 1) % MAX_RESETS] = $realtime;
  endtask

  // The read side's reset falls at any time and rises just after a read
  // edge, as the output of the acquisition reset synchronizer does
  task automatic reset_read_side(int cycles);
    #((next_random() % 888) / 1000.0);
    note_reset_start();
    read_rst_n = 1'b0;
    @(posedge read_clk);
    reset_edge_ns = $realtime;
    repeat (cycles - 1) @(posedge read_clk);
    #0.030;
    read_rst_n = 1'b1;
    note_reset_end();
  endtask

  // Nearly full: the reader takes a few words and stops, the writer fills
  // the FIFO to 53 to 57 words with its pointer at 60 to 66, and keeps
  // writing through the reset. A write pointer of 64 is the full pattern of
  // a cleared read pointer. The pointer starts from the words written since
  // the last clear, which the drain delivered.
  task automatic near_full_trial();
    int words;
    int taken;
    near_trial = 1'b1;
    start_trial();
    words = pick(60, 66) - written_since_clear % 128;
    if (words < NEAR_FILL)
      words += 128;
    taken = words - NEAR_FILL + pick(0, 4);
    ready_limit = taken;
    ready_percent = pick(30, 100);
    write_target = words;
    write_mode = WRITE_FILL;
    while (accepted < words) begin
      @(negedge write_clk);
      if (delivered >= taken && accepted - delivered >= NEAR_FILL && accepted < words)
        bench_fail($sformatf("the writer stalled at %0d words with %0d taken", accepted, delivered));
    end
    write_mode = WRITE_FLOOD;
    ready_limit = -1;
    ready_percent = pick(0, 100);
    reset_read_side(pick(1, 6));
    wait_write(24);
  endtask

  // Full: the reader takes a few words and stops, and the writer fills the
  // FIFO and goes on until its words overflow
  task automatic full_trial();
    int spilled;
    near_trial = 1'b0;
    start_trial();
    ready_limit = pick(2, 8);
    ready_percent = pick(30, 100);
    write_mode = WRITE_FLOOD;
    spilled = pick(1, 8);
    while (overflows < spilled)
      @(negedge write_clk);
    ready_limit = -1;
    ready_percent = pick(0, 100);
    reset_read_side(pick(1, 6));
    wait_write(24);
  endtask

  // Back-to-back resets
  // Two one-cycle resets of one side while words stream at the full rate,
  // the second one falling a given time after the first. Stepped across
  // the end of the first handshake, the second request meets the
  // acknowledge of the first on its way back, which must not be taken for
  // it. Both pointers must start again from 0 together, so the FIFO is
  // empty after the clear and only later words leave, in order.
  //
  // The pin is low for one cycle of its side, and the reset synchronizer
  // passes that on as a reset that falls with the pin and rises just after
  // the third edge. The second reset is stepped from 4 ns, before the
  // first handshake can end, to 20 ns, after the first side has seen the
  // acknowledge low again, so that the sweep spans the whole round trip.
  // Each sweep checks that its last step lies beyond that point.
  localparam int PIN_RESET_EDGES = 3;
  localparam real FIRST_GAP_NS = 4.0;
  localparam real LAST_GAP_NS = 20.0;
  localparam real GAP_STEP_NS = 0.020;

  // Time from the first reset of a pair to the edge at which its side has
  // seen the acknowledge low again after its first release
  bit pair_side = 1'b0;
  real pair_start_ns = -1.0;
  bit pair_released = 1'b0;
  real rearm_ns = -1.0;
  logic side_armed;

  assign side_armed = pair_side ? dut.write_armed : dut.read_armed;

  always @(side_armed) begin
    if (pair_start_ns >= 0.0) begin
      if (side_armed === 1'b0)
        pair_released = 1'b1;
      else if (side_armed === 1'b1 && pair_released && rearm_ns < 0.0)
        rearm_ns = $realtime - pair_start_ns;
    end
  end

  real last_write_edge_ns = 0.0;
  real last_read_edge_ns = 0.0;

  always @(posedge write_clk)
    last_write_edge_ns = $realtime;

  always @(posedge read_clk)
    last_read_edge_ns = $realtime;

  task automatic pin_reset(bit write_side);
    note_reset_start();
    if (write_side) begin
      write_rst_n = 1'b0;
      repeat (PIN_RESET_EDGES) @(posedge write_clk);
      #0.030;
      write_rst_n = 1'b1;
    end else begin
      read_rst_n = 1'b0;
      repeat (PIN_RESET_EDGES) @(posedge read_clk);
      #0.030;
      read_rst_n = 1'b1;
    end
    note_reset_end();
  endtask

  // An edge of the reset side whose distance from the other side's last
  // edge lies in the given bin. The clocks meet again every 8 ns, with 9
  // write edges against 10 read edges, so a read edge falls in one of 10
  // bins of the write period and a write edge in one of 9 of the read
  // period.
  task automatic wait_relation(bit write_side, int relation);
    real other_period;
    int bin_count;
    int bin;
    other_period = write_side ? 2.0 * READ_HALF_NS : 2.0 * WRITE_HALF_NS;
    bin_count = write_side ? 9 : 10;
    for (int edge_number = 0; edge_number < 40; edge_number++) begin
      if (write_side)
        @(posedge write_clk);
      else
        @(posedge read_clk);
      bin = int'($floor(($realtime - (write_side ? last_read_edge_ns : last_write_edge_ns)) / other_period * bin_count));
      if (bin == relation)
        return;
    end
    bench_fail($sformatf("no edge in bin %0d of %0d", relation, bin_count));
  endtask

  task automatic double_reset_trial(bit write_side, int relation, real gap_ns, string what);
    real first_ns;
    trial_name = what;
    near_trial = 1'b0;
    start_trial();
    overflows = 0;
    ready_limit = -1;
    ready_percent = 100;
    write_mode = WRITE_FLOOD;
    wait_write(12);
    wait_relation(write_side, relation);
    #0.200;
    first_ns = $realtime;
    pair_side = write_side;
    pair_released = 1'b0;
    rearm_ns = -1.0;
    pair_start_ns = first_ns;
    pin_reset(write_side);
    #(first_ns + gap_ns - $realtime);
    pin_reset(write_side);
    wait_write(32);
    pair_start_ns = -1.0;
    drain(what);
    if (overflows != 0)
      report_error($sformatf("%s: %0d words overflowed with every word taken", what, overflows));

    // Both pointers count from the clear
    if (dut.write_ptr !== 7'(written_since_clear) || dut.read_ptr !== 7'(written_since_clear))
      report_error($sformatf("%s: write pointer %0d and read pointer %0d after %0d words since the clear",
                             what, dut.write_ptr, dut.read_ptr, written_since_clear));
  endtask

  // Every synchronizer of the FIFO resolves each change on time, or one
  // edge late
  task automatic double_reset_sweep(bit write_side, int late_percent);
    int steps;
    int trials;
    real rearm_latest;
    dut.u_read_gray_sync.late_percent = late_percent;
    dut.u_read_clear_sync.late_percent = late_percent;
    dut.u_write_gray_sync.late_percent = late_percent;
    dut.u_write_clear_sync.late_percent = late_percent;
    steps = int'($floor((LAST_GAP_NS - FIRST_GAP_NS) / GAP_STEP_NS + 0.5));
    trials = 0;
    rearm_latest = 0.0;
    for (int relation = 0; relation < (write_side ? 9 : 10); relation++)
      for (int step = 0; step <= steps; step++) begin
        double_reset_trial(write_side, relation, FIRST_GAP_NS + step * GAP_STEP_NS,
                           $sformatf("%s resets %.3f ns apart, edge bin %0d, %0d%% late", write_side ? "write" : "read",
                                     FIRST_GAP_NS + step * GAP_STEP_NS, relation, late_percent));
        trials++;
        if (step == steps) begin
          if (rearm_ns < 0.0 || rearm_ns >= LAST_GAP_NS)
            report_error($sformatf("%s side, edge bin %0d, %0d%% late: the acknowledge was not seen low again before the last step at %.3f ns",
                                   write_side ? "write" : "read", relation, late_percent, LAST_GAP_NS));
          else if (rearm_ns > rearm_latest)
            rearm_latest = rearm_ns;
        end
      end
    $display("%0d pairs of %s side resets, %.0f to %.0f ns apart in %.0f ps steps, synchronizers %0d%% late, acknowledge seen low again by %.3f ns",
             trials, write_side ? "write" : "read", FIRST_GAP_NS, LAST_GAP_NS, GAP_STEP_NS * 1000.0, late_percent, rearm_latest);
  endtask

  // Resets of both sides
  // One side's reset, the other side's a time o1 later, and the first
  // side's again o2 after that, all one cycle of their side, while words
  // stream at the full rate. A reset drops that side's acknowledge, which
  // the other side must not take for the end of a request that it has
  // since released, and the second request of the first side must still
  // clear both pointers. Each synchronizer bit resolves late at random, so
  // that the bits of one crossing can part.
  localparam real MIXED_SPAN_NS = 8.0;
  localparam real MIXED_STEP_NS = 0.2;
  localparam int MIXED_LATE_PERCENT = 50;

  task automatic pin_pulse(bit write_side);
    int index;
    index = reset_count;
    note_reset_start();
    if (write_side) begin
      write_rst_n = 1'b0;
      repeat (PIN_RESET_EDGES) @(posedge write_clk);
      #0.030;
      write_rst_n = 1'b1;
    end else begin
      read_rst_n = 1'b0;
      repeat (PIN_RESET_EDGES) @(posedge read_clk);
      #0.030;
      read_rst_n = 1'b1;
    end
    reset_end_ns[index % MAX_RESETS] = $realtime;
  endtask

  task automatic mixed_reset_trial(bit first_side, real first_gap_ns, real second_gap_ns, string what);
    trial_name = what;
    near_trial = 1'b0;
    start_trial();
    overflows = 0;
    ready_limit = -1;
    ready_percent = 100;
    write_mode = WRITE_FLOOD;
    wait_write(12);
    #((next_random() % 1600) / 1000.0);
    fork
      pin_pulse(first_side);
      begin
        #(first_gap_ns);
        pin_pulse(!first_side);
      end
      begin
        #(first_gap_ns + second_gap_ns);
        pin_pulse(first_side);
      end
    join
    wait_write(32);
    drain(what);
    if (overflows != 0)
      report_error($sformatf("%s: %0d words overflowed with every word taken", what, overflows));
    if (dut.write_ptr !== 7'(written_since_clear) || dut.read_ptr !== 7'(written_since_clear))
      report_error($sformatf("%s: write pointer %0d and read pointer %0d after %0d words since the clear",
                             what, dut.write_ptr, dut.read_ptr, written_since_clear));
  endtask

  task automatic mixed_reset_sweep(bit first_side);
    int steps;
    int trials;
    dut.u_read_gray_sync.late_percent = MIXED_LATE_PERCENT;
    dut.u_read_clear_sync.late_percent = MIXED_LATE_PERCENT;
    dut.u_write_gray_sync.late_percent = MIXED_LATE_PERCENT;
    dut.u_write_clear_sync.late_percent = MIXED_LATE_PERCENT;
    steps = int'($floor(MIXED_SPAN_NS / MIXED_STEP_NS + 0.5));
    trials = 0;
    for (int first = 0; first <= steps; first++)
      for (int second = 0; second <= steps; second++) begin
        mixed_reset_trial(first_side, first * MIXED_STEP_NS, second * MIXED_STEP_NS,
                          $sformatf("%s, %s, %s resets, %.1f and %.1f ns apart", first_side ? "write" : "read",
                                    first_side ? "read" : "write", first_side ? "write" : "read",
                                    first * MIXED_STEP_NS, second * MIXED_STEP_NS));
        trials++;
      end
    $display("%0d triples of %s, %s and %s side resets, each 0 to %.0f ns after the one before in %.0f ps steps, synchronizer bits %0d%% late",
             trials, first_side ? "write" : "read", first_side ? "read" : "write", first_side ? "write" : "read",
             MIXED_SPAN_NS, MIXED_STEP_NS * 1000.0, MIXED_LATE_PERCENT);
  endtask

  initial begin : host
    int trials;
    int full_trials;
    trials = 200;
    void'($value$plusargs("trials=%d", trials));
    repeat (8) @(negedge write_clk);
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    repeat (40) @(negedge write_clk);
    full_trials = 0;
    for (int trial = 0; trial < trials; trial++) begin
      trial_name = $sformatf("trial %0d", trial);
      overflows = 0;
      if (trial % 4 == 3) begin
        full_trial();
        full_trials++;
        if (overflows == 0)
          report_error($sformatf("trial %0d: no word overflowed in a full FIFO", trial));
      end else begin
        near_full_trial();
      end
      drain($sformatf("trial %0d", trial));
    end
    $display("%0d acquisition resets, %0d of them into a full FIFO, %0d words offered, %0d overflows counted for words that a clear dropped",
             reset_count, full_trials, offer_count, overflows_in_clear);
    if (reset_count < 160)
      report_error($sformatf("only %0d resets", reset_count));

    for (int side = 0; side < 2; side++) begin
      double_reset_sweep(side, 0);
      double_reset_sweep(side, 100);
    end
    for (int side = 0; side < 2; side++)
      mixed_reset_sweep(side);

    if (error_count != 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin : watchdog
    #3000000.0;
    bench_fail("watchdog: still running after 3 ms");
  end

endmodule
