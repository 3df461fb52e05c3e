--- a/tb/brc_top_tb.sv
+++ b/tb/brc_top_tb.sv
@@ -20,9 +20,11 @@
   localparam int STATUS_PARITY = 2;
   localparam int STATUS_WRITE_REFUSED = 3;
   localparam int STATUS_BAD_PACKET = 4;
+  localparam int STATUS_ALIGN_LOST = 5;
   localparam int STATUS_ALIGNED = 8;
   localparam int STATUS_PENDING = 9;
   localparam int STATUS_BAND_ERROR = 10;
+  localparam int ALIGN_LOSS_MOST = 255;
 
   localparam int READY_HIGH = 0;
   localparam int READY_SINGLE = 1;
@@ -580,6 +582,24 @@
     end
   end
 
+  // Expected record of alignment losses
+  // The bench counts an exit for every realign packet and lane reset that it
+  // sends while the top is aligned, and clears the record on a core reset and
+  // on its own W1C of ALIGN_LOST.
+  bit loss_expected = 1'b0;
+  int losses_expected = 0;
+
+  function automatic void count_loss();
+    loss_expected = 1'b1;
+    if (losses_expected < ALIGN_LOSS_MOST)
+      losses_expected++;
+  endfunction
+
+  function automatic void clear_losses();
+    loss_expected = 1'b0;
+    losses_expected = 0;
+  endfunction
+
   // Configuration port
   // The host runs at falling core edges. cfg_put returns at the falling edge
   // after its word moved, with valid still up, so packets go back to back.
@@ -727,9 +747,13 @@
   // Status
   task automatic check_status(logic [4:0] sticky, string what);
     logic [31:0] status;
-    read_register(TARGET_TOP, 8'h10, status);
-    if (status[4:0] !== sticky)
-      report_error($sformatf("%s: top STATUS sticky bits %05b, expected %05b", what, status[4:0], sticky));
+    logic [31:0] values [16];
+    cfg_read(TARGET_TOP, 8'h10, 4, values);
+    status = values[0];
+    if (status[5:0] !== {loss_expected, sticky})
+      report_error($sformatf("%s: top STATUS sticky bits %06b, expected %06b", what, status[5:0], {loss_expected, sticky}));
+    if (values[3] !== losses_expected)
+      report_error($sformatf("%s: ALIGN_LOSS_COUNT %0d, expected %0d", what, values[3], losses_expected));
     if (status[STATUS_ALIGNED] !== 1'b1 || status[STATUS_PENDING] !== 1'b0 || status[STATUS_BAND_ERROR] !== 1'b0 ||
         status[23:16] !== 8'hff)
       report_error($sformatf("%s: top STATUS %08h, expected aligned, no commit pending, no band error, all bands ready",
@@ -741,6 +765,14 @@
     end
   endtask
 
+  task automatic check_align_loss(string what);
+    logic [31:0] values [16];
+    cfg_read(TARGET_TOP, 8'h10, 4, values);
+    if (values[0][STATUS_ALIGN_LOST] !== loss_expected || values[3] !== losses_expected)
+      report_error($sformatf("%s: ALIGN_LOST %0b and ALIGN_LOSS_COUNT %0d, expected %0b and %0d", what,
+                             values[0][STATUS_ALIGN_LOST], values[3], loss_expected, losses_expected));
+  endtask
+
   task automatic check_active_settings(string what);
     for (int band = 0; band < BANDS; band++)
       for (int address = 0; address < 5; address++)
@@ -949,8 +981,10 @@
       restart_expected = 1'b1;
       issued = core_cycle;
       cfg_realign();
+      count_loss();
       wait_stream(streams_started, 8 * marker_period + 400, $sformatf("restart %0d", restart));
       note_restart(restart, issued, offset);
+      check_align_loss($sformatf("restart %0d", restart));
     end
     wait_checked(64, 4000, "last restart");
     $display("FIGURE align_restarts %0d", restarts_done);
@@ -961,6 +995,11 @@
                              restarts_done, start_markers, least));
     drift_ps = 0;
     check_status(5'b0, "restart sweep end");
+
+    // W1C clears the bit and the count together
+    cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_ALIGN_LOST, 1'b0);
+    clear_losses();
+    check_status(5'b0, "after clearing ALIGN_LOST");
   endtask
 
   // A lane reset ends the stream. The band's buffer is lost, but the words
@@ -971,10 +1010,151 @@
       lane_reset_mark = delivered_total;
     restart_expected = 1'b1;
     rx_rst_n[band] = 1'b0;
+    count_loss();
     wait_cycles(2 * hold_rx_cycles);
     rx_rst_n[band] = 1'b1;
   endtask
 
+  // Lanes lost in mid-traffic, with a W1C of ALIGN_LOST alongside if asked.
+  // The pins fall after pin_wait cycles, and the W1C starts after CLEAR_WAIT
+  // cycles and moves its data word at the third core edge. The lanes pause
+  // 12 cycles after the pins, once the top has left the aligned state and
+  // before any buffer in RUN could run empty, and the pins rise with them.
+  // The first access after the reset reads STATUS to ALIGN_LOSS_COUNT. The
+  // lanes then start again 20 words ahead of the marker given, once the
+  // released read sides have cleared, so that every band holds that marker.
+  localparam int CLEAR_WAIT = 16;
+
+  task automatic lose_lanes(input logic [BANDS-1:0] bands, input int marker, input bit with_clear, input int pin_wait,
+                            output logic [31:0] status, output logic [31:0] count, output int distance);
+    logic [31:0] values [16];
+    longint pin_cycle;
+    int previous;
+    previous = streams_started;
+    restart_expected = 1'b1;
+    record_accepts = 1'b1;
+    accept_cycles.delete();
+    pin_cycle = 0;
+    fork
+      begin
+        wait_cycles(pin_wait);
+        if (stream_on)
+          lane_reset_mark = delivered_total;
+        for (int band = 0; band < BANDS; band++)
+          if (bands[band])
+            rx_rst_n[band] = 1'b0;
+        pin_cycle = core_cycle + 1;
+      end
+      if (with_clear) begin
+        wait_cycles(CLEAR_WAIT);
+        cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_ALIGN_LOST, 1'b0);
+      end
+    join
+    record_accepts = 1'b0;
+
+    // Core edge of the pin against that of the W1C's data word
+    distance = (with_clear && accept_cycles.size() == 2) ? int'(pin_cycle - accept_cycles[1]) : 0;
+    if (with_clear && accept_cycles.size() != 2)
+      report_error($sformatf("%0d words taken for a W1C of two", accept_cycles.size()));
+    while (core_cycle < pin_cycle + 12)
+      @(negedge core_clk);
+    lanes_running = 1'b0;
+    for (int band = 0; band < BANDS; band++)
+      rx_rst_n[band] = 1'b1;
+    cfg_read(TARGET_TOP, 8'h10, 4, values);
+    status = values[0];
+    count = values[3];
+    if (status[STATUS_ALIGNED] !== 1'b0 || (status[23:16] & bands) !== '0)
+      report_error($sformatf("top STATUS %08h right after the lanes of bands %08b were reset, expected not aligned and their flags down",
+                             status, bands));
+
+    wait_cycles(2 * DELAY_DEPTH + 64);
+    for (int band = 0; band < BANDS; band++)
+      source_next[band] = marker_word_index(marker) - 20;
+    lanes_running = 1'b1;
+    wait_stream(previous, 8 * marker_period + 800, $sformatf("after the lanes of bands %08b were reset", bands));
+    if (stream_marker != marker)
+      report_error($sformatf("aligned on marker %0d after the lanes of bands %08b were reset, expected %0d",
+                             stream_marker, bands, marker));
+  endtask
+
+  // Two lanes reset in the same cycle end the aligned state once. The pairs
+  // differ in rx phase, so their flags may fall in different core cycles.
+  task automatic reset_lane_pairs();
+    logic [BANDS-1:0] pairs [2] = '{8'b1000_0001, 8'b0010_0100};
+    logic [31:0] status;
+    logic [31:0] count;
+    int distance;
+    for (int pair = 0; pair < 2; pair++) begin
+      wait_checked(32, 4000, "before a lane reset of two bands");
+      wait_lane_offset(0, 8, 4 * marker_period);
+      lose_lanes(pairs[pair], 2 + pair, 1'b0, 0, status, count, distance);
+      count_loss();
+      if (status[5:0] !== {loss_expected, 5'b0} || count !== losses_expected)
+        report_error($sformatf("STATUS %08h and ALIGN_LOSS_COUNT %0d after the lanes of bands %08b were reset together, expected %0d",
+                               status, count, pairs[pair], losses_expected));
+    end
+  endtask
+
+  // W1C of ALIGN_LOST against a lane reset
+  // The exit follows the pin by 6 to 8 core cycles, as the pin falls in the
+  // rx cycle. Moving the pin one core cycle at a time across the W1C's data
+  // word moves the exit in steps of two, because the rx clock is locked to
+  // half the core clock, so the sweep runs twice, with the pin and the W1C
+  // one core cycle later against the rx clock in the second pass. The two
+  // passes put the exit in every cycle from well before the W1C to well
+  // after it, the W1C's own cycle included. A trial gives (0, 0) when the
+  // exit came first and (1, 1) otherwise, and as the pin moves earlier each
+  // pass must turn from (1, 1) to (0, 0) once. The trials up to the turn
+  // start from (1, 1), so a count that went on from 1 would read 2.
+  localparam int PIN_LATEST = 1;
+  localparam int PIN_EARLIEST = -10;
+
+  task automatic sweep_clear_against_loss();
+    logic [31:0] status;
+    logic [31:0] count;
+    int band;
+    int marker;
+    int distance;
+    int turn [2];
+    bit kept;
+    bit cleared;
+    band = 3;
+    marker = 1;
+    for (int parity = 0; parity < 2; parity++) begin
+      kept = 1'b0;
+      cleared = 1'b0;
+      turn[parity] = PIN_EARLIEST - 1;
+      for (int lead = PIN_LATEST; lead >= PIN_EARLIEST; lead--) begin
+        wait_checked(32, 4000, "before a W1C against a lane reset");
+        wait_lane_offset(band, 8, 4 * marker_period);
+        wait_cycles(parity);
+        lose_lanes(8'h1 << band, marker, 1'b1, CLEAR_WAIT + 2 + lead, status, count, distance);
+        if (distance != lead)
+          report_error($sformatf("reset pin %0d cycles from the W1C's data word, %0d planned", distance, lead));
+        if (status[5:0] === 6'b000000 && count === 32'd0) begin
+          cleared = 1'b1;
+        end else if (status[5:0] === 6'b100000 && count === 32'd1) begin
+          if (cleared)
+            report_error($sformatf("pass %0d: ALIGN_LOST kept with the pin %0d cycles from the data word, after it was cleared with a later pin",
+                                   parity, lead));
+          kept = 1'b1;
+          turn[parity] = lead;
+        end else begin
+          report_error($sformatf("pass %0d: STATUS %08h and ALIGN_LOSS_COUNT %0d with the pin %0d cycles from the W1C's data word",
+                                 parity, status, count, lead));
+        end
+        loss_expected = status[STATUS_ALIGN_LOST];
+        losses_expected = count;
+        marker = marker % (start_markers - 3) + 1;
+      end
+      if (!kept || !cleared)
+        report_error($sformatf("pass %0d: ALIGN_LOST %s in every trial", parity, kept ? "kept" : "cleared"));
+    end
+    $display("W1C against a lane reset: ALIGN_LOST kept down to a pin %0d and %0d cycles from the data word, cleared before",
+             turn[0], turn[1]);
+  endtask
+
   task automatic run_align_lane_reset();
     int reset_order [BANDS] = '{0, 7, 3, 4, 1, 6, 2, 5};
     bit [BANDS-1:0] bands_reset;
@@ -1007,6 +1187,7 @@
       reset_lane(band, hold);
       wait_stream(streams_started, 8 * marker_period + 400, $sformatf("lane reset %0d", restart));
       note_restart(restart, issued, offset);
+      check_align_loss($sformatf("lane reset %0d", restart));
       bands_reset[band] = 1'b1;
     end
     wait_checked(64, 4000, "last lane reset");
@@ -1020,6 +1201,11 @@
                              restarts_done, start_markers, least));
     drift_ps = 0;
     check_status(5'b0, "lane reset sweep end");
+    reset_lane_pairs();
+    check_status(5'b0, "after the lane resets of two bands");
+    sweep_clear_against_loss();
+    wait_checked(32, 4000, "after the W1C sweep");
+    check_status(5'b0, "W1C sweep end");
   endtask
 
   // A realign packet goes in at mid-period and the lanes pause right behind
@@ -1032,6 +1218,7 @@
     restart_expected = 1'b1;
     previous = streams_started;
     cfg_realign();
+    count_loss();
     lanes_running = 1'b0;
     wait_cycles(2 * DELAY_DEPTH + 64);
     for (int band = 0; band < BANDS; band++)
@@ -1092,6 +1279,7 @@
     restart_expected = 1'b1;
     previous = streams_started;
     cfg_realign();
+    count_loss();
     lanes_running = 1'b0;
     wait_cycles(2 * DELAY_DEPTH + 64);
 
@@ -1148,6 +1336,7 @@
 
       wait_lane_offset(0, marker_period / 2, 4 * marker_period);
       cfg_realign();
+      count_loss();
       lanes_running = 1'b0;
       wait_cycles(2 * DELAY_DEPTH + 64);
       sum = 0;
@@ -1164,8 +1353,49 @@
                tone[5][23:0], tone[6][23:0], tone[7][23:0]);
     end
     read_register(TARGET_TOP, 8'h10, lo);
-    if (lo[4:0] !== 5'b0)
-      report_error($sformatf("top STATUS %08h after the fusion passes", lo));
+    if (lo[5:0] !== {loss_expected, 5'b0})
+      report_error($sformatf("top STATUS %08h after the fusion passes, ALIGN_LOST expected %0b", lo, loss_expected));
+    expect_register(TARGET_TOP, 8'h13, losses_expected, "ALIGN_LOSS_COUNT after the fusion passes");
+  endtask
+
+  // ALIGN_LOSS_COUNT saturates. Each realign packet goes in as soon as
+  // STATUS shows the top aligned again. The drain after it outlasts the next
+  // marker, so with a marker period of 32 words an exit takes two periods.
+  // These short streams are not compared.
+  task automatic saturate_losses();
+    logic [31:0] values [16];
+    longint started;
+    int exits;
+    composites_unchecked = 1'b1;
+
+    // About 30 us for 258 exits of two periods each, and every exit has a
+    // time-out of its own
+    watchdog_us += 35.0;
+
+    cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_ALIGN_LOST, 1'b0);
+    clear_losses();
+    for (exits = 0; exits < ALIGN_LOSS_MOST + 3; exits++) begin
+      started = core_cycle;
+      do begin
+        cfg_read(TARGET_TOP, 8'h10, 4, values);
+        if (values[0][5:0] !== {loss_expected, 5'b0} || values[3] !== losses_expected)
+          report_error($sformatf("STATUS %08h and ALIGN_LOSS_COUNT %0d after %0d exits, expected %0d",
+                                 values[0], values[3], exits, losses_expected));
+        if (core_cycle - started > 8 * marker_period + 800)
+          bench_fail($sformatf("not aligned again after %0d exits", exits));
+      end while (values[0][STATUS_ALIGNED] !== 1'b1);
+      cfg_realign();
+      count_loss();
+      wait_cycles(8);
+      read_register(TARGET_TOP, 8'h10, values[0]);
+      if (values[0][STATUS_ALIGNED] !== 1'b0)
+        report_error($sformatf("STATUS %08h 8 cycles after realign packet %0d, expected not aligned", values[0], exits));
+    end
+    check_align_loss($sformatf("after %0d exits", exits));
+    $display("%0d exits from the aligned state, ALIGN_LOSS_COUNT held at %0d", exits, losses_expected);
+    cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_ALIGN_LOST, 1'b0);
+    clear_losses();
+    check_align_loss("after clearing a full count");
   endtask
 
   // The writes go in as soon as the first commit has landed. The commit
@@ -1210,6 +1440,7 @@
     restart_expected = 1'b1;
     previous = streams_started;
     core_rst_n = 1'b0;
+    clear_losses();
     wait_cycles(cycles);
     lanes_running = 1'b0;
     core_rst_n = 1'b1;
@@ -1232,6 +1463,7 @@
     int previous;
     int gap_limit;
     logic [31:0] status;
+    logic [31:0] values [16];
     gap_words = -1;
     @(negedge acq_clk);
     acq_rst_n = 1'b0;
@@ -1239,9 +1471,13 @@
     repeat (cycles) @(negedge acq_clk);
     acq_rst_n = 1'b1;
     @(negedge core_clk);
-    read_register(TARGET_TOP, 8'h10, status);
-    if (status[4:0] !== 5'b0 || status[STATUS_ALIGNED] !== 1'b1)
-      report_error($sformatf("top STATUS %08h right after the acquisition reset, expected aligned and no sticky bit", status));
+    cfg_read(TARGET_TOP, 8'h10, 4, values);
+    status = values[0];
+    if (status[5:0] !== {loss_expected, 5'b0} || status[STATUS_ALIGNED] !== 1'b1)
+      report_error($sformatf("top STATUS %08h right after the acquisition reset, expected aligned, ALIGN_LOST %0b and no other sticky bit",
+                             status, loss_expected));
+    if (values[3] !== losses_expected)
+      report_error($sformatf("ALIGN_LOSS_COUNT %0d right after the acquisition reset, expected %0d", values[3], losses_expected));
     previous = stream_checked;
     wait_checked(previous + 96, 4000, "after the acquisition reset");
     if (gap_words <= 0)
@@ -1264,12 +1500,13 @@
   // reset would show one in TONE_PHASE.
   task automatic check_reset_registers(string what);
     logic [31:0] values [16];
-    cfg_read(TARGET_TOP, 8'h10, 3, values);
-    if (values[0][4:0] !== 5'b0 || values[0][STATUS_ALIGNED] !== 1'b0 || values[0][STATUS_PENDING] !== 1'b0 ||
+    cfg_read(TARGET_TOP, 8'h10, 4, values);
+    if (values[0][5:0] !== 6'b0 || values[0][STATUS_ALIGNED] !== 1'b0 || values[0][STATUS_PENDING] !== 1'b0 ||
         values[0][STATUS_BAND_ERROR] !== 1'b0)
       report_error($sformatf("%s: top STATUS %08h", what, values[0]));
-    if (values[1] !== 32'h0 || values[2] !== 32'h0)
-      report_error($sformatf("%s: OVERFLOW_COUNT %08h and LO_PHASE %08h, expected 0", what, values[1], values[2]));
+    if (values[1] !== 32'h0 || values[2] !== 32'h0 || values[3] !== 32'h0)
+      report_error($sformatf("%s: OVERFLOW_COUNT %08h, LO_PHASE %08h and ALIGN_LOSS_COUNT %08h, expected 0", what,
+                             values[1], values[2], values[3]));
     cfg_read(TARGET_TOP, 8'h00, 16, values);
     for (int address = 0; address < 16; address++)
       if (values[address] !== 32'h0)
@@ -1313,6 +1550,7 @@
       restart_expected = 1'b1;
       previous = streams_started;
       core_rst_n = 1'b0;
+      clear_losses();
       @(negedge core_clk);
       core_rst_n = 1'b1;
       read_register(TARGET_TOP, 8'h12, value);
@@ -1343,7 +1581,10 @@
     bring_up(-1);
     wait_checked(96, 4000, "before the core reset");
 
-    // Core reset
+    // Core reset with ALIGN_LOST set
+    restart_at_marker(1);
+    wait_checked(32, 4000, "before the core reset");
+    check_align_loss("before the core reset");
     reset_core(12, 1'b0);
     check_status(5'b0, "after the core reset");
     check_active_settings("after the core reset");
@@ -1355,18 +1596,20 @@
     expect_register(TARGET_TOP, 8'h11, 32'h0, "OVERFLOW_COUNT after the acquisition reset");
 
     // Lane reset of one band. While it is held the top is not aligned, band
-    // 2 shows CLEAR with its ready flag down, and the loss sets no sticky
-    // bit. The settings are read as soon as it ends.
+    // 2 shows CLEAR with its ready flag down, and the loss sets ALIGN_LOST
+    // and no other sticky bit. The settings are read as soon as it ends.
     wait_lane_offset(2, 4, 4 * marker_period);
     previous = streams_started;
     lane_reset_mark = delivered_total;
     restart_expected = 1'b1;
     rx_rst_n[2] = 1'b0;
+    count_loss();
     wait_cycles(12);
     read_register(TARGET_TOP, 8'h10, status);
-    if (status[4:0] !== 5'b0 || status[STATUS_ALIGNED] !== 1'b0 || status[16 + 2] !== 1'b0)
-      report_error($sformatf("top STATUS %08h with the lane of band 2 in reset, expected not aligned, band 2 not ready and no sticky bit",
+    if (status[5:0] !== 6'b100000 || status[STATUS_ALIGNED] !== 1'b0 || status[16 + 2] !== 1'b0)
+      report_error($sformatf("top STATUS %08h with the lane of band 2 in reset, expected not aligned, band 2 not ready and ALIGN_LOST alone",
                              status));
+    expect_register(TARGET_TOP, 8'h13, losses_expected, "ALIGN_LOSS_COUNT with the lane of band 2 in reset");
     read_register(2, 8'h10, status);
     if (status[1:0] !== 2'b00 || status[10:8] !== 3'b100)
       report_error($sformatf("band 2 STATUS %08h with its lane in reset, expected CLEAR and no sticky bit", status));
@@ -1377,9 +1620,14 @@
       if (values[address] !== band_shadow[2][address])
         report_error($sformatf("band 2 register %02h reads %08h right after its lane reset, expected %08h",
                                8'h08 + address, values[address], band_shadow[2][address]));
+    check_align_loss("right after the lane reset");
     wait_stream(previous, 8 * marker_period + 800, "after the lane reset");
     $display("lane reset: aligned again on marker %0d", stream_marker);
     wait_checked(96, 4000, "after the lane reset");
+
+    // Acquisition reset with ALIGN_LOST set
+    wait_cycles(37);
+    reset_acquisition(4);
     check_status(5'b0, "after the lane reset");
     check_active_settings("after the lane reset");
 
@@ -1399,6 +1647,8 @@
     logic [31:0] values [16];
     logic [31:0] refused;
     logic [31:0] actives [BANDS];
+    int previous;
+    int marker;
     bring_up(5);
     wait_cycles(120);
     cfg_send(cfg_init, 0, init_count);
@@ -1420,8 +1670,9 @@
       if (value[10:8] !== 3'b100)
         report_error($sformatf("band %0d STATUS %08h with its lane in reset, expected CLEAR only", band, value));
       read_register(TARGET_TOP, 8'h10, value);
-      if (value[16 + band] !== 1'b0)
-        report_error($sformatf("top STATUS %08h with the lane of band %0d in reset", value, band));
+      if (value[16 + band] !== 1'b0 || value[STATUS_ALIGN_LOST] !== 1'b0)
+        report_error($sformatf("top STATUS %08h with the lane of band %0d in reset, expected its flag down and no ALIGN_LOST",
+                               value, band));
       rx_rst_n[band] = 1'b1;
     end
 
@@ -1456,6 +1707,8 @@
       report_error("the realign packet was taken before the read's answer had left");
     if (answers[3][STATUS_WRITE_REFUSED] !== 1'b1 || answers[3][STATUS_PENDING] !== 1'b1)
       report_error($sformatf("STATUS %08h after the refused write", answers[3]));
+    if (answers[3][STATUS_ALIGN_LOST] !== 1'b0)
+      report_error($sformatf("STATUS %08h after a realign packet that found the top collecting", answers[3]));
     answers.delete();
     answer_cycles.delete();
     expect_register(2, 8'h08, 32'h0, "active NCO_FREQ while the commit is pending");
@@ -1473,7 +1726,8 @@
       report_error($sformatf("STATUS %08h after bad packets, expected BAD_PACKET", value));
     expect_register(9, 8'h00, 32'h0, "target 9");
     expect_register(14, 8'h10, 32'h0, "target 14");
-    expect_register(TARGET_TOP, 8'h13, 32'h0, "unlisted top address");
+    expect_register(TARGET_TOP, 8'h13, 32'h0, "ALIGN_LOSS_COUNT before the first alignment");
+    expect_register(TARGET_TOP, 8'h14, 32'h0, "unlisted top address");
     expect_register(3, 8'h20, 32'h0, "unlisted band address");
     cfg_read(3, 8'h00, 5, values);
     for (int address = 0; address < 5; address++)
@@ -1481,7 +1735,7 @@
         report_error($sformatf("band 3 register %0d reads %08h in a five-word read, expected %08h",
                                address, values[address], band_shadow[3][address]));
     read_register(TARGET_TOP, 8'h10, value);
-    if (value[4:0] !== 5'b11000 || value[STATUS_PENDING] !== 1'b1)
+    if (value[5:0] !== 6'b011000 || value[STATUS_PENDING] !== 1'b1)
       report_error($sformatf("STATUS %08h, expected WRITE_REFUSED, BAD_PACKET and the commit pending", value));
 
     // A W1C write is a write packet too, so it is refused while the commit is pending
@@ -1520,6 +1774,38 @@
     cfg_write(TARGET_TOP, 8'h10, (32'h1 << STATUS_WRITE_REFUSED) | (32'h1 << STATUS_BAD_PACKET), 1'b0);
     wait_checked(256, 4000, "after the pending commit");
 
+    // W1C of ALIGN_LOST while a commit is pending. A realign packet sets the
+    // bit, and the commit sent behind it stays pending until the paused
+    // lanes start again and the top aligns on the next marker.
+    check_status(5'b0, "before the realign with a commit");
+    wait_lane_offset(0, marker_period / 2, 4 * marker_period);
+    marker = marker_number(lane_index[0]) + 1;
+    if (marker + 1 >= start_markers)
+      marker = 1;
+    restart_expected = 1'b1;
+    previous = streams_started;
+    cfg_realign();
+    count_loss();
+    lanes_running = 1'b0;
+    cfg_commit();
+    cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_ALIGN_LOST, 1'b0);
+    cfg_read(TARGET_TOP, 8'h10, 4, values);
+    if (values[0][5:0] !== 6'b101000 || values[0][STATUS_PENDING] !== 1'b1 || values[3] !== losses_expected)
+      report_error($sformatf("STATUS %08h and ALIGN_LOSS_COUNT %0d after a W1C of ALIGN_LOST with the commit pending, expected ALIGN_LOST, WRITE_REFUSED and %0d",
+                             values[0], values[3], losses_expected));
+    wait_cycles(2 * DELAY_DEPTH + 64);
+    for (int band = 0; band < BANDS; band++)
+      source_next[band] = marker_word_index(marker) - 20;
+    lanes_running = 1'b1;
+    wait_stream(previous, 8 * marker_period + 800, "after the realign with a commit");
+    if (stream_marker != marker)
+      report_error($sformatf("aligned on marker %0d after the realign with a commit, expected %0d", stream_marker, marker));
+    wait_commit_landed(2000);
+    check_status(5'b01000, "after the commit behind the realign");
+    cfg_write(TARGET_TOP, 8'h10, (32'h1 << STATUS_ALIGN_LOST) | (32'h1 << STATUS_WRITE_REFUSED), 1'b0);
+    clear_losses();
+    check_status(5'b0, "after clearing ALIGN_LOST and WRITE_REFUSED");
+
     // All sixteen weight registers in one read
     cfg_read(TARGET_TOP, 8'h00, 16, values);
     for (int address = 0; address < 16; address++)
@@ -1800,7 +2086,11 @@
         run_compare_all();
         check_fusion();
       end
-      "phase_step", "fullscale": run_compare_all();
+      "phase_step": run_compare_all();
+      "fullscale": begin
+        run_compare_all();
+        saturate_losses();
+      end
       "resets": run_resets();
       "pending": run_pending();
       "ready": run_ready();
@@ -1814,12 +2104,13 @@
   end
 
   // Watchdog
+  real watchdog_us = 40.0;
+
   initial begin : watchdog
-    real limit_us;
-    limit_us = 40.0;
-    void'($value$plusargs("timeout_us=%f", limit_us));
-    #(limit_us * 1000.0);
-    bench_fail($sformatf("watchdog: still running after %.0f us in test %s", limit_us, test_name));
+    void'($value$plusargs("timeout_us=%f", watchdog_us));
+    while ($realtime < watchdog_us * 1000.0)
+      #(watchdog_us * 1000.0 - $realtime);
+    bench_fail($sformatf("watchdog: still running after %.0f us in test %s", watchdog_us, test_name));
   end
 
 endmodule
