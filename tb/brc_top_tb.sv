// Self-checking testbench of brc_top against the reference model's cases
module brc_top_tb;

  `include "brc_tb_case.svh"

  localparam int MAX_STARTS = 64;
  localparam int MAX_EXPECTED = 32768;
  localparam int MAX_WINDOWS = 256;
  localparam int WINDOW = 16;
  localparam int DELAY_DEPTH = 16;
  // Old-stream words after a lane reset pin: at most 8 written until the top
  // leaves the aligned state (Interface, Loss of alignment), and with
  // comp_ready high up to 5 more in the FIFO's pointer synchronizer and read
  // pipeline
  localparam int MAX_TAIL = 13;
  localparam int MAX_GAP = 400;
  localparam int CFG_TIMEOUT = 2000;

  localparam int STATUS_FIFO_OVERFLOW = 1;
  localparam int STATUS_PARITY = 2;
  localparam int STATUS_WRITE_REFUSED = 3;
  localparam int STATUS_BAD_PACKET = 4;
  localparam int STATUS_ALIGNED = 8;
  localparam int STATUS_PENDING = 9;
  localparam int STATUS_BAND_ERROR = 10;

  localparam int READY_HIGH = 0;
  localparam int READY_SINGLE = 1;
  localparam int READY_BURST = 2;
  localparam int READY_MIXED = 3;
  localparam int READY_LOW = 4;
  localparam int READY_FOLLOW = 5;

  // Clocks and resets
  real core_half_ns = 0.444;
  real rx_half_ns = 0.888;
  real acq_half_ns = 0.4;
  int rx_phase_ps [BANDS];
  int drift_ps = 0;
  bit setup_done = 1'b0;
  longint core_cycle = 0;
  longint acq_cycle = 0;
  event core_sample;
  event acq_sample;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic acq_clk = 1'b0;
  logic acq_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_clk [BANDS] = '{default: 1'b0};
  logic rx_rst_n [BANDS] = '{default: 1'b0};
  logic [47:0] lane_data [BANDS] = '{default: 48'h0};
  logic lane_valid [BANDS] = '{default: 1'b0};

  logic [255:0] comp_data;
  logic comp_valid;
  logic comp_ready = 1'b1;
  logic [31:0] cfg_in_data = 32'h0;
  logic cfg_in_valid = 1'b0;
  logic cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic cfg_out_valid;
  logic cfg_out_ready = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;

  brc_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .band0_rx_clk     (rx_clk[0]),
    .band0_rx_rst_n   (rx_rst_n[0]),
    .band0_lane_data  (lane_data[0]),
    .band0_lane_valid (lane_valid[0]),
    .band1_rx_clk     (rx_clk[1]),
    .band1_rx_rst_n   (rx_rst_n[1]),
    .band1_lane_data  (lane_data[1]),
    .band1_lane_valid (lane_valid[1]),
    .band2_rx_clk     (rx_clk[2]),
    .band2_rx_rst_n   (rx_rst_n[2]),
    .band2_lane_data  (lane_data[2]),
    .band2_lane_valid (lane_valid[2]),
    .band3_rx_clk     (rx_clk[3]),
    .band3_rx_rst_n   (rx_rst_n[3]),
    .band3_lane_data  (lane_data[3]),
    .band3_lane_valid (lane_valid[3]),
    .band4_rx_clk     (rx_clk[4]),
    .band4_rx_rst_n   (rx_rst_n[4]),
    .band4_lane_data  (lane_data[4]),
    .band4_lane_valid (lane_valid[4]),
    .band5_rx_clk     (rx_clk[5]),
    .band5_rx_rst_n   (rx_rst_n[5]),
    .band5_lane_data  (lane_data[5]),
    .band5_lane_valid (lane_valid[5]),
    .band6_rx_clk     (rx_clk[6]),
    .band6_rx_rst_n   (rx_rst_n[6]),
    .band6_lane_data  (lane_data[6]),
    .band6_lane_valid (lane_valid[6]),
    .band7_rx_clk     (rx_clk[7]),
    .band7_rx_rst_n   (rx_rst_n[7]),
    .band7_lane_data  (lane_data[7]),
    .band7_lane_valid (lane_valid[7]),
    .acq_clk          (acq_clk),
    .acq_rst_n        (acq_rst_n),
    .comp_data        (comp_data),
    .comp_valid       (comp_valid),
    .comp_ready       (comp_ready),
    .cfg_in_data      (cfg_in_data),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_out_data     (cfg_out_data),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (cfg_out_ready),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Clock generators
  // Each domain samples the pins just before its rising edge and drives its
  // inputs at the falling edge, so no bench process races the design.
  // In the scan_clocks test the rx and acq clocks stop and scan_clk follows
  // the core clock, so that every clock mux can be seen to take it.
  bit rx_stopped = 1'b0;
  bit acq_stopped = 1'b0;
  bit scan_follows_core = 1'b0;

  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(core_half_ns - SAMPLE_LEAD_NS);
      core_cycle++;
      ->core_sample;
      #(SAMPLE_LEAD_NS);
      core_clk = 1'b1;
      if (scan_follows_core)
        scan_clk = 1'b1;
      #(core_half_ns);
      core_clk = 1'b0;
      if (scan_follows_core)
        scan_clk = 1'b0;
    end
  end

  initial begin : acq_clock
    wait (setup_done);
    #0.137;
    forever begin
      #(acq_half_ns - SAMPLE_LEAD_NS);
      acq_cycle++;
      ->acq_sample;
      #(SAMPLE_LEAD_NS);
      acq_clk = !acq_stopped;
      #(acq_half_ns);
      acq_clk = 1'b0;
    end
  end

  initial begin : scan_clock
    forever begin
      #5.0;
      if (!scan_follows_core)
        scan_clk = ~scan_clk;
    end
  end

  // Lane sources
  // A source gives consecutive word indices while lanes_running is 1. Band b
  // sends them skew[b] rx cycles later, so pausing and resuming the sources
  // keeps every lane's skew.
  bit lanes_running = 1'b0;
  int skew [BANDS];
  int source_next [BANDS];
  bit delay_valid [BANDS][DELAY_DEPTH];
  int delay_index [BANDS][DELAY_DEPTH];
  int delay_position [BANDS];
  int lane_index [BANDS];
  longint lane_words_sent [BANDS];
  longint marker_sent_cycle [BANDS][MAX_STARTS];

  task automatic lane_step(int band);
    int position;
    int tap;
    position = delay_position[band];
    delay_valid[band][position] = lanes_running;
    delay_index[band][position] = source_next[band];
    if (lanes_running)
      source_next[band]++;
    tap = (position - skew[band] + DELAY_DEPTH) % DELAY_DEPTH;
    delay_position[band] = (position + 1) % DELAY_DEPTH;
    if (delay_valid[band][tap]) begin
      lane_index[band] = delay_index[band][tap];
      lane_valid[band] = 1'b1;
      lane_data[band] = lane_word(band, lane_index[band]);
      lane_words_sent[band]++;
      if (is_marker_index(lane_index[band]) && marker_number(lane_index[band]) < MAX_STARTS)
        marker_sent_cycle[band][marker_number(lane_index[band])] = core_cycle;
    end else begin
      lane_valid[band] = 1'b0;
      lane_data[band] = 48'h0;
    end
  endtask

  for (genvar band = 0; band < BANDS; band++) begin : rx_lane
    initial begin
      wait (setup_done);
      #(rx_phase_ps[band] / 1000.0);
      forever begin
        #(rx_half_ns + drift_ps / 1000.0);
        rx_clk[band] = !rx_stopped;
        #(rx_half_ns + drift_ps / 1000.0);
        rx_clk[band] = 1'b0;
        if (!rx_stopped)
          lane_step(band);
      end
    end
  end

  function automatic int lane_offset(int band);
    int offset;
    offset = (lane_index[band] - first_marker) % marker_period;
    return offset < 0 ? offset + marker_period : offset;
  endfunction

  // Expected composite words
  logic [255:0] expected_mem [MAX_EXPECTED];
  int expected_base [MAX_STARTS];
  int expected_length [MAX_STARTS];

  task automatic load_expectations();
    string path;
    int base;
    if (start_markers < 1 || start_markers > MAX_STARTS)
      bench_fail($sformatf("%s: %0d start markers", case_name, start_markers));
    base = 0;
    for (int marker = 0; marker < start_markers; marker++) begin
      expected_base[marker] = base;
      expected_length[marker] = marker == 0 ? first_count : (marker < 4 ? long_count : short_count);
      if (base + expected_length[marker] > MAX_EXPECTED)
        bench_fail($sformatf("%s: expectations exceed %0d words", case_name, MAX_EXPECTED));
      path = $sformatf("%s/comp%0d.hex", case_dir, marker);
      expect_values(path, expected_length[marker]);
      $readmemh(path, expected_mem, base, base + expected_length[marker] - 1);
      base += expected_length[marker];
    end
    for (int marker = start_markers; marker < MAX_STARTS; marker++) begin
      expected_base[marker] = 0;
      expected_length[marker] = 0;
    end
  endtask

  // Expected registers
  logic [31:0] band_shadow [BANDS][5];
  logic [31:0] top_weight [BANDS];

  task automatic model_packets(input logic [31:0] words [MAX_CFG_WORDS], input int count);
    int position;
    position = 0;
    while (position < count) begin
      logic [31:0] header;
      int op;
      int target;
      int address;
      int length;
      header = words[position];
      op = header[31:28];
      target = header[27:24];
      address = header[23:16];
      length = header[7:0];
      position++;
      if (op == OP_WRITE) begin
        for (int index = 0; index < length; index++) begin
          int register_address;
          register_address = address + index;
          if (target < BANDS && register_address < 5)
            band_shadow[target][register_address] = words[position + index] & band_register_mask(register_address);
          if (target == TARGET_ALL && register_address < 5)
            for (int band = 0; band < BANDS; band++)
              band_shadow[band][register_address] = words[position + index] & band_register_mask(register_address);
          if (target == TARGET_TOP && register_address < BANDS)
            top_weight[register_address] = words[position + index] & 32'hffff;
        end
        position += length;
      end
    end
  endtask

  // Composite output monitor
  // A stream is the run of words from one alignment. Its start marker is
  // found by matching the first word against every expectation, and the
  // candidates are narrowed with each later word.
  bit monitors_on = 1'b0;
  bit stream_on = 1'b0;
  logic [MAX_STARTS-1:0] stream_candidates = '0;
  int stream_marker = -1;
  int stream_position = 0;
  int stream_checked = 0;
  int streams_started = 0;
  longint stream_started_cycle = 0;
  bit restart_expected = 1'b0;
  bit zero_slot = 1'b0;
  bit gap_allowed = 1'b0;
  int gap_words = -1;
  longint lane_reset_mark = -1;
  int tail_most = 0;
  longint delivered_total = 0;
  bit hold_check = 1'b0;
  bit composites_unchecked = 1'b0;
  logic [255:0] held_data = '0;
  int acq_reset_samples = 0;

  function automatic int lowest_candidate(logic [MAX_STARTS-1:0] candidates);
    for (int marker = 0; marker < MAX_STARTS; marker++)
      if (candidates[marker])
        return marker;
    return -1;
  endfunction

  // Words of the old stream that arrive after a lane reset pin fell: those
  // written in the cycles until the top leaves the aligned state, and those
  // still in the FIFO. Each of them is compared like any other.
  task automatic note_tail(int words);
    $display("lane reset: %0d words of the old stream followed the reset pin, all compared", words);
    if (words > tail_most)
      tail_most = words;
    if (words > MAX_TAIL)
      report_error($sformatf("%0d words of the old stream followed a lane reset, at most %0d expected", words, MAX_TAIL));
  endtask

  task automatic begin_stream(logic [MAX_STARTS-1:0] starts);
    stream_on = 1'b1;
    stream_candidates = starts;
    stream_marker = lowest_candidate(starts);
    stream_position = 1;
    stream_checked = 1;
    restart_expected = 1'b0;
    gap_allowed = 1'b0;
    if (lane_reset_mark >= 0)
      note_tail(int'(delivered_total - 1 - lane_reset_mark));
    lane_reset_mark = -1;
    streams_started++;
    stream_started_cycle = core_cycle;
  endtask

  task automatic compare_word(logic [255:0] word);
    logic [MAX_STARTS-1:0] kept;
    bit checked;
    bit matched;
    int reference;
    kept = '0;
    checked = 1'b0;
    matched = 1'b0;
    reference = -1;
    for (int marker = 0; marker < start_markers; marker++) begin
      if (stream_candidates[marker]) begin
        if (stream_position < expected_length[marker]) begin
          checked = 1'b1;
          if (reference < 0)
            reference = marker;
          if (word == expected_mem[expected_base[marker] + stream_position]) begin
            kept[marker] = 1'b1;
            matched = 1'b1;
          end
        end else begin
          kept[marker] = 1'b1;
        end
      end
    end
    if (checked && !matched) begin
      report_error($sformatf("composite word %0d of the stream from marker %0d\n  expected %064h\n  seen     %064h",
                             stream_position, reference,
                             expected_mem[expected_base[reference] + stream_position], word));
    end else begin
      stream_candidates = kept;
      stream_marker = lowest_candidate(kept);
      if (checked)
        stream_checked++;
    end
    stream_position++;
  endtask

  // After an acquisition reset or an overflow the stream may skip words
  // once, never go back.
  task automatic resume_after_gap(logic [255:0] word);
    for (int marker = 0; marker < start_markers; marker++)
      if (stream_candidates[marker] && stream_position < expected_length[marker] &&
          word == expected_mem[expected_base[marker] + stream_position])
        return;
    for (int position = stream_position + 1; position < stream_position + MAX_GAP; position++) begin
      for (int marker = 0; marker < start_markers; marker++) begin
        if (stream_candidates[marker] && position < expected_length[marker] &&
            word == expected_mem[expected_base[marker] + position]) begin
          gap_words = position - stream_position;
          stream_position = position;
          gap_allowed = 1'b0;
          return;
        end
      end
    end
    report_error($sformatf("composite word after stream word %0d matches none of the next %0d words",
                           stream_position, MAX_GAP));
    gap_allowed = 1'b0;
  endtask

  // Throughput window
  bit window_armed = 1'b0;
  bit window_done = 1'b0;
  int window_start_word = 256;
  int window_words = 8192;
  longint window_cycles [2];
  longint window_delivered [2];
  longint window_lane [2];
  longint occupancy_low = 0;
  longint occupancy_high = 0;
  int start_fill [BANDS];

  localparam int START_FILL_LOW = 11;
  localparam int START_FILL_HIGH = 19;
  localparam int FIFO_PEAK = 40;

  function automatic longint occupancy_estimate();
    return 2 * lane_words_sent[0] - delivered_total;
  endfunction

  task automatic track_window();
    longint occupancy;
    if (!window_armed || window_done)
      return;
    occupancy = occupancy_estimate();
    if (stream_position == window_start_word) begin
      window_cycles[0] = core_cycle;
      window_delivered[0] = delivered_total;
      window_lane[0] = lane_words_sent[0];
      occupancy_low = occupancy;
      occupancy_high = occupancy;
    end
    if (stream_position > window_start_word) begin
      if (occupancy < occupancy_low)
        occupancy_low = occupancy;
      if (occupancy > occupancy_high)
        occupancy_high = occupancy;
    end
    if (stream_position == window_start_word + window_words) begin
      window_cycles[1] = core_cycle;
      window_delivered[1] = delivered_total;
      window_lane[1] = lane_words_sent[0];
      window_done = 1'b1;
    end
  endtask

  task automatic deliver(logic [255:0] word);
    logic [MAX_STARTS-1:0] starts;
    delivered_total++;
    if (restart_expected) begin
      starts = '0;
      for (int marker = 0; marker < start_markers; marker++)
        if (expected_length[marker] > 0 && word == expected_mem[expected_base[marker]])
          starts[marker] = 1'b1;
      if (zero_slot)
        starts = (word == '0) ? 1 : '0;
      if (starts != '0) begin
        begin_stream(starts);
        return;
      end
    end
    if (!stream_on) begin
      report_error($sformatf("composite word %064h delivered before any alignment", word));
      return;
    end
    if (gap_allowed)
      resume_after_gap(word);
    if (zero_slot && stream_position <= synth_taps) begin
      if (stream_position < 2 && word != '0)
        report_error($sformatf("composite word %0d after a held marker with a zero slot is %064h", stream_position, word));
      stream_position++;
      return;
    end
    compare_word(word);
    track_window();
  endtask

  initial begin : acq_monitor
    forever begin
      @(acq_sample);
      if (!acq_rst_n) begin
        acq_reset_samples++;
        if (acq_reset_samples >= 2 && comp_valid !== 1'b0)
          report_error("comp_valid is not 0 during the acquisition reset");
        hold_check = 1'b0;
      end else begin
        acq_reset_samples = 0;
        if (monitors_on) begin
          if (hold_check && (comp_valid !== 1'b1 || comp_data !== held_data))
            report_error("comp_data or comp_valid changed while comp_ready was 0");
          hold_check = comp_valid && !comp_ready;
          held_data = comp_data;
          if (comp_valid && comp_ready && !composites_unchecked)
            deliver(comp_data);
        end
      end
    end
  end

  // Ready patterns
  int ready_mode = READY_HIGH;
  int ready_phase = 0;
  int burst_period = 400;
  int burst_length = 32;

  initial begin : ready_driver
    wait (setup_done);
    forever begin
      @(negedge acq_clk);
      case (ready_mode)
        READY_SINGLE: comp_ready = !(comp_ready && (next_random() % 25 < 2));
        READY_BURST: begin
          comp_ready = ready_phase >= burst_length;
          ready_phase = (ready_phase + 1) % burst_period;
        end
        READY_MIXED: begin
          if (ready_phase == 0)
            burst_length = 16 + next_random() % 17;
          comp_ready = ready_phase >= burst_length;
          ready_phase = (ready_phase + 1) % burst_period;
        end
        READY_LOW: comp_ready = 1'b0;
        READY_FOLLOW: comp_ready = comp_valid;
        default: comp_ready = 1'b1;
      endcase
    end
  end

  // Configuration response monitor
  logic [31:0] answers [$];
  longint answer_cycles [$];
  longint accept_cycles [$];
  bit cfg_out_hold = 1'b0;
  logic [31:0] cfg_out_held = 32'h0;
  int core_reset_samples = 0;
  bit cfg_out_throttle = 1'b0;
  bit record_accepts = 1'b0;

  initial begin : core_monitor
    forever begin
      @(core_sample);
      if (!core_rst_n) begin
        core_reset_samples++;
        if (core_reset_samples >= 2 && cfg_in_ready !== 1'b0)
          report_error("cfg_in_ready is not 0 during the core reset");
        if (core_reset_samples >= 2 && cfg_out_valid !== 1'b0)
          report_error("cfg_out_valid is not 0 during the core reset");
        cfg_out_hold = 1'b0;
      end else begin
        core_reset_samples = 0;
        if (monitors_on) begin
          if (cfg_out_hold && (cfg_out_valid !== 1'b1 || cfg_out_data !== cfg_out_held))
            report_error("cfg_out_data or cfg_out_valid changed while cfg_out_ready was 0");
          cfg_out_hold = cfg_out_valid && !cfg_out_ready;
          cfg_out_held = cfg_out_data;
          if (cfg_out_valid && cfg_out_ready) begin
            answers.push_back(cfg_out_data);
            answer_cycles.push_back(core_cycle);
          end
          if (record_accepts && cfg_in_valid && cfg_in_ready)
            accept_cycles.push_back(core_cycle);
        end
      end
    end
  end

  initial begin : cfg_out_driver
    wait (setup_done);
    forever begin
      @(negedge core_clk);
      cfg_out_ready = cfg_out_throttle ? (next_random() % 5 < 2) : 1'b1;
    end
  end

  // Configuration port
  // The host runs at falling core edges. cfg_put returns at the falling edge
  // after its word moved, with valid still up, so packets go back to back.
  task automatic cfg_put(logic [31:0] word);
    int waited;
    cfg_in_data = word;
    cfg_in_valid = 1'b1;
    waited = 0;
    forever begin
      @(core_sample);
      if (cfg_in_ready === 1'b1)
        break;
      waited++;
      if (waited > CFG_TIMEOUT)
        bench_fail($sformatf("cfg_in did not take %08h within %0d cycles", word, CFG_TIMEOUT));
    end
    @(negedge core_clk);
  endtask

  task automatic cfg_idle();
    cfg_in_valid = 1'b0;
  endtask

  task automatic cfg_send(input logic [31:0] words [MAX_CFG_WORDS], input int first, input int count);
    for (int position = first; position < first + count; position++)
      cfg_put(words[position]);
    cfg_idle();
  endtask

  task automatic cfg_write(int target, int address, logic [31:0] value, bit bad_parity);
    cfg_put(packet_header(OP_WRITE, target, address, 1, bad_parity));
    cfg_put(value);
    cfg_idle();
  endtask

  task automatic cfg_commit();
    cfg_put(packet_header(OP_COMMIT, 0, 0, 0, 1'b0));
    cfg_idle();
  endtask

  task automatic cfg_realign();
    cfg_put(packet_header(OP_REALIGN, 0, 0, 0, 1'b0));
    cfg_idle();
  endtask

  task automatic take_answer(output logic [31:0] word);
    int waited;
    waited = 0;
    while (answers.size() == 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > CFG_TIMEOUT)
        bench_fail("no answer on cfg_out");
    end
    word = answers.pop_front();
    void'(answer_cycles.pop_front());
  endtask

  task automatic cfg_read(input int target, input int address, input int count, output logic [31:0] values [16]);
    logic [31:0] header;
    logic [31:0] echo;
    header = packet_header(OP_READ, target, address, count, 1'b0);
    cfg_put(header);
    cfg_idle();
    take_answer(echo);
    if (echo !== header)
      report_error($sformatf("read answer starts with %08h, expected the header %08h", echo, header));
    for (int index = 0; index < count; index++)
      take_answer(values[index]);
  endtask

  task automatic read_register(input int target, input int address, output logic [31:0] value);
    logic [31:0] values [16];
    cfg_read(target, address, 1, values);
    value = values[0];
  endtask

  task automatic expect_register(int target, int address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(target, address, value);
    if (value !== expected)
      report_error($sformatf("%s: target %0d register %02h reads %08h, expected %08h",
                             what, target, address, value, expected));
  endtask

  task automatic wait_commit_landed(int most_cycles);
    logic [31:0] status;
    longint started;
    started = core_cycle;
    forever begin
      read_register(TARGET_TOP, 8'h10, status);
      if (!status[STATUS_PENDING])
        break;
      if (core_cycle - started > most_cycles)
        bench_fail($sformatf("the commit is still pending after %0d cycles", most_cycles));
      repeat (8) @(negedge core_clk);
    end
  endtask

  // Waits
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_stream(int previous, int most_cycles, string what);
    longint started;
    started = core_cycle;
    while (streams_started == previous) begin
      @(negedge core_clk);
      if (core_cycle - started > most_cycles)
        bench_fail($sformatf("%s: no aligned output within %0d cycles", what, most_cycles));
    end
  endtask

  task automatic wait_checked(int words, int most_cycles, string what);
    longint started;
    started = core_cycle;
    while (stream_checked < words) begin
      @(negedge core_clk);
      if (core_cycle - started > most_cycles)
        bench_fail($sformatf("%s: %0d of %0d words checked after %0d cycles", what, stream_checked, words, most_cycles));
    end
  endtask

  task automatic wait_position(int words, int most_cycles, string what);
    longint started;
    started = core_cycle;
    while (stream_position < words) begin
      @(negedge core_clk);
      if (core_cycle - started > most_cycles)
        bench_fail($sformatf("%s: stream at word %0d of %0d after %0d cycles", what, stream_position, words, most_cycles));
    end
  endtask

  task automatic wait_lane_offset(int band, int offset, int most_cycles);
    longint started;
    started = core_cycle;
    while (lane_offset(band) != offset) begin
      @(negedge core_clk);
      if (core_cycle - started > most_cycles)
        bench_fail($sformatf("lane %0d never reached offset %0d", band, offset));
    end
  endtask

  // Status
  task automatic check_status(logic [4:0] sticky, string what);
    logic [31:0] status;
    read_register(TARGET_TOP, 8'h10, status);
    if (status[4:0] !== sticky)
      report_error($sformatf("%s: top STATUS sticky bits %05b, expected %05b", what, status[4:0], sticky));
    if (status[STATUS_ALIGNED] !== 1'b1 || status[STATUS_PENDING] !== 1'b0 || status[STATUS_BAND_ERROR] !== 1'b0 ||
        status[23:16] !== 8'hff)
      report_error($sformatf("%s: top STATUS %08h, expected aligned, no commit pending, no band error, all bands ready",
                             what, status));
    for (int band = 0; band < BANDS; band++) begin
      read_register(band, 8'h10, status);
      if (status[1:0] !== 2'b00 || status[10:8] !== 3'b011)
        report_error($sformatf("%s: band %0d STATUS %08h, expected no error, ready and running", what, band, status));
    end
  endtask

  task automatic check_active_settings(string what);
    for (int band = 0; band < BANDS; band++)
      for (int address = 0; address < 5; address++)
        expect_register(band, 8'h08 + address, band_shadow[band][address], what);
    for (int band = 0; band < BANDS; band++)
      expect_register(TARGET_TOP, 8'h08 + band, top_weight[band], what);
  endtask

  // Assertion start
  // The design's assertions look back with $past, and a random start state
  // has no history, so they are switched on only once the reset, which every
  // run holds from time 0, has reached every register.
  initial begin : assertion_control
    $assertoff;
    repeat (16) @(posedge core_clk);
    $asserton;
  end

  // Bring-up
  // The lanes stay paused until cfg_init has been sent, so that its commit
  // is pending when algn_go comes and lands at the held marker.
  task automatic bring_up(int held_band);
    wait_cycles(24);
    for (int band = 0; band < BANDS; band++)
      if (band != held_band)
        rx_rst_n[band] = 1'b1;
    acq_rst_n = 1'b1;
    wait_cycles(4);
    restart_expected = 1'b1;
    monitors_on = 1'b1;
    core_rst_n = 1'b1;
    if (held_band >= 0) begin
      lanes_running = 1'b1;
      return;
    end
    cfg_send(cfg_init, 0, init_count);
    lanes_running = 1'b1;
    wait_stream(0, 4000, "bring-up");
    $display("aligned on marker %0d", stream_marker);
    if (stream_marker != 0)
      report_error($sformatf("the lanes started at word 0, but the bands aligned on marker %0d", stream_marker));
  endtask

  // Sustained workload
  task automatic run_workload();
    logic [31:0] value;
    real delivered_rate;
    real samples_per_cycle;
    longint cycles;
    longint corrected;
    ready_mode = READY_MIXED;
    burst_period = 400;
    window_armed = 1'b1;
    void'($value$plusargs("window=%d", window_words));
    bring_up(-1);

    // Start fill, as the read side sees it: 11 to 19 words for lane skews up
    // to 8 rx cycles (Interface, Further rules). Reads and writes then run at
    // the same rate, so the fill holds 64 cycles later.
    wait_cycles(64);
    for (int band = 0; band < BANDS; band++) begin
      read_register(band, 8'h11, value);
      start_fill[band] = value;
      $display("band %0d OCCUPANCY %0d after the start", band, value);
      if (value < START_FILL_LOW || value > START_FILL_HIGH)
        report_error($sformatf("band %0d OCCUPANCY %0d after the start, expected %0d to %0d",
                               band, value, START_FILL_LOW, START_FILL_HIGH));
    end

    wait_checked(window_start_word + 16, 4000, "workload start");
    check_phase_registers();

    // Slow phase drift, 3 rx cycles each way and back
    drift_ps = 8;
    repeat (333) @(negedge rx_clk[0]);
    drift_ps = -8;
    repeat (666) @(negedge rx_clk[0]);
    drift_ps = 8;
    repeat (333) @(negedge rx_clk[0]);
    drift_ps = 0;

    // The drift went 3 rx cycles each way and back, so every fill returns
    // to its start value within the word that the synchronizer may lag.
    for (int band = 0; band < BANDS; band++) begin
      read_register(band, 8'h11, value);
      $display("band %0d OCCUPANCY %0d after the drift", band, value);
      if (int'(value) < start_fill[band] - 1 || int'(value) > start_fill[band] + 1)
        report_error($sformatf("band %0d OCCUPANCY %0d after the drift, %0d at the start", band, value, start_fill[band]));
    end

    while (!window_done) begin
      @(negedge core_clk);
      if (core_cycle > 4 * window_words + 20000)
        bench_fail("throughput window never closed");
    end
    $display("compared %0d of the %0d composite words up to the end of the window", stream_checked, stream_position);
    if (stream_checked < window_start_word + window_words)
      report_error($sformatf("only %0d of the %0d composite words up to the end of the window were compared",
                             stream_checked, window_start_word + window_words));
    cycles = window_cycles[1] - window_cycles[0];
    corrected = 2 * (window_lane[1] - window_lane[0]);
    delivered_rate = 8.0 * (window_delivered[1] - window_delivered[0]) / cycles;
    samples_per_cycle = 8.0 * corrected / cycles;
    $display("window of %0d core cycles: %0d words delivered, FIFO occupancy estimate from %0d to %0d",
             cycles, window_delivered[1] - window_delivered[0], occupancy_low, occupancy_high);
    $display("FIGURE samples_per_cycle %.3f", samples_per_cycle);
    // Each band takes one sample a core cycle, as two a cycle of the rx
    // clock locked to half the core clock (Specification, Data flow). The
    // window's ends fall anywhere within a lane word, so 2 samples either way.
    if (corrected < cycles - 2 || corrected > cycles + 2)
      report_error($sformatf("%0d samples a band in %0d cycles, %.3f samples per cycle", corrected, cycles, samples_per_cycle));

    // The window's words are written in exactly as many core cycles, so
    // their delivery can differ only by the change in FIFO fill, whose peak
    // is under 40 words (Specification, Output FIFO depth).
    if (cycles < window_words - FIFO_PEAK || cycles > window_words + FIFO_PEAK)
      report_error($sformatf("%0d words delivered in %0d cycles, more than the FIFO can absorb (delivered %.3f samples per cycle)",
                             window_words, cycles, delivered_rate));

    // Words in flight move with the FIFO fill and with the 3 rx cycles of
    // drift, which are 6 samples, and the lane count steps by 2 samples.
    if (occupancy_high - occupancy_low > FIFO_PEAK + 6 + 2)
      report_error($sformatf("occupancy estimate spread %0d words", occupancy_high - occupancy_low));
    ready_mode = READY_HIGH;
    check_status(5'b0, "workload end");
  endtask

  // LO_PHASE and the partition band's TONE_PHASE must each hold a value of
  // a window already fused, which the partition files give.
  task automatic check_phase_registers();
    logic [23:0] lo_file [MAX_WINDOWS];
    logic [23:0] tone_file [MAX_WINDOWS];
    logic [31:0] lo_value;
    logic [31:0] tone_value;
    string path;
    bit lo_found;
    bit tone_found;
    if (stream_marker < 0 || stream_marker >= 4 || window_count > MAX_WINDOWS)
      bench_fail("no partition expectation for the phase registers");
    path = $sformatf("%s/lo_%0d.hex", case_dir, stream_marker);
    expect_values(path, window_count);
    $readmemh(path, lo_file, 0, window_count - 1);
    path = $sformatf("%s/tone_%0d.hex", case_dir, stream_marker);
    expect_values(path, window_count);
    $readmemh(path, tone_file, 0, window_count - 1);
    read_register(TARGET_TOP, 8'h12, lo_value);
    read_register(partition_band, 8'h12, tone_value);
    lo_found = 1'b0;
    tone_found = 1'b0;
    for (int window = 0; window < window_count; window++) begin
      if (lo_value == {8'h0, lo_file[window]})
        lo_found = 1'b1;
      if (tone_value == {8'h0, tone_file[window]})
        tone_found = 1'b1;
    end
    if (!lo_found)
      report_error($sformatf("LO_PHASE %08h is no fused phase of this case", lo_value));
    if (!tone_found)
      report_error($sformatf("band %0d TONE_PHASE %08h is no tone phase of this case", partition_band, tone_value));
  endtask

  // Restart sweep
  int restart_latency_most = 0;
  int marker_latency_most = 0;
  int restarts_done = 0;

  task automatic note_restart(int restart, longint issued, int offset);
    int latest;
    int marker_latency;
    latest = 0;
    for (int band = 1; band < BANDS; band++)
      if (skew[band] > skew[latest])
        latest = band;
    marker_latency = stream_marker < MAX_STARTS ? int'(stream_started_cycle - marker_sent_cycle[latest][stream_marker]) : 0;
    if (int'(stream_started_cycle - issued) > restart_latency_most)
      restart_latency_most = int'(stream_started_cycle - issued);
    if (marker_latency > marker_latency_most)
      marker_latency_most = marker_latency;
    $display("restart %0d at lane offset %0d: aligned on marker %0d, output %0d cycles after the restart, %0d after the marker left lane %0d",
             restart, offset, stream_marker, stream_started_cycle - issued, marker_latency, latest);
    restarts_done++;
  endtask

  task automatic run_align();
    int offset;
    int shift;
    int least;
    int next_marker;
    longint issued;
    shift = 0;
    least = 6;
    void'($value$plusargs("shift=%d", shift));
    void'($value$plusargs("restarts=%d", least));
    drift_ps = 1;
    bring_up(-1);
    for (int restart = 0; restart < 64; restart++) begin
      wait_checked(32, 4000, "restart sweep");
      // Eighths of the period in bit-reversed order, so that the restarts
      // that fit the case spread over the whole period
      offset = (shift + ((restart & 1) * 4 + (restart & 2) + (restart & 4) / 4) * marker_period / 8 +
                (restart / 8) * marker_period / 16) % marker_period;
      wait_lane_offset(0, offset, 4 * marker_period);
      next_marker = (lane_index[0] - first_marker) / marker_period + 1;
      if (next_marker + 1 >= start_markers)
        break;
      restart_expected = 1'b1;
      issued = core_cycle;
      cfg_realign();
      wait_stream(streams_started, 8 * marker_period + 400, $sformatf("restart %0d", restart));
      note_restart(restart, issued, offset);
    end
    wait_checked(64, 4000, "last restart");
    $display("FIGURE align_restarts %0d", restarts_done);
    $display("FIGURE restart_to_output_cycles %0d", restart_latency_most);
    $display("FIGURE marker_to_output_cycles %0d", marker_latency_most);
    if (restarts_done < least)
      report_error($sformatf("only %0d restarts fitted the case's %0d start markers, %0d needed",
                             restarts_done, start_markers, least));
    drift_ps = 0;
    check_status(5'b0, "restart sweep end");
  endtask

  // A lane reset ends the stream. The band's buffer is lost, but the words
  // written before the top leaves the aligned state are whole words of the
  // old stream, so the monitor compares them up to the new stream's start.
  task automatic reset_lane(int band, int hold_rx_cycles);
    if (stream_on)
      lane_reset_mark = delivered_total;
    restart_expected = 1'b1;
    rx_rst_n[band] = 1'b0;
    wait_cycles(2 * hold_rx_cycles);
    rx_rst_n[band] = 1'b1;
  endtask

  task automatic run_align_lane_reset();
    int reset_order [BANDS] = '{0, 7, 3, 4, 1, 6, 2, 5};
    bit [BANDS-1:0] bands_reset;
    int offset;
    int hold;
    int band;
    int least;
    int next_marker;
    longint issued;
    least = BANDS;
    void'($value$plusargs("restarts=%d", least));
    drift_ps = 1;
    bring_up(-1);
    for (int restart = 0; restart < 64; restart++) begin
      wait_checked(32, 4000, "lane reset sweep");

      // Every band in turn, the end bands first
      band = reset_order[restart % BANDS];

      // The released lane must not start on a marker, whose slot would then
      // hold a word from before the reset. The clear handshake drops about 20
      // words after the release, so releases stay 24 words clear of a marker.
      offset = 1 + (restart * (marker_period - 24) / BANDS) % (marker_period - 24);
      hold = restart < 4 ? 4 : 1;
      wait_lane_offset(band, (offset - hold + marker_period) % marker_period, 4 * marker_period);
      next_marker = (lane_index[band] - first_marker) / marker_period + 1;
      if (next_marker + 2 >= start_markers)
        break;
      issued = core_cycle;
      reset_lane(band, hold);
      wait_stream(streams_started, 8 * marker_period + 400, $sformatf("lane reset %0d", restart));
      note_restart(restart, issued, offset);
      bands_reset[band] = 1'b1;
    end
    wait_checked(64, 4000, "last lane reset");
    $display("FIGURE lane_restarts %0d", restarts_done);
    $display("FIGURE lane_restart_to_output_cycles %0d", restart_latency_most);
    $display("lane resets in bands %08b, at most %0d words of the old stream after a reset pin", bands_reset, tail_most);
    if (bands_reset != '1)
      report_error($sformatf("lane resets reached bands %08b only", bands_reset));
    if (restarts_done < least)
      report_error($sformatf("only %0d lane resets fitted the case's %0d start markers, %0d needed",
                             restarts_done, start_markers, least));
    drift_ps = 0;
    check_status(5'b0, "lane reset sweep end");
  endtask

  // A realign packet goes in at mid-period and the lanes pause right behind
  // it, while the buffers still hold words, so no band runs empty in RUN.
  // The lanes then start again 20 words ahead of the marker wanted, as after
  // a link restart, and every band holds that marker.
  task automatic restart_at_marker(int marker);
    int previous;
    wait_lane_offset(0, marker_period / 2, 4 * marker_period);
    restart_expected = 1'b1;
    previous = streams_started;
    cfg_realign();
    lanes_running = 1'b0;
    wait_cycles(2 * DELAY_DEPTH + 64);
    for (int band = 0; band < BANDS; band++)
      source_next[band] = marker_word_index(marker) - 20;
    lanes_running = 1'b1;
    wait_stream(previous, 8 * marker_period + 800, $sformatf("restart at marker %0d", marker));
    if (stream_marker != marker)
      report_error($sformatf("the lanes started again before marker %0d, but the bands aligned on marker %0d",
                             marker, stream_marker));
  endtask

  // Whole expectations, with the mid-run commit when the case has one. Each
  // start marker gives other coefficients and so other composite words.
  task automatic run_compare_all();
    int compared;
    string next_case;
    bring_up(-1);
    if (commit_marker >= 0)
      send_mid_commit();
    compare_starts(compared);

    // Every window compared bit-exactly fixes the cycle of its coefficient change
    $display("FIGURE exact_windows %0d", compared / 16);

    if ($value$plusargs("then=%s", next_case)) begin
      switch_case(next_case);
      compare_starts(compared);
    end
  endtask

  // From the stream that runs from marker 0, every start marker in turn
  task automatic compare_starts(output int compared);
    int starts;
    wait_checked(long_count, 8 * long_count + 4000, "comparison");
    compared = stream_checked;
    check_status(5'b0, $sformatf("%s end", case_name));
    if (commit_marker >= 0)
      check_active_settings("after the mid-run commit");

    // The mid-run commit does not repeat, so that case keeps to marker 0
    starts = commit_marker >= 0 ? 1 : start_markers;
    for (int marker = 1; marker < starts; marker++) begin
      restart_at_marker(marker);
      wait_checked(expected_length[marker], 8 * expected_length[marker] + 4000, $sformatf("marker %0d", marker));
      compared += stream_checked;
    end
    check_status(5'b0, $sformatf("%s end", case_name));
    $display("compared %0d composite words of case %s from %0d start markers", compared, case_name, starts);
  endtask

  // A second case in the same run. The top realigns with the lanes paused,
  // the old words leave the FIFO, and the new case's settings go in with a
  // commit that lands at the held marker, as at bring-up. The lanes then
  // start again 20 words ahead of the new case's marker 0.
  task automatic switch_case(string name);
    int previous;
    wait_lane_offset(0, marker_period / 2, 4 * marker_period);
    restart_expected = 1'b1;
    previous = streams_started;
    cfg_realign();
    lanes_running = 1'b0;
    wait_cycles(2 * DELAY_DEPTH + 64);

    case_name = name;
    case_dir = {"tests/cases/", name};
    load_case();
    load_expectations();
    if (commit_marker >= 0)
      bench_fail($sformatf("%s: a case with a mid-run commit cannot follow another", name));
    model_packets(cfg_init, init_count);
    $display("case %s: %0d lane words, marker period %0d, %0d start markers",
             case_name, lane_count, marker_period, start_markers);
    cfg_send(cfg_init, 0, init_count);
    for (int band = 0; band < BANDS; band++)
      source_next[band] = marker_word_index(0) - 20;
    lanes_running = 1'b1;
    wait_stream(previous, 8 * marker_period + 800, {"start of case ", name});
    if (stream_marker != 0)
      report_error($sformatf("case %s aligned on marker %0d, expected 0", name, stream_marker));
    wait_commit_landed(2000);
    check_active_settings({"settings of case ", name});
  endtask

  // Fusion at the ports
  // Once the lanes pause after a realign, every band's TONE_PHASE and the
  // top's LO_PHASE hold the values of the same last window, so LO_PHASE must
  // be the weighted sum of the eight TONE_PHASE values. The settings case's
  // second TONE_CAL leaves tone phases of a fifth to two fifths of a turn and
  // more, so every weight bit moves the sum, and the weights take a pattern
  // and then its complement. The composite words then no longer follow the
  // case and are not compared.
  task automatic check_fusion();
    logic [31:0] tone [BANDS];
    logic [31:0] lo;
    logic [15:0] pattern;
    longint sum;
    composites_unchecked = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int band = 0; band < BANDS; band++) begin
        pattern = 16'h5a3c ^ 16'(band * 16'h1111);
        top_weight[band] = pass == 0 ? pattern : ~pattern;
        cfg_write(TARGET_TOP, band, top_weight[band], 1'b0);
      end
      cfg_commit();

      // The second pass starts the lanes again, and its commit lands at algn_go
      if (pass > 0) begin
        for (int band = 0; band < BANDS; band++)
          source_next[band] = marker_word_index(2) - 20;
        lanes_running = 1'b1;
      end
      wait_commit_landed(16 * marker_period);
      wait_cycles(6 * WINDOW);

      wait_lane_offset(0, marker_period / 2, 4 * marker_period);
      cfg_realign();
      lanes_running = 1'b0;
      wait_cycles(2 * DELAY_DEPTH + 64);
      sum = 0;
      for (int band = 0; band < BANDS; band++) begin
        read_register(band, 8'h12, tone[band]);
        sum += longint'($signed(top_weight[band][15:0])) * longint'($signed(tone[band][23:0]));
      end
      read_register(TARGET_TOP, 8'h12, lo);
      if (lo !== {8'h0, 24'(sum >>> 15)})
        report_error($sformatf("pass %0d: LO_PHASE %08h, the weighted sum of the tone phases gives %06h",
                               pass, lo, 24'(sum >>> 15)));
      $display("fusion pass %0d: LO_PHASE %06h from tone phases %06h %06h %06h %06h %06h %06h %06h %06h", pass,
               lo[23:0], tone[0][23:0], tone[1][23:0], tone[2][23:0], tone[3][23:0], tone[4][23:0],
               tone[5][23:0], tone[6][23:0], tone[7][23:0]);
    end
    read_register(TARGET_TOP, 8'h10, lo);
    if (lo[4:0] !== 5'b0)
      report_error($sformatf("top STATUS %08h after the fusion passes", lo));
  endtask

  // The writes go in as soon as the first commit has landed. The commit
  // header itself waits for band 0 to send marker J, and the bands read that
  // marker at least 13 words later, so the commit lands at J's slot.
  task automatic send_mid_commit();
    logic [31:0] value;
    wait_commit_landed(2000);
    check_active_settings("after the initial commit");
    if (stream_marker >= commit_marker)
      bench_fail($sformatf("aligned on marker %0d, not before the commit marker %0d", stream_marker, commit_marker));
    if (lane_index[0] >= marker_word_index(commit_marker) - 4)
      bench_fail($sformatf("lane 0 is past the commit marker %0d before the writes went in", commit_marker));

    cfg_send(cfg_mid, 0, mid_count - 1);

    // Shadows new, actives old until the commit lands
    value = band_shadow[0][0];
    model_packets(cfg_mid, mid_count);
    expect_register(0, 8'h00, band_shadow[0][0], "shadow NCO_FREQ after the mid-run writes");
    expect_register(0, 8'h08, value, "active NCO_FREQ before the mid-run commit");

    while (lane_index[0] < marker_word_index(commit_marker))
      @(negedge core_clk);
    if (lane_index[0] != marker_word_index(commit_marker))
      bench_fail("missed the rx cycle of the commit marker");
    cfg_put(cfg_mid[mid_count - 1]);
    cfg_idle();
    $display("commit sent with marker %0d on lane 0 at core cycle %0d", commit_marker, core_cycle);
    wait_commit_landed(8 * marker_period);
  endtask

  // The lanes pause once the reset has ended, so that cfg_init is in before
  // the bands align. With rewind they then start again at marker 0 itself, as
  // after a link restart. The read sides have then taken no word since the
  // reset, so the marker's slot holds zeros: composite words 0 and 1 are
  // zero, words up to SYNTH_TAPS mix the slot with later samples and are not
  // compared, and the rest are those of marker 0.
  task automatic reset_core(int cycles, bit rewind);
    int previous;
    wait_lane_offset(0, marker_period / 2, 4 * marker_period);
    restart_expected = 1'b1;
    previous = streams_started;
    core_rst_n = 1'b0;
    wait_cycles(cycles);
    lanes_running = 1'b0;
    core_rst_n = 1'b1;
    check_reset_registers($sformatf("after the %0d-cycle core reset", cycles));
    cfg_send(cfg_init, 0, init_count);
    if (rewind) begin
      wait_cycles(2 * DELAY_DEPTH + 4);
      for (int band = 0; band < BANDS; band++)
        source_next[band] = first_marker;
      zero_slot = 1'b1;
    end
    lanes_running = 1'b1;
    wait_stream(previous, 8 * marker_period + 800, "after the core reset");
    $display("%0d-cycle core reset: aligned again on marker %0d", cycles, stream_marker);
    wait_position(96, 4000, "after the core reset");
    zero_slot = 1'b0;
  endtask

  task automatic reset_acquisition(int cycles);
    int previous;
    logic [31:0] status;
    gap_words = -1;
    @(negedge acq_clk);
    acq_rst_n = 1'b0;
    gap_allowed = 1'b1;
    repeat (cycles) @(negedge acq_clk);
    acq_rst_n = 1'b1;
    @(negedge core_clk);
    read_register(TARGET_TOP, 8'h10, status);
    if (status[4:0] !== 5'b0 || status[STATUS_ALIGNED] !== 1'b1)
      report_error($sformatf("top STATUS %08h right after the acquisition reset, expected aligned and no sticky bit", status));
    previous = stream_checked;
    wait_checked(previous + 96, 4000, "after the acquisition reset");
    if (gap_words <= 0)
      report_error("no word was discarded by the acquisition reset");
    $display("%0d-cycle acquisition reset: %0d words discarded", cycles, gap_words);
    gap_allowed = 1'b0;
  endtask

  // Every register holds its reset value after a core reset. The band
  // registers are read last, so that a band that has run windows since the
  // reset would show one in TONE_PHASE.
  task automatic check_reset_registers(string what);
    logic [31:0] values [16];
    cfg_read(TARGET_TOP, 8'h10, 3, values);
    if (values[0][4:0] !== 5'b0 || values[0][STATUS_ALIGNED] !== 1'b0 || values[0][STATUS_PENDING] !== 1'b0 ||
        values[0][STATUS_BAND_ERROR] !== 1'b0)
      report_error($sformatf("%s: top STATUS %08h", what, values[0]));
    if (values[1] !== 32'h0 || values[2] !== 32'h0)
      report_error($sformatf("%s: OVERFLOW_COUNT %08h and LO_PHASE %08h, expected 0", what, values[1], values[2]));
    cfg_read(TARGET_TOP, 8'h00, 16, values);
    for (int address = 0; address < 16; address++)
      if (values[address] !== 32'h0)
        report_error($sformatf("%s: top register %02h reads %08h, expected 0", what, address, values[address]));
    for (int band = 0; band < BANDS; band++) begin
      for (int base = 0; base < 16; base += 8) begin
        cfg_read(band, base, 5, values);
        for (int address = 0; address < 5; address++)
          if (values[address] !== band_register_reset(address))
            report_error($sformatf("%s: band %0d register %02h reads %08h, expected %08h", what, band,
                                   base + address, values[address], band_register_reset(address)));
      end
    end
    for (int band = 0; band < BANDS; band++) begin
      cfg_read(band, 8'h10, 3, values);
      if (values[0][1:0] !== 2'b00 || values[0][9] !== 1'b0 || values[2] !== 32'h0)
        report_error($sformatf("%s: band %0d STATUS %08h and TONE_PHASE %08h", what, band, values[0], values[2]));
    end
  endtask

  // A one-cycle core reset that meets a window in the fusion must leave no
  // fused phase behind, so LO_PHASE reads 0 right after it. The rx clocks are
  // locked to the core clock, so a window's phase against the arrival of its
  // held marker is the same at every alignment, and resets at sixteen
  // successive offsets from that arrival meet every cycle of the window.
  task automatic sweep_window_resets();
    logic [31:0] value;
    longint first;
    longint target;
    int previous;
    int marker;
    for (int offset = 0; offset < WINDOW; offset++) begin
      wait_checked(64, 4000, "before a window reset");
      read_register(TARGET_TOP, 8'h12, value);
      if (value === 32'h0)
        report_error("LO_PHASE is 0 before a window reset, so the reset meets no fused phase");
      first = marker_sent_cycle[0][stream_marker] + offset;
      target = first + WINDOW * ((core_cycle + 4 - first + WINDOW - 1) / WINDOW);
      while (core_cycle < target - 1)
        @(negedge core_clk);
      restart_expected = 1'b1;
      previous = streams_started;
      core_rst_n = 1'b0;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      read_register(TARGET_TOP, 8'h12, value);
      if (value !== 32'h0)
        report_error($sformatf("LO_PHASE %08h after a core reset at offset %0d from the marker", value, offset));

      // Lanes again from 20 words ahead of a marker with an expectation
      marker = 1 + offset % (start_markers - 1);
      lanes_running = 1'b0;
      cfg_send(cfg_init, 0, init_count);
      wait_cycles(2 * DELAY_DEPTH + 16);
      for (int band = 0; band < BANDS; band++)
        source_next[band] = marker_word_index(marker) - 20;
      lanes_running = 1'b1;
      wait_stream(previous, 8 * marker_period + 800, $sformatf("window reset %0d", offset));
      if (stream_marker != marker)
        report_error($sformatf("aligned on marker %0d after window reset %0d, expected %0d", stream_marker, offset, marker));
    end
    wait_checked(64, 4000, "after the window resets");
    $display("%0d one-cycle core resets over the cycles of a window", WINDOW);
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    int previous;
    logic [31:0] status;
    logic [31:0] values [16];
    bring_up(-1);
    wait_checked(96, 4000, "before the core reset");

    // Core reset
    reset_core(12, 1'b0);
    check_status(5'b0, "after the core reset");
    check_active_settings("after the core reset");

    // Acquisition reset
    wait_cycles(37);
    reset_acquisition(10);
    check_status(5'b0, "after the acquisition reset");
    expect_register(TARGET_TOP, 8'h11, 32'h0, "OVERFLOW_COUNT after the acquisition reset");

    // Lane reset of one band. While it is held the top is not aligned, band
    // 2 shows CLEAR with its ready flag down, and the loss sets no sticky
    // bit. The settings are read as soon as it ends.
    wait_lane_offset(2, 4, 4 * marker_period);
    previous = streams_started;
    lane_reset_mark = delivered_total;
    restart_expected = 1'b1;
    rx_rst_n[2] = 1'b0;
    wait_cycles(12);
    read_register(TARGET_TOP, 8'h10, status);
    if (status[4:0] !== 5'b0 || status[STATUS_ALIGNED] !== 1'b0 || status[16 + 2] !== 1'b0)
      report_error($sformatf("top STATUS %08h with the lane of band 2 in reset, expected not aligned, band 2 not ready and no sticky bit",
                             status));
    read_register(2, 8'h10, status);
    if (status[1:0] !== 2'b00 || status[10:8] !== 3'b100)
      report_error($sformatf("band 2 STATUS %08h with its lane in reset, expected CLEAR and no sticky bit", status));
    expect_register(TARGET_TOP, 8'h11, 32'h0, "OVERFLOW_COUNT with the lane of band 2 in reset");
    rx_rst_n[2] = 1'b1;
    cfg_read(2, 8'h08, 5, values);
    for (int address = 0; address < 5; address++)
      if (values[address] !== band_shadow[2][address])
        report_error($sformatf("band 2 register %02h reads %08h right after its lane reset, expected %08h",
                               8'h08 + address, values[address], band_shadow[2][address]));
    wait_stream(previous, 8 * marker_period + 800, "after the lane reset");
    $display("lane reset: aligned again on marker %0d", stream_marker);
    wait_checked(96, 4000, "after the lane reset");
    check_status(5'b0, "after the lane reset");
    check_active_settings("after the lane reset");

    // One cycle is a whole reset
    reset_core(1, 1'b1);
    wait_cycles(53);
    reset_acquisition(1);
    check_status(5'b0, "after the one-cycle resets");
    sweep_window_resets();
    check_status(5'b0, "after the window resets");
  endtask

  // Commit pending while a lane is down
  task automatic run_pending();
    longint started;
    logic [31:0] value;
    logic [31:0] values [16];
    logic [31:0] refused;
    logic [31:0] actives [BANDS];
    bring_up(5);
    wait_cycles(120);
    cfg_send(cfg_init, 0, init_count);
    model_packets(cfg_init, init_count);

    read_register(TARGET_TOP, 8'h10, value);
    if (value[STATUS_PENDING] !== 1'b1 || value[STATUS_ALIGNED] !== 1'b0 || value[16 + 5] !== 1'b0)
      report_error($sformatf("STATUS %08h with band 5 held in reset, expected a pending commit and no alignment", value));

    // Each lane reset pin reaches its own band. While band 5 keeps the top
    // unaligned, every other band is held in reset in turn and must show
    // CLEAR, with its ready flag down at the top.
    for (int band = 0; band < BANDS; band++) begin
      if (band == 5)
        continue;
      rx_rst_n[band] = 1'b0;
      wait_cycles(16);
      read_register(band, 8'h10, value);
      if (value[10:8] !== 3'b100)
        report_error($sformatf("band %0d STATUS %08h with its lane in reset, expected CLEAR only", band, value));
      read_register(TARGET_TOP, 8'h10, value);
      if (value[16 + band] !== 1'b0)
        report_error($sformatf("top STATUS %08h with the lane of band %0d in reset", value, band));
      rx_rst_n[band] = 1'b1;
    end

    // Refused write, then a read, a realign and a status read behind it
    refused = band_shadow[2][0] ^ 32'h00a5a5a5;
    cfg_out_throttle = 1'b1;
    record_accepts = 1'b1;
    accept_cycles.delete();
    answer_cycles.delete();
    answers.delete();
    cfg_put(packet_header(OP_WRITE, 2, 8'h00, 1, 1'b0));
    cfg_put(refused);
    cfg_put(packet_header(OP_READ, 2, 8'h00, 1, 1'b0));
    cfg_put(packet_header(OP_REALIGN, 0, 0, 0, 1'b0));
    cfg_put(packet_header(OP_READ, TARGET_TOP, 8'h10, 1, 1'b0));
    cfg_idle();
    while (answers.size() < 4) begin
      @(negedge core_clk);
      if (accept_cycles.size() == 0 || core_cycle - accept_cycles[0] > 400)
        bench_fail("the packets behind a refused write were not answered");
    end
    cfg_out_throttle = 1'b0;
    record_accepts = 1'b0;
    if (accept_cycles.size() != 5)
      report_error($sformatf("%0d words taken from five", accept_cycles.size()));
    else if (accept_cycles[4] - accept_cycles[0] > 200)
      report_error($sformatf("the packets behind the refused write took %0d cycles", accept_cycles[4] - accept_cycles[0]));
    if (answers[0] !== packet_header(OP_READ, 2, 8'h00, 1, 1'b0) || answers[1] !== band_shadow[2][0])
      report_error($sformatf("read behind the refused write answered %08h %08h, expected the header and %08h",
                             answers[0], answers[1], band_shadow[2][0]));
    if (answer_cycles.size() >= 2 && accept_cycles.size() >= 4 && accept_cycles[3] <= answer_cycles[1])
      report_error("the realign packet was taken before the read's answer had left");
    if (answers[3][STATUS_WRITE_REFUSED] !== 1'b1 || answers[3][STATUS_PENDING] !== 1'b1)
      report_error($sformatf("STATUS %08h after the refused write", answers[3]));
    answers.delete();
    answer_cycles.delete();
    expect_register(2, 8'h08, 32'h0, "active NCO_FREQ while the commit is pending");

    // A second commit is no second commit
    cfg_commit();

    // Malformed packets are taken alone, and the port goes on
    cfg_put(packet_header(0, 0, 0, 0, 1'b0));
    cfg_put(packet_header(OP_READ, TARGET_ALL, 8'h00, 1, 1'b0));
    cfg_put(packet_header(7, 3, 8'h01, 2, 1'b0));
    cfg_idle();
    read_register(TARGET_TOP, 8'h10, value);
    if (value[STATUS_BAD_PACKET] !== 1'b1)
      report_error($sformatf("STATUS %08h after bad packets, expected BAD_PACKET", value));
    expect_register(9, 8'h00, 32'h0, "target 9");
    expect_register(14, 8'h10, 32'h0, "target 14");
    expect_register(TARGET_TOP, 8'h13, 32'h0, "unlisted top address");
    expect_register(3, 8'h20, 32'h0, "unlisted band address");
    cfg_read(3, 8'h00, 5, values);
    for (int address = 0; address < 5; address++)
      if (values[address] !== band_shadow[3][address])
        report_error($sformatf("band 3 register %0d reads %08h in a five-word read, expected %08h",
                               address, values[address], band_shadow[3][address]));
    read_register(TARGET_TOP, 8'h10, value);
    if (value[4:0] !== 5'b11000 || value[STATUS_PENDING] !== 1'b1)
      report_error($sformatf("STATUS %08h, expected WRITE_REFUSED, BAD_PACKET and the commit pending", value));

    // A W1C write is a write packet too, so it is refused while the commit is pending
    cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_BAD_PACKET, 1'b0);
    read_register(TARGET_TOP, 8'h10, value);
    if (value[STATUS_BAD_PACKET] !== 1'b1)
      report_error($sformatf("STATUS %08h, BAD_PACKET cleared while the commit is pending", value));
    wait_cycles(200);
    read_register(TARGET_TOP, 8'h10, value);
    if (value[STATUS_PENDING] !== 1'b1)
      report_error($sformatf("STATUS %08h, the commit stopped pending with band 5 in reset", value));

    // Lane back, commit lands at algn_go
    wait_lane_offset(5, 8, 4 * marker_period);
    rx_rst_n[5] = 1'b1;

    // The top is aligned from the cycle in which it sends algn_go, so a band
    // read behind the first STATUS that shows aligned finds the band in RUN
    started = core_cycle;
    do begin
      read_register(TARGET_TOP, 8'h10, value);
      if (core_cycle - started > 16 * marker_period + 800)
        bench_fail("the top did not align after band 5 came back");
    end while (value[STATUS_ALIGNED] !== 1'b1);
    read_register(5, 8'h10, value);
    if (value[9] !== 1'b1)
      report_error($sformatf("band 5 STATUS %08h right after the top showed aligned, expected RUN", value));
    wait_stream(0, 16 * marker_period + 800, "after band 5 came back");
    $display("aligned on marker %0d after band 5 came back", stream_marker);
    wait_commit_landed(1000);
    check_active_settings("after the pending commit landed");
    wait_cycles(4 * marker_period);
    read_register(TARGET_TOP, 8'h10, value);
    if (value[STATUS_PENDING] !== 1'b0)
      report_error($sformatf("STATUS %08h, a second commit is pending", value));
    cfg_write(TARGET_TOP, 8'h10, (32'h1 << STATUS_WRITE_REFUSED) | (32'h1 << STATUS_BAD_PACKET), 1'b0);
    wait_checked(256, 4000, "after the pending commit");

    // All sixteen weight registers in one read
    cfg_read(TARGET_TOP, 8'h00, 16, values);
    for (int address = 0; address < 16; address++)
      if (values[address] !== top_weight[address % BANDS])
        report_error($sformatf("top register %02h reads %08h in a sixteen-word read, expected %08h",
                               address, values[address], top_weight[address % BANDS]));

    // Packets of no words. The empty write leaves the port at once, and the
    // empty read is answered by its header alone.
    cfg_put(packet_header(OP_WRITE, 1, 8'h02, 0, 1'b0));
    cfg_put(packet_header(OP_READ, 1, 8'h02, 0, 1'b0));
    cfg_idle();
    take_answer(value);
    if (value !== packet_header(OP_READ, 1, 8'h02, 0, 1'b0))
      report_error($sformatf("a read of no words answered %08h", value));
    expect_register(1, 8'h02, band_shadow[1][2], "STATIC_PHASE after a write of no words");

    // A write to every band from 0xFF wraps to NCO_FREQ and loads shadows only
    for (int band = 0; band < BANDS; band++)
      actives[band] = band_shadow[band][0];
    cfg_put(packet_header(OP_WRITE, TARGET_ALL, 8'hff, 2, 1'b0));
    cfg_put(32'h5a5a_5a5a);
    cfg_put(32'h3ca5_96c3);
    cfg_idle();
    for (int band = 0; band < BANDS; band++) begin
      band_shadow[band][0] = 32'h3ca596c3 & band_register_mask(8'h00);
      expect_register(band, 8'h00, band_shadow[band][0], "NCO_FREQ after a write to every band");
      expect_register(band, 8'h08, actives[band], "active NCO_FREQ after a write to every band");
      expect_register(band, 8'hff, 32'h0, "unlisted address 0xFF after a write to every band");
    end

    // Data words with gaps between them
    cfg_put(packet_header(OP_WRITE, 3, 8'h01, 2, 1'b0));
    cfg_idle();
    wait_cycles(3);
    cfg_put(32'h0000_0005);
    cfg_idle();
    wait_cycles(5);
    cfg_put(32'h0000_9abc);
    cfg_idle();
    band_shadow[3][1] = 32'h5;
    band_shadow[3][2] = 32'h9abc;
    cfg_read(3, 8'h00, 5, values);
    for (int address = 0; address < 5; address++)
      if (values[address] !== band_shadow[3][address])
        report_error($sformatf("band 3 register %0d reads %08h after a write with gaps, expected %08h",
                               address, values[address], band_shadow[3][address]));
    check_status(5'b0, "pending test end");
  endtask

  // Ready drops. A consumer may also wait for comp_valid before it raises
  // comp_ready, and must then be served all the same. It takes only about
  // two words in three cycles, so it runs for 96 cycles, short of filling
  // the FIFO.
  task automatic run_ready();
    longint delivered;
    bring_up(-1);
    wait_checked(64, 4000, "before ready follows valid");
    delivered = delivered_total;
    ready_mode = READY_FOLLOW;
    repeat (96) @(negedge acq_clk);
    ready_mode = READY_HIGH;
    $display("ready following valid: %0d words in 96 acquisition cycles", delivered_total - delivered);
    if (delivered_total - delivered < 2 * 96 / 3 - 2)
      report_error($sformatf("only %0d words in 96 cycles with comp_ready following comp_valid",
                             delivered_total - delivered));
    for (int marker = 0; marker < 4 && marker < start_markers; marker++) begin
      // The stream pauses for a restart and the FIFO runs empty, so the
      // first word after the restart finds the consumer waiting for valid.
      if (marker > 0) begin
        ready_mode = (marker == 1) ? READY_FOLLOW : READY_HIGH;
        restart_at_marker(marker);
      end
      if (marker < 2) begin
        ready_mode = READY_SINGLE;
      end else begin
        ready_mode = READY_BURST;
        burst_period = 400;
        burst_length = 32;
        ready_phase = 0;
      end
      wait_checked(long_count, 8 * long_count, $sformatf("ready drops from marker %0d", marker));
    end
    ready_mode = READY_HIGH;
    check_status(5'b0, "ready test end");
  endtask

  // Overflow, then a parity error
  task automatic run_overflow();
    logic [31:0] value;
    logic [31:0] count;
    bring_up(-1);
    wait_checked(200, 4000, "before the overflow");
    gap_words = -1;
    ready_mode = READY_LOW;
    repeat (2) @(negedge acq_clk);
    gap_allowed = 1'b1;
    repeat (240) @(negedge acq_clk);
    ready_mode = READY_HIGH;
    wait_checked(stream_checked + 160, 4000, "after the overflow");
    gap_allowed = 1'b0;
    $display("overflow: %0d words dropped", gap_words);
    read_register(TARGET_TOP, 8'h11, count);
    if (count !== gap_words)
      report_error($sformatf("OVERFLOW_COUNT %0d, %0d words missing from the output", count, gap_words));
    // Ready is low for 242 acquisition cycles, in which the core side
    // writes 0.9 words a cycle (Specification, Output FIFO depth). The FIFO,
    // skid stage and output register hold 67 of them, and up to 10 more were
    // already on their way out when ready fell.
    if (gap_words < 242 * 9 / 10 - 67 - 2 || gap_words > 242 * 9 / 10 - 67 + 10)
      report_error($sformatf("%0d words dropped with ready low for 242 cycles, expected %0d to %0d", gap_words,
                             242 * 9 / 10 - 67 - 2, 242 * 9 / 10 - 67 + 10));
    read_register(TARGET_TOP, 8'h10, value);
    if (value[STATUS_FIFO_OVERFLOW] !== 1'b1)
      report_error($sformatf("STATUS %08h after the overflow", value));
    cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_FIFO_OVERFLOW, 1'b0);
    expect_register(TARGET_TOP, 8'h11, 32'h0, "OVERFLOW_COUNT after W1C");
    read_register(TARGET_TOP, 8'h10, value);
    if (value[STATUS_FIFO_OVERFLOW] !== 1'b0)
      report_error($sformatf("STATUS %08h after clearing FIFO_OVERFLOW", value));

    // Same values with inverted parity, so the data path is unchanged
    wait_commit_landed(2000);
    cfg_write(4, 8'h03, band_shadow[4][3], 1'b1);
    cfg_write(TARGET_TOP, 8'h03, top_weight[3], 1'b1);
    read_register(TARGET_TOP, 8'h10, value);
    if (value[STATUS_PARITY] !== 1'b0 || value[STATUS_BAND_ERROR] !== 1'b0)
      report_error($sformatf("STATUS %08h with bad parity in shadows only", value));
    cfg_commit();
    wait_commit_landed(8 * marker_period);
    read_register(TARGET_TOP, 8'h10, value);
    if (value[STATUS_PARITY] !== 1'b1 || value[STATUS_BAND_ERROR] !== 1'b1)
      report_error($sformatf("STATUS %08h after committing bad parity", value));
    read_register(4, 8'h10, value);
    if (value[1] !== 1'b1)
      report_error($sformatf("band 4 STATUS %08h after committing bad parity", value));
    cfg_write(4, 8'h03, band_shadow[4][3], 1'b0);
    cfg_write(TARGET_TOP, 8'h03, top_weight[3], 1'b0);
    cfg_commit();
    wait_commit_landed(8 * marker_period);
    cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_PARITY, 1'b0);
    cfg_write(4, 8'h10, 32'h2, 1'b0);
    wait_position(long_count, 8000, "after the parity test");
    check_status(5'b0, "overflow test end");
  endtask

  // Scan mode moves every clock mux to scan_clk. With the rx clocks stopped
  // and scan_clk at the core rate, each lane still delivers marker 0 to its
  // band, and every ready flag rises.
  task automatic run_scan_clocks();
    logic [31:0] value;
    wait_cycles(24);
    for (int band = 0; band < BANDS; band++)
      rx_rst_n[band] = 1'b1;
    acq_rst_n = 1'b1;
    wait_cycles(4);
    monitors_on = 1'b1;
    core_rst_n = 1'b1;
    wait_cycles(64);
    rx_stopped = 1'b1;
    acq_stopped = 1'b1;
    wait_cycles(4);
    scan_clk = 1'b0;
    scan_follows_core = 1'b1;
    scan_mode = 1'b1;
    wait_cycles(8);

    // The top aligns on these few words, and the composite words of so short
    // a stream are not compared.
    composites_unchecked = 1'b1;

    // The reset synchronizers hold their outputs released in scan mode, so
    // the lanes are taken with every lane reset pin low.
    for (int band = 0; band < BANDS; band++)
      rx_rst_n[band] = 1'b0;
    wait_cycles(4);
    for (int index = 0; index <= first_marker + 4; index++) begin
      for (int band = 0; band < BANDS; band++) begin
        lane_valid[band] = 1'b1;
        lane_data[band] = lane_word(band, index);
      end
      @(negedge core_clk);
    end
    for (int band = 0; band < BANDS; band++)
      lane_valid[band] = 1'b0;
    wait_cycles(16);
    for (int band = 0; band < BANDS; band++)
      rx_rst_n[band] = 1'b1;
    read_register(TARGET_TOP, 8'h10, value);
    if (value[23:16] !== 8'hff)
      report_error($sformatf("STATUS %08h in scan mode, expected every band ready on marker 0", value));

    // The bands ready together, so the top aligns. Each band then runs its
    // five words out in RUN and sets BUF_ERROR, which the top shows live.
    wait_cycles(64);
    read_register(TARGET_TOP, 8'h10, value);
    if (value[STATUS_ALIGNED] !== 1'b1 || value[STATUS_BAND_ERROR] !== 1'b1)
      report_error($sformatf("STATUS %08h in scan mode with every buffer run empty, expected aligned and a band error", value));
    for (int band = 0; band < BANDS; band++) begin
      read_register(band, 8'h10, value);
      if (value[0] !== 1'b1 || value[9] !== 1'b1)
        report_error($sformatf("band %0d STATUS %08h in scan mode with its buffer run empty, expected RUN and BUF_ERROR",
                               band, value));
    end
  endtask

  // Setup
  // With +reverse the pattern is mirrored, so that band 7, otherwise among
  // the latest, leads and waits longest for the others.
  task automatic choose_skews(int most, bit reverse);
    int pattern [BANDS] = '{0, 4, 8, 2, 6, 1, 7, 8};
    for (int band = 0; band < BANDS; band++)
      skew[band] = ((reverse ? 8 - pattern[band] : pattern[band]) * most + 4) / 8;
  endtask

  initial begin : host
    real period_ns;
    real acq_ns;
    int most_skew;
    int phase;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "settings": case_name = "settings";
      "phase_step": case_name = "phase_step";
      "fullscale": case_name = "fullscale";
      default: case_name = "workload";
    endcase
    void'($value$plusargs("case=%s", case_name));
    case_dir = {"tests/cases/", case_name};
    period_ns = 0.888888;
    acq_ns = 0.8;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("acq_ns=%f", acq_ns));
    most_skew = 8;
    void'($value$plusargs("skew=%d", most_skew));
    if (most_skew < 0 || most_skew > DELAY_DEPTH - 2)
      bench_fail($sformatf("skew %0d", most_skew));
    phase = 0;
    void'($value$plusargs("phase=%d", phase));

    // Whole picoseconds keep the rx clocks locked to exactly half the core clock
    core_half_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    rx_half_ns = 2.0 * core_half_ns;
    acq_half_ns = $rtoi(acq_ns * 500.0 + 0.5) / 1000.0;
    for (int band = 0; band < BANDS; band++)
      rx_phase_ps[band] = 37 + ((band * 5 + phase) % BANDS) * $rtoi(rx_half_ns * 250.0);
    choose_skews(most_skew, $test$plusargs("reverse"));
    for (int band = 0; band < BANDS; band++) begin
      source_next[band] = 0;
      delay_position[band] = 0;
      lane_index[band] = -1;
      lane_words_sent[band] = 0;
      for (int position = 0; position < DELAY_DEPTH; position++) begin
        delay_valid[band][position] = 1'b0;
        delay_index[band][position] = 0;
      end
      for (int marker = 0; marker < MAX_STARTS; marker++)
        marker_sent_cycle[band][marker] = 0;
      for (int address = 0; address < 5; address++)
        band_shadow[band][address] = band_register_reset(address);
      top_weight[band] = 32'h0;
    end

    load_case();
    load_expectations();
    model_packets(cfg_init, init_count);
    $display("test %s on case %s: %0d lane words, marker period %0d, %0d start markers, skew up to %0d rx cycles",
             test_name, case_name, lane_count, marker_period, start_markers, most_skew);
    setup_done = 1'b1;

    case (test_name)
      "workload": run_workload();
      "align": run_align();
      "align_lane": run_align_lane_reset();
      "settings": begin
        run_compare_all();
        check_fusion();
      end
      "phase_step", "fullscale": run_compare_all();
      "resets": run_resets();
      "pending": run_pending();
      "ready": run_ready();
      "overflow": run_overflow();
      "scan_clocks": run_scan_clocks();
      default: bench_fail({"unknown test ", test_name});
    endcase
    if (answers.size() != 0)
      report_error($sformatf("%0d unexpected words on cfg_out", answers.size()));
    bench_finish();
  end

  // Watchdog
  initial begin : watchdog
    real limit_us;
    limit_us = 40.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    bench_fail($sformatf("watchdog: still running after %.0f us in test %s", limit_us, test_name));
  end

endmodule
