--- a/tb/brc_band_tb.sv
+++ b/tb/brc_band_tb.sv
@@ -9,6 +9,7 @@
   localparam int WINDOW = 16;
   localparam int MAX_MARKERS = 64;
   localparam int MAX_WRITES = 64;
+  localparam int MAX_SETS = 16;
 
   // Cycles at the partition pins, counted from algn_go
   localparam int SAMPLE_REGISTER = 2;
@@ -16,6 +17,7 @@
   localparam int TONE_OUT = 31;
   localparam int LO_AFTER_TONE = 6;
   localparam int READ_LATENCY = 2;
+  localparam int LO_SAMPLE = TONE_OUT + LO_AFTER_TONE - SAMPLE_REGISTER;
 
   // The top's share of the correction loop (input, fusion, output register)
   // and the fixed stages from the correction register to the pin: sine and
@@ -30,6 +32,14 @@
   localparam int START_FILL_LOW = 11;
   localparam int START_FILL_HIGH = 19;
 
+  // cfg_commit rises this many cycles ahead of the marker slot it is meant for
+  localparam int COMMIT_LEAD = 16;
+
+  typedef struct packed {
+    logic signed [31:0] re;
+    logic signed [31:0] im;
+  } coefficient_t;
+
   // Clocks and resets
   real core_half_ns = 0.444;
   real rx_half_ns = 0.888;
@@ -235,12 +245,14 @@
   endtask
 
   // Settings of this band from the case's packets
-  int write_count [2];
-  int write_address [2][MAX_WRITES];
-  logic [31:0] write_value [2][MAX_WRITES];
-  bit write_bad [2][MAX_WRITES];
-  bit write_commit [2];
-  logic [31:0] settings [2][5];
+  // Set 0 is the initial set and set 1 the mid-run one. A hold test makes a
+  // new set for each of its commits, each from the one before.
+  int write_count [MAX_SETS];
+  int write_address [MAX_SETS][MAX_WRITES];
+  logic [31:0] write_value [MAX_SETS][MAX_WRITES];
+  bit write_bad [MAX_SETS][MAX_WRITES];
+  bit write_commit [MAX_SETS];
+  logic [31:0] settings [MAX_SETS][5];
 
   task automatic collect_writes(input logic [31:0] words [MAX_CFG_WORDS], input int count, input int set);
     int position;
@@ -254,8 +266,8 @@
     write_commit[set] = 1'b0;
     for (address = 0; address < 5; address++)
       settings[set][address] = band_register_reset(address);
-    if (set == 1)
-      settings[1] = settings[0];
+    if (set > 0)
+      settings[set] = settings[set - 1];
     position = 0;
     while (position < count) begin
       header = words[position];
@@ -321,35 +333,107 @@
   int mid_window = -1;
   int commit_window = -1;
 
-  function automatic logic [23:0] rotate_with(int sample, int window, logic [23:0] lo);
-    logic [47:0] word;
-    word = sample_word(sample);
-    return rotate_fields(field(word, (sample % 2) * 2), field(word, (sample % 2) * 2 + 1),
-                         (mid_window >= 0 && window >= mid_window) ? 1 : 0, lo);
+  // Commits of a hold test in the running stream
+  // Commit i lands at the marker slot that starts with sample plan_slot[i]
+  // and makes set plan_set[i] active. Its other settings apply from the
+  // first window that starts at or after the slot, but its CORR_HOLD from
+  // the first window whose lo_valid comes after the commit, that is with
+  // 16w+35 at or after the slot. stream_set is active when the stream
+  // starts, and carried is the coefficient in use then.
+  int plan_count = 0;
+  int plan_slot [MAX_SETS];
+  int plan_set [MAX_SETS];
+  int stream_set = 0;
+  coefficient_t carried = '0;
+
+  // A hold test checks every sample against the coefficient in use, from the
+  // case's files while the stream follows the case's commits and from the
+  // bench's own derotation otherwise
+  bit hold_checking = 1'b0;
+  bit hold_from_case = 1'b0;
+
+  function automatic int window_set(int window);
+    int set;
+    if (mid_window >= 0)
+      return window >= mid_window ? 1 : 0;
+    set = stream_set;
+    for (int index = 0; index < plan_count; index++)
+      if (WINDOW * window >= plan_slot[index])
+        set = plan_set[index];
+    return set;
   endfunction
 
-  function automatic logic [23:0] rotate_fields(longint x_i, longint x_q, int set, logic [23:0] lo);
+  function automatic bit window_held(int window);
+    int set;
+    if (mid_window >= 0)
+      return settings[window_set(window)][1][4];
+    set = stream_set;
+    for (int index = 0; index < plan_count; index++)
+      if (WINDOW * window + LO_SAMPLE >= plan_slot[index])
+        set = plan_set[index];
+    return settings[set][1][4];
+  endfunction
+
+  function automatic bit plan_commit_window(int window);
+    for (int index = 0; index < plan_count; index++)
+      if (window == (plan_slot[index] + WINDOW - 1) / WINDOW)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Only bits 3:0 of HARMONIC are the harmonic number
+  function automatic coefficient_t coefficient_of(int set, logic [23:0] lo);
     longint angle;
-    longint k_re;
-    longint k_im;
+    coefficient_t value;
+    angle = (longint'(settings[set][2]) - longint'(settings[set][1] & 32'hf) * longint'(lo[15:0])) & 64'hffff;
+    value.re = 32'((longint'(cosine[angle >> 6]) * longint'(settings[set][3])) >>> 14);
+    value.im = 32'((longint'(sine[angle >> 6]) * longint'(settings[set][3])) >>> 14);
+    return value;
+  endfunction
+
+  // A held window keeps the coefficient of the last window before it that
+  // was not held, or the one carried into the stream
+  function automatic coefficient_t coefficient_in_use(int window);
+    for (int earlier = window; earlier >= 0; earlier--)
+      if (!window_held(earlier))
+        return coefficient_of(window_set(earlier), driven_lo(earlier));
+    return carried;
+  endfunction
+
+  function automatic logic [23:0] rotate_by(longint x_i, longint x_q, coefficient_t coefficient);
     longint y_re;
     longint y_im;
     longint r_i;
     longint r_q;
-    angle = (longint'(settings[set][2]) - longint'(settings[set][1]) * longint'(lo[15:0])) & 64'hffff;
-    k_re = (longint'(cosine[angle >> 6]) * longint'(settings[set][3])) >>> 14;
-    k_im = (longint'(sine[angle >> 6]) * longint'(settings[set][3])) >>> 14;
-    y_re = x_i * k_re - x_q * k_im;
-    y_im = x_i * k_im + x_q * k_re;
+    y_re = x_i * longint'(coefficient.re) - x_q * longint'(coefficient.im);
+    y_im = x_i * longint'(coefficient.im) + x_q * longint'(coefficient.re);
     r_i = saturate12((y_re + 1024) >>> 11);
     r_q = saturate12((y_im + 1024) >>> 11);
     return {r_q[11:0], r_i[11:0]};
   endfunction
 
+  function automatic logic [23:0] rotate_sample(int sample, coefficient_t coefficient);
+    logic [47:0] word;
+    word = sample_word(sample);
+    return rotate_by(field(word, (sample % 2) * 2), field(word, (sample % 2) * 2 + 1), coefficient);
+  endfunction
+
+  function automatic logic [23:0] rotate_with(int sample, int window, logic [23:0] lo);
+    return rotate_sample(sample, coefficient_of(window_set(window), lo));
+  endfunction
+
+  function automatic logic [23:0] rotate_fields(longint x_i, longint x_q, int set, logic [23:0] lo);
+    return rotate_by(x_i, x_q, coefficient_of(set, lo));
+  endfunction
+
   function automatic logic [23:0] rotate(int sample, int window);
     return rotate_with(sample, window, driven_lo(window));
   endfunction
 
+  function automatic logic [23:0] rotate_in_use(int sample);
+    return rotate_sample(sample, coefficient_in_use(sample / WINDOW));
+  endfunction
+
   // Discriminator model: NCO mix, window sums, CORDIC and unwrap
   int cordic_angle [16];
   logic [23:0] model_tone [MAX_WINDOWS];
@@ -407,7 +491,7 @@
     previous = 0;
     unwrapped = 0;
     for (int window = 0; window < windows; window++) begin
-      set = (mid_window >= 0 && window >= mid_window) ? 1 : 0;
+      set = window_set(window);
       sum_i = 0;
       sum_q = 0;
       for (int sample = WINDOW * window; sample < WINDOW * window + WINDOW; sample++) begin
@@ -439,13 +523,15 @@
     for (int start = 0; start < PARTITION_STARTS; start++) begin
       start_marker = start;
       mid_window = commit_marker >= 0 ? (2 * (commit_marker - start) * marker_period + WINDOW - 1) / WINDOW : -1;
+      case_plan();
       for (int sample = 0; sample < long_count; sample++)
-        if (rotate(sample, sample / WINDOW) !== sample_mem[start * MAX_SAMPLES + sample])
+        if (rotate_in_use(sample) !== sample_mem[start * MAX_SAMPLES + sample])
           bench_fail($sformatf("the bench's derotation of sample %0d from marker %0d disagrees with the case", sample, start));
     end
     for (int start = 0; start < PARTITION_STARTS; start++) begin
       start_marker = start;
       mid_window = commit_marker >= 0 ? (2 * (commit_marker - start) * marker_period + WINDOW - 1) / WINDOW : -1;
+      case_plan();
       model_band(window_count);
       for (int window = 0; window < window_count; window++)
         if (model_tone[window] !== tone_mem[start * MAX_WINDOWS + window])
@@ -453,6 +539,69 @@
     end
     start_marker = saved;
     mid_window = -1;
+    start_plan(0, '0);
+  endtask
+
+  // The case's own commits, from the start of every stream, on the sets
+  // that collect_plan made
+  task automatic start_plan(int set, coefficient_t coefficient);
+    plan_count = 0;
+    stream_set = set;
+    carried = coefficient;
+  endtask
+
+  task automatic case_plan();
+    start_plan(0, '0);
+    for (int index = 0; index < plan_commits; index++) begin
+      plan_slot[index] = 2 * int'(plan_marker[index]) * marker_period;
+      plan_set[index] = 1 + index;
+    end
+    plan_count = plan_commits;
+  endtask
+
+  // Each group of the case's packets up to a commit makes the next set
+  task automatic collect_plan();
+    int position;
+    int set;
+    int length;
+    logic [31:0] header;
+    if (plan_commits + 1 > MAX_SETS)
+      bench_fail($sformatf("%s: %0d commits", case_name, plan_commits));
+    position = 0;
+    set = 1;
+    settings[1] = settings[0];
+    write_count[1] = 0;
+    while (position < plan_words && set <= plan_commits) begin
+      header = cfg_plan[position];
+      length = header[7:0];
+      position++;
+      if (header[31:28] == OP_WRITE) begin
+        if (header[27:24] == active_band || header[27:24] == TARGET_ALL)
+          for (int index = 0; index < length; index++)
+            add_write(set, header[23:16] + index, cfg_plan[position + index], header[15]);
+        position += length;
+      end else if (header[31:28] == OP_COMMIT) begin
+        write_commit[set] = 1'b1;
+        set++;
+        if (set <= plan_commits) begin
+          settings[set] = settings[set - 1];
+          write_count[set] = 0;
+        end
+      end
+    end
+    if (set != plan_commits + 1)
+      bench_fail($sformatf("%s: %0d commits in cfg_hold.hex, the case says %0d", case_name, set - 1, plan_commits));
+  endtask
+
+  task automatic add_write(int set, int address, logic [31:0] value, bit bad_parity);
+    if (write_count[set] >= MAX_WRITES)
+      bench_fail($sformatf("more than %0d writes in set %0d", MAX_WRITES, set));
+    write_address[set][write_count[set]] = address;
+    write_value[set][write_count[set]] = value;
+    write_bad[set][write_count[set]] = bad_parity;
+    if (address < 5)
+      settings[set][address] = value & band_register_mask(address);
+    write_count[set]++;
   endtask
 
   // Pin monitor
@@ -479,6 +628,10 @@
   longint read_due = -1;
   logic [31:0] read_value = 32'h0;
   bit read_done = 1'b0;
+
+  // Reads driven at given cycles, by the cycle of their answer
+  bit answer_due [longint];
+  logic [31:0] answer_value [longint];
   int core_reset_samples = 0;
   bit monitors_on = 1'b0;
 
@@ -577,6 +730,8 @@
     window = sample / WINDOW;
     if (lo_withheld)
       return 24'h0;
+    if (hold_checking && !hold_from_case)
+      return rotate_in_use(sample);
     if (model_expectations || stepped(window))
       return rotate(sample, window);
     return sample_mem[start_marker * MAX_SAMPLES + sample];
@@ -592,11 +747,16 @@
     marker = ((sample >> 1) % marker_period) == 0;
     window = sample / WINDOW;
     expected = sample_expected(sample);
+    if (hold_checking) begin
+      check_held_sample(sample, expected, marker);
+      samples_checked++;
+      return;
+    end
     if (smp_data !== expected || smp_marker !== marker) begin
       report_error($sformatf("sample %0d from marker %0d: smp_data %06h smp_marker %0b, expected %06h %0b",
                              sample, start_marker, smp_data, smp_marker, expected, marker));
     end else if (sample % WINDOW == 0 && window >= 1 && window < window_count && window < MAX_WINDOWS &&
-                 mid_window < 0 && lo_seen_cycle[window] > go_cycle) begin
+                 mid_window < 0 && plan_count == 0 && lo_seen_cycle[window] > go_cycle) begin
       if (stepped(window) && expected !== sample_mem[start_marker * MAX_SAMPLES + sample])
         windows_stepped++;
       if (expected !== rotate_with(sample, window, lo_seen_value[window - 1]))
@@ -624,7 +784,7 @@
       if (tone_phase !== expected_tone)
         report_error($sformatf("tone phase of window %0d from marker %0d in band %0d's data: %06h, expected %06h",
                                window, start_marker, active_band, tone_phase, expected_tone));
-      expected_commit = (window == 0 && initial_commit) || window == commit_window;
+      expected_commit = (window == 0 && initial_commit) || window == commit_window || plan_commit_window(window);
       if (tone_commit !== expected_commit)
         report_error($sformatf("tone_commit %0b with window %0d", tone_commit, window));
       tones_checked++;
@@ -639,6 +799,7 @@
 
   initial begin : core_monitor
     longint relative;
+    bit answer_expected;
     forever begin
       @(core_sample);
       if (!core_rst_n) begin
@@ -648,6 +809,7 @@
         if (core_reset_samples >= 3 && (smp_data !== 24'h0 || smp_marker !== 1'b0))
           report_error("smp_data or smp_marker is not 0 during the core reset");
         read_due = -1;
+        answer_due.delete();
         reset_settles = core_cycle + 1;
         stream_go = '{NEVER, NEVER};
         stream_stop = '{NEVER, NEVER};
@@ -668,8 +830,11 @@
             if (relative >= 0)
               check_tone(relative);
           end
-          if (cfg_rvalid !== (core_cycle == read_due))
-            report_error($sformatf("cfg_rvalid %0b, a read answer was %0sdue", cfg_rvalid, core_cycle == read_due ? "" : "not "));
+          answer_expected = core_cycle == read_due || answer_due.exists(core_cycle);
+          if (cfg_rvalid !== answer_expected)
+            report_error($sformatf("cfg_rvalid %0b, a read answer was %0sdue", cfg_rvalid, answer_expected ? "" : "not "));
+          if (answer_due.exists(core_cycle))
+            answer_value[core_cycle] = cfg_rdata;
           if (core_cycle == read_due) begin
             read_value = cfg_rdata;
             read_done = 1'b1;
@@ -682,6 +847,7 @@
   // The top's side of the loop: lo_phase exactly LO_AFTER_TONE cycles after
   // tone_valid, unless the test withholds it
   bit lo_withheld = 1'b0;
+  int last_lo_window = -1;
 
   initial begin : lo_driver
     wait (setup_done);
@@ -690,6 +856,7 @@
       if (lo_due == core_cycle + 1 && !lo_withheld) begin
         lo_valid = 1'b1;
         lo_phase = lo_value;
+        last_lo_window = lo_window;
       end else begin
         lo_valid = 1'b0;
       end
@@ -1690,22 +1857,585 @@
       report_error($sformatf("only %0d tone phases checked with a marker period of 36", tones_checked));
   endtask
 
+  // CORR_HOLD
+  // A hold test checks every sample against the coefficient in use. Each
+  // window where the hold starts or ends must also tell the two
+  // coefficients apart at its first sample, and a release at the last
+  // sample before it too, so that a hold that acts one window or one sample
+  // early or late is seen.
+  int hold_edges_pinned = 0;
+  int hold_edges_open = 0;
+  bit last_told_apart = 1'b0;
+  int sets_made = 0;
+
+  function automatic string coefficient_taken(int sample);
+    int window;
+    window = sample / WINDOW;
+    if (smp_data === rotate_sample(sample, coefficient_of(window_set(window), driven_lo(window))))
+      return "the window's own coefficient";
+    if (window > 0 && smp_data === rotate_sample(sample, coefficient_in_use(window - 1)))
+      return "the coefficient of the window before";
+    if (smp_data === rotate_sample(sample, coefficient_in_use(window + 1)))
+      return "the coefficient of the window after";
+    if (smp_data === 24'h0)
+      return "a zero coefficient";
+    return "no coefficient that the bench knows";
+  endfunction
+
+  task automatic check_held_sample(int sample, logic [23:0] expected, bit marker);
+    int window;
+    coefficient_t other;
+    window = sample / WINDOW;
+    coefficient_at_window: assert (smp_data === expected && smp_marker === marker)
+      else report_error($sformatf("coefficient_at_window: sample %0d, window %0d%s, from marker %0d: smp_data %06h smp_marker %0b, expected %06h %0b; the sample shows %s",
+                                  sample, window, window_held(window) ? " (held)" : "", start_marker, smp_data, smp_marker,
+                                  expected, marker, coefficient_taken(sample)));
+    // The last sample before a release must not show the released coefficient
+    if (sample % WINDOW == WINDOW - 1)
+      last_told_apart = rotate_sample(sample, coefficient_in_use(window + 1)) !== expected;
+    if (sample % WINDOW != 0 || window == 0 || window_held(window) == window_held(window - 1))
+      return;
+    if (window_held(window))
+      other = coefficient_of(window_set(window), driven_lo(window));
+    else
+      other = coefficient_in_use(window - 1);
+    if (other !== coefficient_in_use(window) && rotate_sample(sample, other) !== expected &&
+        (window_held(window) || last_told_apart))
+      hold_edges_pinned++;
+    else
+      hold_edges_open++;
+    if (window_held(window))
+      $display("window %0d from marker %0d is the first held, its first sample leaves in cycle g+%0d",
+               window, start_marker, sample + SAMPLE_OUT);
+    else
+      $display("window %0d from marker %0d is the first released, its first sample leaves in cycle g+%0d",
+               window, start_marker, sample + SAMPLE_OUT);
+  endtask
+
+  task automatic expect_hold_edges(int edges, string what);
+    $display("%s: %0d windows where the hold starts or ends, %0d of them told apart", what,
+             hold_edges_pinned + hold_edges_open, hold_edges_pinned);
+    if (hold_edges_pinned != edges || hold_edges_open != 0)
+      report_error($sformatf("%s: %0d of %0d hold edges told apart, expected %0d", what, hold_edges_pinned,
+                             hold_edges_pinned + hold_edges_open, edges));
+  endtask
+
+  // A new set from an earlier one with one register changed
+  task automatic derive_set(input int from, input int address, input logic [31:0] value, output int set);
+    if (sets_made + 1 >= MAX_SETS)
+      bench_fail("no settings set left");
+    sets_made++;
+    set = sets_made;
+    settings[set] = settings[from];
+    write_count[set] = 0;
+    settings[set][address] = value & band_register_mask(address);
+  endtask
+
+  function automatic longint slot_cycle(int marker);
+    return go_cycle + SAMPLE_REGISTER + 2 * marker * marker_period;
+  endfunction
+
+  // The commit before has come back as tone_commit and cfg_commit is 0
+  task automatic wait_commit_back();
+    longint started;
+    started = core_cycle;
+    while (cfg_commit) begin
+      @(negedge core_clk);
+      if (core_cycle - started > 4 * marker_period + 100)
+        bench_fail("a commit did not come back as tone_commit");
+    end
+  endtask
+
+  // The commit at the slot of a marker of the running stream, which makes
+  // set `set` active. cfg_commit rises COMMIT_LEAD cycles ahead.
+  task automatic commit_at(int marker, int set);
+    longint commit_cycle;
+    commit_cycle = slot_cycle(marker);
+    wait_commit_back();
+    if (core_cycle > commit_cycle - COMMIT_LEAD)
+      bench_fail($sformatf("too late for the commit at marker %0d", marker));
+    while (core_cycle < commit_cycle - COMMIT_LEAD)
+      @(negedge core_clk);
+    if (plan_count >= MAX_SETS)
+      bench_fail("too many commits in one stream");
+    plan_slot[plan_count] = 2 * marker * marker_period;
+    plan_set[plan_count] = set;
+    plan_count++;
+    cfg_commit = 1'b1;
+  endtask
+
+  // An access with cfg_valid at the pin in a given cycle. A read's answer
+  // is kept under the cycle in which it is due.
+  task automatic access_at(longint cycle, bit write, int address, logic [31:0] value, bit bad_parity);
+    if (core_cycle >= cycle)
+      bench_fail($sformatf("an access meant for cycle g+%0d comes too late", cycle - go_cycle));
+    while (core_cycle < cycle - 1)
+      @(negedge core_clk);
+    cfg_valid = 1'b1;
+    cfg_write = write;
+    cfg_addr = 8'(address);
+    cfg_wdata = value;
+    cfg_bad_parity = bad_parity;
+    if (!write)
+      answer_due[cycle + READ_LATENCY] = 1'b1;
+    @(negedge core_clk);
+    cfg_valid = 1'b0;
+    cfg_write = 1'b0;
+    cfg_bad_parity = 1'b0;
+  endtask
+
+  task automatic expect_answer(longint cycle, logic [31:0] expected, string what);
+    while (core_cycle < cycle + READ_LATENCY)
+      @(negedge core_clk);
+    if (!answer_value.exists(cycle + READ_LATENCY))
+      report_error($sformatf("%s: no answer to the read in cycle g+%0d", what, cycle - go_cycle));
+    else if (answer_value[cycle + READ_LATENCY] !== expected)
+      report_error($sformatf("%s: the read in cycle g+%0d answers %08h, expected %08h", what, cycle - go_cycle,
+                             answer_value[cycle + READ_LATENCY], expected));
+  endtask
+
+  task automatic expect_harmonic(logic [31:0] shadow, logic [31:0] active, string what);
+    expect_register(8'h01, shadow, $sformatf("HARMONIC %s", what));
+    expect_register(8'h09, active, $sformatf("active HARMONIC %s", what));
+  endtask
+
+  task automatic expect_no_error(string what);
+    logic [31:0] value;
+    register_read(8'h10, value);
+    if (value[1:0] !== 2'b00 || stat_error !== 1'b0)
+      report_error($sformatf("%s: STATUS %08h and stat_error %0b", what, value, stat_error));
+  endtask
+
+  // The lane restarts 20 words ahead of a start marker, from SEARCH with the
+  // buffer empty
+  task automatic restart_lane(int marker, int samples, string what);
+    lane_running = 1'b0;
+    wait_clear_done();
+    hunt();
+    wait_cycles(40);
+    lane_next = marker_word_index(marker) - 20;
+    lane_running = 1'b1;
+    go(samples, marker, what);
+  endtask
+
+  // The case's commits in mid-traffic, every sample against the case's
+  // files. Each commit's writes go in once the one before has landed.
+  task automatic run_hold();
+    int samples;
+    int marker;
+    int window;
+    int lead;
+    samples = 92 * WINDOW;
+    if (plan_commits < 2)
+      bench_fail($sformatf("case %s has no commits of CORR_HOLD", case_name));
+    hold_checking = 1'b1;
+    hold_from_case = 1'b1;
+    start_plan(0, '0);
+    bring_up(0, samples);
+    while (core_cycle < go_cycle + SAMPLE_REGISTER)
+      @(negedge core_clk);
+    write_settings(1);
+    for (int index = 0; index < plan_commits; index++) begin
+      marker = plan_marker[index];
+      commit_at(marker, 1 + index);
+      while (core_cycle < slot_cycle(marker))
+        @(negedge core_clk);
+      expect_harmonic(settings[1 + index][1], settings[1 + index][1], $sformatf("after the commit at marker %0d", marker));
+      if (index + 1 < plan_commits)
+        write_settings(2 + index);
+    end
+    wait_checked(samples, "hold");
+
+    // The lo_valid of the first window that each commit reaches
+    for (int index = 0; index < plan_commits; index++) begin
+      window = 0;
+      while (WINDOW * window + LO_SAMPLE < plan_slot[index])
+        window++;
+      lead = int'(lo_seen_cycle[window] - slot_cycle(plan_marker[index]));
+      $display("commit at marker %0d in cycle C = g+%0d: CORR_HOLD %0b from window %0d, whose lo_valid is at C+%0d, the window before at C-%0d",
+               plan_marker[index], slot_cycle(plan_marker[index]) - go_cycle, settings[plan_set[index]][1][4], window,
+               lead, WINDOW - lead);
+      if (lead < 1 || lead > WINDOW - 1)
+        report_error($sformatf("the first window of the commit at marker %0d has its lo_valid %0d cycles after C", plan_marker[index], lead));
+    end
+    expect_hold_edges(6, "hold");
+  endtask
+
+  // Writes of CORR_HOLD one and two cycles ahead of a commit, and reads of
+  // the active copy in the cycle before the commit and in its cycle
+  task automatic run_hold_commit();
+    int samples;
+    int held;
+    logic [31:0] harmonic;
+    samples = 52 * WINDOW;
+    hold_checking = 1'b1;
+    start_plan(0, '0);
+    bring_up(0, samples);
+    harmonic = settings[0][1];
+    derive_set(0, 1, harmonic | 32'h10, held);
+
+    // Set in C-1 misses the commit at marker 1 and waits in the shadow
+    commit_at(1, 0);
+    access_at(slot_cycle(1) - 1, 1'b1, 8'h01, harmonic | 32'h10, 1'b0);
+    access_at(slot_cycle(1), 1'b0, 8'h09, 32'h0, 1'b0);
+    access_at(slot_cycle(1) + 1, 1'b0, 8'h01, 32'h0, 1'b0);
+    expect_answer(slot_cycle(1), harmonic, "active HARMONIC after a write in C-1");
+    expect_answer(slot_cycle(1) + 1, harmonic | 32'h10, "HARMONIC written in C-1");
+
+    // The next commit takes it
+    commit_at(3, held);
+    access_at(slot_cycle(3) - 1, 1'b0, 8'h09, 32'h0, 1'b0);
+    access_at(slot_cycle(3), 1'b0, 8'h09, 32'h0, 1'b0);
+    expect_answer(slot_cycle(3) - 1, harmonic, "active HARMONIC read in C-1");
+    expect_answer(slot_cycle(3), harmonic | 32'h10, "active HARMONIC read in C");
+
+    // Cleared in C-2, committed
+    commit_at(5, 0);
+    access_at(slot_cycle(5) - 2, 1'b1, 8'h01, harmonic, 1'b0);
+    access_at(slot_cycle(5) - 1, 1'b0, 8'h09, 32'h0, 1'b0);
+    access_at(slot_cycle(5), 1'b0, 8'h09, 32'h0, 1'b0);
+    access_at(slot_cycle(5) + 1, 1'b0, 8'h01, 32'h0, 1'b0);
+    expect_answer(slot_cycle(5) - 1, harmonic | 32'h10, "active HARMONIC read in C-1 after a clear in C-2");
+    expect_answer(slot_cycle(5), harmonic, "active HARMONIC read in C after a clear in C-2");
+    expect_answer(slot_cycle(5) + 1, harmonic, "HARMONIC cleared in C-2");
+
+    // Set in C-2, committed
+    commit_at(7, held);
+    access_at(slot_cycle(7) - 2, 1'b1, 8'h01, harmonic | 32'h10, 1'b0);
+    access_at(slot_cycle(7), 1'b0, 8'h09, 32'h0, 1'b0);
+    expect_answer(slot_cycle(7), harmonic | 32'h10, "active HARMONIC after a set in C-2");
+
+    // Cleared in C-1, missed, so the band stays held
+    commit_at(9, held);
+    access_at(slot_cycle(9) - 1, 1'b1, 8'h01, harmonic, 1'b0);
+    access_at(slot_cycle(9), 1'b0, 8'h09, 32'h0, 1'b0);
+    access_at(slot_cycle(9) + 1, 1'b0, 8'h01, 32'h0, 1'b0);
+    expect_answer(slot_cycle(9), harmonic | 32'h10, "active HARMONIC after a clear in C-1");
+    expect_answer(slot_cycle(9) + 1, harmonic, "HARMONIC cleared in C-1");
+
+    // Released by the next commit
+    commit_at(11, 0);
+    access_at(slot_cycle(11) - 1, 1'b0, 8'h09, 32'h0, 1'b0);
+    access_at(slot_cycle(11), 1'b0, 8'h09, 32'h0, 1'b0);
+    expect_answer(slot_cycle(11) - 1, harmonic | 32'h10, "active HARMONIC read in C-1 of the release");
+    expect_answer(slot_cycle(11), harmonic, "active HARMONIC read in C of the release");
+
+    wait_checked(samples, "hold_commit");
+    expect_harmonic(harmonic, harmonic, "at the end");
+    expect_hold_edges(4, "hold_commit");
+  endtask
+
+  // CORR_HOLD with a bad parity bit acts at its commit and sets
+  // PARITY_ERROR. Clean writes of the bit give no error.
+  task automatic run_hold_parity();
+    int samples;
+    int held;
+    logic [31:0] harmonic;
+    logic [31:0] value;
+    samples = 48 * WINDOW;
+    hold_checking = 1'b1;
+    start_plan(0, '0);
+    bring_up(0, samples);
+    harmonic = settings[0][1];
+    derive_set(0, 1, harmonic | 32'h10, held);
+
+    // Bad parity in the shadow alone is not checked
+    wait_commit_back();
+    register_write(8'h01, harmonic | 32'h10, 1'b1);
+    wait_cycles(16);
+    if (stat_error !== 1'b0)
+      report_error("stat_error rose with bad parity in the shadow of CORR_HOLD");
+    expect_register(8'h10, 32'h0000_0300, "STATUS with bad parity in the shadow of CORR_HOLD");
+    expect_register(8'h01, harmonic | 32'h10, "HARMONIC written with bad parity");
+
+    // Committed at marker 2. stat_error rises in the cycle after the slot's
+    // two samples, as in the status test.
+    commit_at(2, held);
+    while (core_cycle < slot_cycle(2)) begin
+      @(negedge core_clk);
+      if (stat_error !== 1'b0)
+        report_error("stat_error rose before the slot of the commit");
+    end
+    @(negedge core_clk);
+    if (stat_error !== 1'b1)
+      report_error("stat_error did not rise in the cycle after the slot of the commit with bad parity");
+    expect_register(8'h10, 32'h0000_0302, "STATUS after committing CORR_HOLD with bad parity");
+    expect_harmonic(harmonic | 32'h10, harmonic | 32'h10, "committed with bad parity");
+
+    // The same value again, clean, then PARITY_ERROR cleared
+    wait_commit_back();
+    register_write(8'h01, harmonic | 32'h10, 1'b0);
+    commit_at(4, held);
+    while (core_cycle < slot_cycle(4) + 4)
+      @(negedge core_clk);
+    register_write(8'h10, 32'h2, 1'b0);
+    wait_cycles(4);
+    if (stat_error !== 1'b0)
+      report_error("stat_error still 1 after a clean CORR_HOLD and clearing PARITY_ERROR");
+    expect_register(8'h10, 32'h0000_0300, "STATUS after a clean CORR_HOLD was committed");
+
+    // Release and set again, both clean
+    wait_commit_back();
+    register_write(8'h01, harmonic, 1'b0);
+    commit_at(6, 0);
+    wait_commit_back();
+    register_write(8'h01, harmonic | 32'h10, 1'b0);
+    commit_at(8, held);
+    while (core_cycle < slot_cycle(8) + 8) begin
+      @(negedge core_clk);
+      if (stat_error !== 1'b0)
+        report_error("stat_error rose with CORR_HOLD written and committed clean");
+    end
+    register_read(8'h10, value);
+    if (value !== 32'h0000_0300)
+      report_error($sformatf("STATUS %08h after a clean write of CORR_HOLD", value));
+    expect_harmonic(harmonic | 32'h10, harmonic | 32'h10, "set clean");
+
+    wait_commit_back();
+    register_write(8'h01, harmonic, 1'b0);
+    commit_at(10, 0);
+    wait_checked(samples, "hold_parity");
+    expect_no_error("at the end of hold_parity");
+    expect_hold_edges(4, "hold_parity");
+  endtask
+
+  // Resets while held. A core reset clears both bits and the coefficient,
+  // with all ones on the write bus the whole time, and a later commit
+  // without a HARMONIC write keeps the bit clear. A lane reset keeps the bit
+  // and the coefficient, so the next stream is held from its first window.
+  // Each reset is followed by an access in its first cycle.
+  task automatic run_hold_reset();
+    int held;
+    int cleared;
+    logic [31:0] harmonic;
+    logic [31:0] value;
+    coefficient_t kept;
+    hold_checking = 1'b1;
+    start_plan(0, '0);
+    bring_up(0, 40 * WINDOW);
+    harmonic = settings[0][1];
+    derive_set(0, 1, harmonic | 32'h10, held);
+    derive_set(0, 1, 32'h0, cleared);
+
+    // Held from window 2
+    wait_commit_back();
+    register_write(8'h01, harmonic | 32'h10, 1'b0);
+    commit_at(1, held);
+    wait_checked(12 * WINDOW, "held before the core reset");
+
+    // Core reset while held, a read in its first cycle after
+    checking = 1'b0;
+    cfg_valid = 1'b1;
+    cfg_write = 1'b1;
+    cfg_addr = 8'h01;
+    cfg_wdata = 32'hffffffff;
+    core_rst_n = 1'b0;
+    wait_cycles(8);
+    core_rst_n = 1'b1;
+    register_read(8'h01, value);
+    if (value !== 32'h0)
+      report_error($sformatf("HARMONIC reads %08h in the first cycle after a core reset with all ones written", value));
+    expect_register(8'h09, 32'h0, "active HARMONIC after a core reset while held");
+    register_read(8'h10, value);
+    if (value[1:0] !== 2'b00 || value[9] !== 1'b0 || stat_error !== 1'b0)
+      report_error($sformatf("STATUS %08h and stat_error %0b after a core reset while held", value, stat_error));
+
+    // A commit of every register but HARMONIC
+    for (int address = 0; address < 5; address++)
+      if (address != 1)
+        register_write(address, settings[0][address], 1'b0);
+    cfg_commit = 1'b1;
+    start_plan(cleared, '0);
+    restart_lane(1, 24 * WINDOW, "after a core reset while held");
+    wait_checked(24 * WINDOW, "after a core reset while held");
+    expect_harmonic(32'h0, 32'h0, "after a core reset and a commit without it");
+    expect_no_error("after a core reset and a commit without HARMONIC");
+
+    // Core reset with CORR_HOLD written in its first cycle after. The
+    // commit at the held marker holds the stream from window 0 with the
+    // zero coefficient of the reset. No lo_valid may be on its way, or it
+    // would form a coefficient after the reset.
+    checking = 1'b0;
+    while (lo_due > core_cycle)
+      @(negedge core_clk);
+    core_rst_n = 1'b0;
+    wait_cycles(4);
+    core_rst_n = 1'b1;
+    register_write(8'h01, harmonic | 32'h10, 1'b0);
+    expect_harmonic(harmonic | 32'h10, 32'h0, "written in the first cycle after a core reset");
+    for (int address = 0; address < 5; address++)
+      if (address != 1)
+        register_write(address, settings[0][address], 1'b0);
+    cfg_commit = 1'b1;
+    start_plan(held, '0);
+    restart_lane(2, 26 * WINDOW, "held from window 0 after a core reset");
+    wait_commit_back();
+    register_write(8'h01, harmonic, 1'b0);
+    commit_at(1, 0);
+    wait_commit_back();
+    register_write(8'h01, harmonic | 32'h10, 1'b0);
+    commit_at(3, held);
+    wait_checked(16 * WINDOW, "held again before the lane reset");
+
+    // Lane reset while held, a read in its first cycle after
+    rx_rst_n = 1'b0;
+    wait_cycles(8);
+    if (algn_ready !== 1'b0)
+      report_error("algn_ready is still 1 with the lane in reset");
+    checking = 1'b0;
+    register_read(8'h10, value);
+    if (value[10:8] !== 3'b100 || value[1:0] !== 2'b00)
+      report_error($sformatf("STATUS %08h with the lane in reset, expected CLEAR only", value));
+    wait_cycles(24);
+    rx_rst_n = 1'b1;
+    expect_register(8'h09, harmonic | 32'h10, "active HARMONIC in the first cycle after a lane reset while held");
+    expect_register(8'h01, harmonic | 32'h10, "HARMONIC after a lane reset while held");
+    while (lo_due > core_cycle)
+      @(negedge core_clk);
+    kept = coefficient_in_use(last_lo_window);
+    start_plan(held, kept);
+    restart_lane(3, 16 * WINDOW, "held through a lane reset");
+
+    // Released at marker 2, whose first window has its lo_valid at C+15
+    wait_commit_back();
+    register_write(8'h01, harmonic, 1'b0);
+    commit_at(2, 0);
+    wait_checked(16 * WINDOW, "released after a lane reset");
+
+    // Lane reset, CORR_HOLD written in its first cycle after and committed
+    // at the held marker, so the next stream is held from window 0 with the
+    // coefficient from before the reset
+    rx_rst_n = 1'b0;
+    wait_cycles(8);
+    checking = 1'b0;
+    wait_cycles(16);
+    rx_rst_n = 1'b1;
+    register_write(8'h01, harmonic | 32'h10, 1'b0);
+    expect_harmonic(harmonic | 32'h10, harmonic, "written in the first cycle after a lane reset");
+    while (lo_due > core_cycle)
+      @(negedge core_clk);
+    kept = coefficient_in_use(last_lo_window);
+    cfg_commit = 1'b1;
+    start_plan(held, kept);
+    restart_lane(0, 12 * WINDOW, "held from window 0 after a lane reset");
+    wait_commit_back();
+    register_write(8'h01, harmonic, 1'b0);
+    commit_at(1, 0);
+    wait_checked(12 * WINDOW, "released after the second lane reset");
+    expect_harmonic(harmonic, harmonic, "at the end");
+    expect_no_error("at the end of hold_reset");
+    expect_hold_edges(5, "hold_reset");
+  endtask
+
   // Setup
+  function automatic string case_of(string test);
+    case (test)
+      "settings": return "settings";
+      "phase_step", "bands": return "phase_step";
+      "fullscale": return "fullscale";
+      "hold", "hold_commit", "hold_parity", "hold_reset": return "corr_hold";
+      default: return "workload";
+    endcase
+  endfunction
+
+  task automatic prepare_case();
+    case_dir = {"tests/cases/", case_name};
+    load_case();
+    load_expectations();
+    active_band = partition_band;
+    collect_writes(cfg_init, init_count, 0);
+    if (mid_count > 0)
+      collect_writes(cfg_mid, mid_count, 1);
+    if (plan_commits > 0)
+      collect_plan();
+    sets_made = plan_commits;
+    check_arithmetic();
+    $display("test %s on case %s, band %0d: %0d samples from each of %0d start markers",
+             test_name, case_name, partition_band, long_count, PARTITION_STARTS);
+  endtask
+
+  task automatic run_test();
+    case (test_name)
+      "workload", "phase_step", "fullscale": run_compare(long_count);
+      "settings": run_settings();
+      "lo_step": run_lo_step();
+      "hunt": run_hunt();
+      "lane_reset": run_lane_reset();
+      "core_reset": run_core_reset();
+      "status": run_status();
+      "entries": run_entries();
+      "bands": run_bands();
+      "overfill": run_overfill();
+      "hold": run_hold();
+      "hold_commit": run_hold_commit();
+      "hold_parity": run_hold_parity();
+      "hold_reset": run_hold_reset();
+      default: bench_fail({"unknown test ", test_name});
+    endcase
+  endtask
+
+  // A second test in the same run starts from both resets, as at time 0,
+  // with the bench's own state as it was then
+  task automatic restart(string next_test);
+    checking = 1'b0;
+    monitors_on = 1'b0;
+    lane_running = 1'b0;
+    cfg_valid = 1'b0;
+    cfg_write = 1'b0;
+    cfg_bad_parity = 1'b0;
+    cfg_commit = 1'b0;
+    algn_go = 1'b0;
+    algn_hunt = 1'b0;
+    scan_mode = 1'b0;
+    scan_en = 1'b0;
+    rx_rst_n = 1'b0;
+    core_rst_n = 1'b0;
+    wait_cycles(8);
+    rx_stopped = 1'b0;
+    scan_follows_core = 1'b0;
+    lo_step = 1'b0;
+    synthetic_lane = 1'b0;
+    window_lane = 1'b0;
+    model_expectations = 1'b0;
+    lo_withheld = 1'b0;
+    commit_follows_tone = 1'b1;
+    hold_checking = 1'b0;
+    hold_from_case = 1'b0;
+    hold_edges_pinned = 0;
+    hold_edges_open = 0;
+    lo_due = -1;
+    last_lo_window = -1;
+    commit_seen_cycle = -1;
+    read_due = -1;
+    answer_due.delete();
+    answer_value.delete();
+    lo_to_output = -1;
+    tone_latency = -1;
+    lane_next = 0;
+    lane_index = -1;
+    for (int marker = 0; marker < MAX_MARKERS; marker++) begin
+      marker_sent[marker] = 1'b0;
+      marker_sent_cycle[marker] = 0;
+    end
+    random_state = 32'h2545f491;
+    start_marker = 0;
+    mid_window = -1;
+    commit_window = -1;
+    test_name = next_test;
+    case_name = case_of(next_test);
+    prepare_case();
+  endtask
+
   initial begin : host
     real period_ns;
     int phase;
     string next_case;
+    string next_test;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    case (test_name)
-      "settings": case_name = "settings";
-      "phase_step", "bands": case_name = "phase_step";
-      "fullscale": case_name = "fullscale";
-      default: case_name = "workload";
-    endcase
+    case_name = case_of(test_name);
     void'($value$plusargs("case=%s", case_name));
-    case_dir = {"tests/cases/", case_name};
     period_ns = 0.888888;
     void'($value$plusargs("period_ns=%f", period_ns));
     phase = 0;
@@ -1724,30 +2454,16 @@
       sine[address] = round_away(2047.0 * $sin(2.0 * 3.14159265358979323846 * address / 1024.0));
     end
 
-    load_case();
-    load_expectations();
-    active_band = partition_band;
-    collect_writes(cfg_init, init_count, 0);
-    if (mid_count > 0)
-      collect_writes(cfg_mid, mid_count, 1);
-    check_arithmetic();
-    $display("test %s on case %s, band %0d: %0d samples from each of %0d start markers",
-             test_name, case_name, partition_band, long_count, PARTITION_STARTS);
+    prepare_case();
     setup_done = 1'b1;
+    run_test();
 
-    case (test_name)
-      "workload", "phase_step", "fullscale": run_compare(long_count);
-      "settings": run_settings();
-      "lo_step": run_lo_step();
-      "hunt": run_hunt();
-      "lane_reset": run_lane_reset();
-      "core_reset": run_core_reset();
-      "status": run_status();
-      "entries": run_entries();
-      "bands": run_bands();
-      "overfill": run_overfill();
-      default: bench_fail({"unknown test ", test_name});
-    endcase
+    // Sign-off takes at most twelve runs, so some runs take two tests
+    if ($value$plusargs("next=%s", next_test)) begin
+      $display("test %s done, %0d errors so far", test_name, error_count);
+      restart(next_test);
+      run_test();
+    end
     if ($value$plusargs("then=%s", next_case))
       run_starts(next_case);
     bench_finish();
