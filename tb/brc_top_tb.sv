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
  localparam int STATUS_ALIGN_LOST = 5;
  localparam int STATUS_ALIGNED = 8;
  localparam int STATUS_PENDING = 9;
  localparam int STATUS_BAND_ERROR = 10;
  localparam int ALIGN_LOSS_MOST = 255;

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
  // A stopped clock stays low, while its domain's sample events go on.
  bit rx_stopped = 1'b0;
  bit rx_halted [BANDS] = '{default: 1'b0};
  bit acq_stopped = 1'b0;
  bit core_stopped = 1'b0;
  bit scan_follows_core = 1'b0;

  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(core_half_ns - SAMPLE_LEAD_NS);
      core_cycle++;
      ->core_sample;
      #(SAMPLE_LEAD_NS);
      core_clk = !core_stopped;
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

  // A halted lane's clock stays low, but its source goes on, so that the
  // lane keeps its place against the others when the clock returns, as a
  // PHY's lane does once it has locked again.
  for (genvar band = 0; band < BANDS; band++) begin : rx_lane
    initial begin
      wait (setup_done);
      #(rx_phase_ps[band] / 1000.0);
      forever begin
        #(rx_half_ns + drift_ps / 1000.0);
        rx_clk[band] = !rx_stopped && !rx_halted[band];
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
  int start_wanted = -1;
  bit zero_slot = 1'b0;
  bit gap_allowed = 1'b0;
  int gap_words = -1;
  longint lane_reset_mark = -1;
  int tail_most = 0;
  int tail_last = -1;
  int tail_limit = MAX_TAIL;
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
    tail_last = words;
    if (words > tail_most)
      tail_most = words;
    if (words > tail_limit)
      report_error($sformatf("%0d words of the old stream followed a lane reset, at most %0d expected", words, tail_limit));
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
      if (start_wanted >= 0 && !starts[start_wanted]) begin
        report_error($sformatf("composite word 0 of the stream from marker %0d\n  expected %064h\n  seen     %064h",
                               start_wanted, expected_mem[expected_base[start_wanted]], word));
        starts = MAX_STARTS'(1) << start_wanted;
      end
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

  // Expected record of alignment losses
  // The bench counts an exit for every realign packet and lane reset that it
  // sends while the top is aligned, and clears the record on a core reset and
  // on its own W1C of ALIGN_LOST.
  bit loss_expected = 1'b0;
  int losses_expected = 0;

  function automatic void count_loss();
    loss_expected = 1'b1;
    if (losses_expected < ALIGN_LOSS_MOST)
      losses_expected++;
  endfunction

  function automatic void clear_losses();
    loss_expected = 1'b0;
    losses_expected = 0;
  endfunction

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
    logic [31:0] values [16];
    cfg_read(TARGET_TOP, 8'h10, 4, values);
    status = values[0];
    if (status[5:0] !== {loss_expected, sticky})
      report_error($sformatf("%s: top STATUS sticky bits %06b, expected %06b", what, status[5:0], {loss_expected, sticky}));
    if (values[3] !== losses_expected)
      report_error($sformatf("%s: ALIGN_LOSS_COUNT %0d, expected %0d", what, values[3], losses_expected));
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

  task automatic check_align_loss(string what);
    logic [31:0] values [16];
    cfg_read(TARGET_TOP, 8'h10, 4, values);
    if (values[0][STATUS_ALIGN_LOST] !== loss_expected || values[3] !== losses_expected)
      report_error($sformatf("%s: ALIGN_LOST %0b and ALIGN_LOSS_COUNT %0d, expected %0b and %0d", what,
                             values[0][STATUS_ALIGN_LOST], values[3], loss_expected, losses_expected));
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
      count_loss();
      wait_stream(streams_started, 8 * marker_period + 400, $sformatf("restart %0d", restart));
      note_restart(restart, issued, offset);
      check_align_loss($sformatf("restart %0d", restart));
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

    // W1C clears the bit and the count together
    cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_ALIGN_LOST, 1'b0);
    clear_losses();
    check_status(5'b0, "after clearing ALIGN_LOST");
  endtask

  // A lane reset ends the stream. The band's buffer is lost, but the words
  // written before the top leaves the aligned state are whole words of the
  // old stream, so the monitor compares them up to the new stream's start.
  task automatic reset_lane(int band, int hold_rx_cycles);
    if (stream_on)
      lane_reset_mark = delivered_total;
    restart_expected = 1'b1;
    rx_rst_n[band] = 1'b0;
    count_loss();
    wait_cycles(2 * hold_rx_cycles);
    rx_rst_n[band] = 1'b1;
  endtask

  // Lanes lost in mid-traffic, with a W1C of ALIGN_LOST alongside if asked.
  // The pins fall after pin_wait cycles, and the W1C starts after CLEAR_WAIT
  // cycles and moves its data word at the third core edge. The lanes pause
  // 12 cycles after the pins, once the top has left the aligned state and
  // before any buffer in RUN could run empty, and the pins rise with them.
  // The first access after the reset reads STATUS to ALIGN_LOSS_COUNT. The
  // lanes then start again 20 words ahead of the marker given, once the
  // released read sides have cleared, so that every band holds that marker.
  localparam int CLEAR_WAIT = 16;

  task automatic lose_lanes(input logic [BANDS-1:0] bands, input int marker, input bit with_clear, input int pin_wait,
                            output logic [31:0] status, output logic [31:0] count, output int distance);
    logic [31:0] values [16];
    longint pin_cycle;
    int previous;
    previous = streams_started;
    restart_expected = 1'b1;
    record_accepts = 1'b1;
    accept_cycles.delete();
    pin_cycle = 0;
    fork
      begin
        wait_cycles(pin_wait);
        if (stream_on)
          lane_reset_mark = delivered_total;
        for (int band = 0; band < BANDS; band++)
          if (bands[band])
            rx_rst_n[band] = 1'b0;
        pin_cycle = core_cycle + 1;
      end
      if (with_clear) begin
        wait_cycles(CLEAR_WAIT);
        cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_ALIGN_LOST, 1'b0);
      end
    join
    record_accepts = 1'b0;

    // Core edge of the pin against that of the W1C's data word
    distance = (with_clear && accept_cycles.size() == 2) ? int'(pin_cycle - accept_cycles[1]) : 0;
    if (with_clear && accept_cycles.size() != 2)
      report_error($sformatf("%0d words taken for a W1C of two", accept_cycles.size()));
    while (core_cycle < pin_cycle + 12)
      @(negedge core_clk);
    lanes_running = 1'b0;
    for (int band = 0; band < BANDS; band++)
      rx_rst_n[band] = 1'b1;
    cfg_read(TARGET_TOP, 8'h10, 4, values);
    status = values[0];
    count = values[3];
    if (status[STATUS_ALIGNED] !== 1'b0 || (status[23:16] & bands) !== '0)
      report_error($sformatf("top STATUS %08h right after the lanes of bands %08b were reset, expected not aligned and their flags down",
                             status, bands));

    wait_cycles(2 * DELAY_DEPTH + 64);
    for (int band = 0; band < BANDS; band++)
      source_next[band] = marker_word_index(marker) - 20;
    lanes_running = 1'b1;
    wait_stream(previous, 8 * marker_period + 800, $sformatf("after the lanes of bands %08b were reset", bands));
    if (stream_marker != marker)
      report_error($sformatf("aligned on marker %0d after the lanes of bands %08b were reset, expected %0d",
                             stream_marker, bands, marker));
  endtask

  // Two lanes reset in the same cycle end the aligned state once. The pairs
  // differ in rx phase, so their flags may fall in different core cycles.
  task automatic reset_lane_pairs();
    logic [BANDS-1:0] pairs [2] = '{8'b1000_0001, 8'b0010_0100};
    logic [31:0] status;
    logic [31:0] count;
    int distance;
    for (int pair = 0; pair < 2; pair++) begin
      wait_checked(32, 4000, "before a lane reset of two bands");
      wait_lane_offset(0, 8, 4 * marker_period);
      lose_lanes(pairs[pair], 2 + pair, 1'b0, 0, status, count, distance);
      count_loss();
      if (status[5:0] !== {loss_expected, 5'b0} || count !== losses_expected)
        report_error($sformatf("STATUS %08h and ALIGN_LOSS_COUNT %0d after the lanes of bands %08b were reset together, expected %0d",
                               status, count, pairs[pair], losses_expected));
    end
  endtask

  // W1C of ALIGN_LOST against a lane reset
  // The exit follows the pin by 6 to 8 core cycles, as the pin falls in the
  // rx cycle. Moving the pin one core cycle at a time across the W1C's data
  // word moves the exit in steps of two, because the rx clock is locked to
  // half the core clock, so the sweep runs twice, with the pin and the W1C
  // one core cycle later against the rx clock in the second pass. The two
  // passes put the exit in every cycle from well before the W1C to well
  // after it, the W1C's own cycle included. A trial gives (0, 0) when the
  // exit came first and (1, 1) otherwise, and as the pin moves earlier each
  // pass must turn from (1, 1) to (0, 0) once. The trials up to the turn
  // start from (1, 1), so a count that went on from 1 would read 2.
  localparam int PIN_LATEST = 1;
  localparam int PIN_EARLIEST = -10;

  task automatic sweep_clear_against_loss();
    logic [31:0] status;
    logic [31:0] count;
    int band;
    int marker;
    int distance;
    int turn [2];
    bit kept;
    bit cleared;
    band = 3;
    marker = 1;
    for (int parity = 0; parity < 2; parity++) begin
      kept = 1'b0;
      cleared = 1'b0;
      turn[parity] = PIN_EARLIEST - 1;
      for (int lead = PIN_LATEST; lead >= PIN_EARLIEST; lead--) begin
        wait_checked(32, 4000, "before a W1C against a lane reset");
        wait_lane_offset(band, 8, 4 * marker_period);
        wait_cycles(parity);
        lose_lanes(8'h1 << band, marker, 1'b1, CLEAR_WAIT + 2 + lead, status, count, distance);
        if (distance != lead)
          report_error($sformatf("reset pin %0d cycles from the W1C's data word, %0d planned", distance, lead));
        if (status[5:0] === 6'b000000 && count === 32'd0) begin
          cleared = 1'b1;
        end else if (status[5:0] === 6'b100000 && count === 32'd1) begin
          if (cleared)
            report_error($sformatf("pass %0d: ALIGN_LOST kept with the pin %0d cycles from the data word, after it was cleared with a later pin",
                                   parity, lead));
          kept = 1'b1;
          turn[parity] = lead;
        end else begin
          report_error($sformatf("pass %0d: STATUS %08h and ALIGN_LOSS_COUNT %0d with the pin %0d cycles from the W1C's data word",
                                 parity, status, count, lead));
        end
        loss_expected = status[STATUS_ALIGN_LOST];
        losses_expected = count;
        marker = marker % (start_markers - 3) + 1;
      end
      if (!kept || !cleared)
        report_error($sformatf("pass %0d: ALIGN_LOST %s in every trial", parity, kept ? "kept" : "cleared"));
    end
    $display("W1C against a lane reset: ALIGN_LOST kept down to a pin %0d and %0d cycles from the data word, cleared before",
             turn[0], turn[1]);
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
      check_align_loss($sformatf("lane reset %0d", restart));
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
    reset_lane_pairs();
    check_status(5'b0, "after the lane resets of two bands");
    sweep_clear_against_loss();
    wait_checked(32, 4000, "after the W1C sweep");
    check_status(5'b0, "W1C sweep end");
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
    count_loss();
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
    count_loss();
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
      count_loss();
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
    if (lo[5:0] !== {loss_expected, 5'b0})
      report_error($sformatf("top STATUS %08h after the fusion passes, ALIGN_LOST expected %0b", lo, loss_expected));
    expect_register(TARGET_TOP, 8'h13, losses_expected, "ALIGN_LOSS_COUNT after the fusion passes");
  endtask

  // ALIGN_LOSS_COUNT saturates. Each realign packet goes in as soon as
  // STATUS shows the top aligned again. The drain after it outlasts the next
  // marker, so with a marker period of 32 words an exit takes two periods.
  // These short streams are not compared.
  task automatic saturate_losses();
    logic [31:0] values [16];
    longint started;
    int exits;
    composites_unchecked = 1'b1;

    // About 30 us for 258 exits of two periods each, and every exit has a
    // time-out of its own
    watchdog_us += 35.0;

    cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_ALIGN_LOST, 1'b0);
    clear_losses();
    for (exits = 0; exits < ALIGN_LOSS_MOST + 3; exits++) begin
      started = core_cycle;
      do begin
        cfg_read(TARGET_TOP, 8'h10, 4, values);
        if (values[0][5:0] !== {loss_expected, 5'b0} || values[3] !== losses_expected)
          report_error($sformatf("STATUS %08h and ALIGN_LOSS_COUNT %0d after %0d exits, expected %0d",
                                 values[0], values[3], exits, losses_expected));
        if (core_cycle - started > 8 * marker_period + 800)
          bench_fail($sformatf("not aligned again after %0d exits", exits));
      end while (values[0][STATUS_ALIGNED] !== 1'b1);
      cfg_realign();
      count_loss();
      wait_cycles(8);
      read_register(TARGET_TOP, 8'h10, values[0]);
      if (values[0][STATUS_ALIGNED] !== 1'b0)
        report_error($sformatf("STATUS %08h 8 cycles after realign packet %0d, expected not aligned", values[0], exits));
    end
    check_align_loss($sformatf("after %0d exits", exits));
    $display("%0d exits from the aligned state, ALIGN_LOSS_COUNT held at %0d", exits, losses_expected);
    cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_ALIGN_LOST, 1'b0);
    clear_losses();
    check_align_loss("after clearing a full count");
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
    clear_losses();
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
    int gap_limit;
    logic [31:0] status;
    logic [31:0] values [16];
    gap_words = -1;
    @(negedge acq_clk);
    acq_rst_n = 1'b0;
    gap_allowed = 1'b1;
    repeat (cycles) @(negedge acq_clk);
    acq_rst_n = 1'b1;
    @(negedge core_clk);
    cfg_read(TARGET_TOP, 8'h10, 4, values);
    status = values[0];
    if (status[5:0] !== {loss_expected, 5'b0} || status[STATUS_ALIGNED] !== 1'b1)
      report_error($sformatf("top STATUS %08h right after the acquisition reset, expected aligned, ALIGN_LOST %0b and no other sticky bit",
                             status, loss_expected));
    if (values[3] !== losses_expected)
      report_error($sformatf("ALIGN_LOSS_COUNT %0d right after the acquisition reset, expected %0d", values[3], losses_expected));
    previous = stream_checked;
    wait_checked(previous + 96, 4000, "after the acquisition reset");
    if (gap_words <= 0)
      report_error("no word was discarded by the acquisition reset");

    // Lost are the words stored when the reset begins (FIFO fill under 40,
    // two in the skid stage, one read in flight and one in the output
    // register) and one word a core cycle from then until writes resume, by
    // the 7th core edge after the reset ends here (Interface, Resets).
    gap_limit = FIFO_PEAK + 4 + $rtoi($ceil(cycles * acq_half_ns / core_half_ns)) + 7;
    $display("%0d-cycle acquisition reset: %0d words discarded, at most %0d", cycles, gap_words, gap_limit);
    if (gap_words > gap_limit)
      report_error($sformatf("%0d words discarded by a %0d-cycle acquisition reset, at most %0d",
                             gap_words, cycles, gap_limit));
    gap_allowed = 1'b0;
  endtask

  // Every register holds its reset value after a core reset. The band
  // registers are read last, so that a band that has run windows since the
  // reset would show one in TONE_PHASE.
  task automatic check_reset_registers(string what);
    logic [31:0] values [16];
    cfg_read(TARGET_TOP, 8'h10, 4, values);
    if (values[0][5:0] !== 6'b0 || values[0][STATUS_ALIGNED] !== 1'b0 || values[0][STATUS_PENDING] !== 1'b0 ||
        values[0][STATUS_BAND_ERROR] !== 1'b0)
      report_error($sformatf("%s: top STATUS %08h", what, values[0]));
    if (values[1] !== 32'h0 || values[2] !== 32'h0 || values[3] !== 32'h0)
      report_error($sformatf("%s: OVERFLOW_COUNT %08h, LO_PHASE %08h and ALIGN_LOSS_COUNT %08h, expected 0", what,
                             values[1], values[2], values[3]));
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
      clear_losses();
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

    // Core reset with ALIGN_LOST set
    restart_at_marker(1);
    wait_checked(32, 4000, "before the core reset");
    check_align_loss("before the core reset");
    reset_core(12, 1'b0);
    check_status(5'b0, "after the core reset");
    check_active_settings("after the core reset");

    // Acquisition reset
    wait_cycles(37);
    reset_acquisition(10);
    check_status(5'b0, "after the acquisition reset");
    expect_register(TARGET_TOP, 8'h11, 32'h0, "OVERFLOW_COUNT after the acquisition reset");

    // Lane reset of one band. While it is held the top is not aligned, band
    // 2 shows CLEAR with its ready flag down, and the loss sets ALIGN_LOST
    // and no other sticky bit. The settings are read as soon as it ends.
    wait_lane_offset(2, 4, 4 * marker_period);
    previous = streams_started;
    lane_reset_mark = delivered_total;
    restart_expected = 1'b1;
    rx_rst_n[2] = 1'b0;
    count_loss();
    wait_cycles(12);
    read_register(TARGET_TOP, 8'h10, status);
    if (status[5:0] !== 6'b100000 || status[STATUS_ALIGNED] !== 1'b0 || status[16 + 2] !== 1'b0)
      report_error($sformatf("top STATUS %08h with the lane of band 2 in reset, expected not aligned, band 2 not ready and ALIGN_LOST alone",
                             status));
    expect_register(TARGET_TOP, 8'h13, losses_expected, "ALIGN_LOSS_COUNT with the lane of band 2 in reset");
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
    check_align_loss("right after the lane reset");
    wait_stream(previous, 8 * marker_period + 800, "after the lane reset");
    $display("lane reset: aligned again on marker %0d", stream_marker);
    wait_checked(96, 4000, "after the lane reset");

    // Acquisition reset with ALIGN_LOST set
    wait_cycles(37);
    reset_acquisition(4);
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
    int previous;
    int marker;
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
      if (value[16 + band] !== 1'b0 || value[STATUS_ALIGN_LOST] !== 1'b0)
        report_error($sformatf("top STATUS %08h with the lane of band %0d in reset, expected its flag down and no ALIGN_LOST",
                               value, band));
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
    if (answers[3][STATUS_ALIGN_LOST] !== 1'b0)
      report_error($sformatf("STATUS %08h after a realign packet that found the top collecting", answers[3]));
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
    expect_register(TARGET_TOP, 8'h13, 32'h0, "ALIGN_LOSS_COUNT before the first alignment");
    expect_register(TARGET_TOP, 8'h14, 32'h0, "unlisted top address");
    expect_register(3, 8'h20, 32'h0, "unlisted band address");
    cfg_read(3, 8'h00, 5, values);
    for (int address = 0; address < 5; address++)
      if (values[address] !== band_shadow[3][address])
        report_error($sformatf("band 3 register %0d reads %08h in a five-word read, expected %08h",
                               address, values[address], band_shadow[3][address]));
    read_register(TARGET_TOP, 8'h10, value);
    if (value[5:0] !== 6'b011000 || value[STATUS_PENDING] !== 1'b1)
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

    // W1C of ALIGN_LOST while a commit is pending. A realign packet sets the
    // bit, and the commit sent behind it stays pending until the paused
    // lanes start again and the top aligns on the next marker.
    check_status(5'b0, "before the realign with a commit");
    wait_lane_offset(0, marker_period / 2, 4 * marker_period);
    marker = marker_number(lane_index[0]) + 1;
    if (marker + 1 >= start_markers)
      marker = 1;
    restart_expected = 1'b1;
    previous = streams_started;
    cfg_realign();
    count_loss();
    lanes_running = 1'b0;
    cfg_commit();
    cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_ALIGN_LOST, 1'b0);
    cfg_read(TARGET_TOP, 8'h10, 4, values);
    if (values[0][5:0] !== 6'b101000 || values[0][STATUS_PENDING] !== 1'b1 || values[3] !== losses_expected)
      report_error($sformatf("STATUS %08h and ALIGN_LOSS_COUNT %0d after a W1C of ALIGN_LOST with the commit pending, expected ALIGN_LOST, WRITE_REFUSED and %0d",
                             values[0], values[3], losses_expected));
    wait_cycles(2 * DELAY_DEPTH + 64);
    for (int band = 0; band < BANDS; band++)
      source_next[band] = marker_word_index(marker) - 20;
    lanes_running = 1'b1;
    wait_stream(previous, 8 * marker_period + 800, "after the realign with a commit");
    if (stream_marker != marker)
      report_error($sformatf("aligned on marker %0d after the realign with a commit, expected %0d", stream_marker, marker));
    wait_commit_landed(2000);
    check_status(5'b01000, "after the commit behind the realign");
    cfg_write(TARGET_TOP, 8'h10, (32'h1 << STATUS_ALIGN_LOST) | (32'h1 << STATUS_WRITE_REFUSED), 1'b0);
    clear_losses();
    check_status(5'b0, "after clearing ALIGN_LOST and WRITE_REFUSED");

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

  // Tone discriminator model
  // TONE_PHASE of every band for the first windows of a stream, from the
  // lane words alone (Interface, Tone discriminator). It predicts settings
  // that no case file covers, and is held to the case files first. The
  // loops run to variables, not constants, because a constant loop is
  // unrolled at every call in Verilator, which made the bench's C++ three
  // times larger.
  localparam int MODEL_WINDOWS = 4;
  int model_samples = WINDOW * MODEL_WINDOWS;
  int model_bands = BANDS;
  logic [23:0] model_table [BANDS][MODEL_WINDOWS];

  int cosine [1024];
  int sine [1024];
  int cordic_angle [16];

  function automatic int round_away(real value);
    return value >= 0.0 ? $rtoi($floor(value + 0.5)) : -$rtoi($floor(-value + 0.5));
  endfunction

  task automatic make_tables();
    for (int step = 0; step < 16; step++)
      cordic_angle[step] = round_away($atan(2.0 ** (-step)) / (2.0 * 3.14159265358979323846) * 1048576.0);
    for (int address = 0; address < 1024; address++) begin
      cosine[address] = round_away(2047.0 * $cos(2.0 * 3.14159265358979323846 * address / 1024.0));
      sine[address] = round_away(2047.0 * $sin(2.0 * 3.14159265358979323846 * address / 1024.0));
    end
  endtask

  function automatic longint field(logic [47:0] word, int position);
    logic [11:0] bits;
    bits = word[12 * position +: 12];
    return longint'($signed(bits));
  endfunction

  function automatic longint wrap(longint value, int bits);
    longint low;
    low = value & ((64'sd1 <<< bits) - 1);
    return low >= (64'sd1 <<< (bits - 1)) ? low - (64'sd1 <<< bits) : low;
  endfunction

  function automatic longint tone_angle(longint sum_i, longint sum_q);
    longint x;
    longint y;
    longint z;
    longint x_next;
    x = sum_i >>> 9;
    y = sum_q >>> 9;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 64'sd1 <<< 19;
    end
    for (int step = 0; step < 16; step++) begin
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y = y - (x >>> step);
        z = z + cordic_angle[step];
      end else begin
        x_next = x - (y >>> step);
        y = y + (x >>> step);
        z = z - cordic_angle[step];
      end
      x = wrap(x_next, 21);
      y = wrap(y, 21);
      z = wrap(z, 20);
    end
    return wrap(z >>> 4, 16);
  endfunction

  // Sample n of a stream is field n % 2 of the word n / 2 after the held
  // marker, and the marker slots are left out of the sums
  task automatic model_stream(input int held, input logic [31:0] frequency [BANDS]);
    longint phase;
    longint sum_i;
    longint sum_q;
    longint x_i;
    longint x_q;
    longint address;
    longint difference;
    longint previous;
    longint unwrapped;
    logic [47:0] word;
    for (int band = 0; band < model_bands; band++) begin
      phase = 0;
      previous = 0;
      unwrapped = 0;
      sum_i = 0;
      sum_q = 0;
      for (int sample = 0; sample < model_samples; sample++) begin
        address = phase >>> 14;
        word = lane_word(band, marker_word_index(held) + sample / 2);
        x_i = field(word, (sample % 2) * 2);
        x_q = field(word, (sample % 2) * 2 + 1);
        if (((sample >> 1) % marker_period) != 0) begin
          sum_i = sum_i + x_i * cosine[address] + x_q * sine[address];
          sum_q = sum_q + x_q * cosine[address] - x_i * sine[address];
        end
        phase = (phase + longint'(frequency[band])) & 64'hffffff;
        if (sample % WINDOW == WINDOW - 1) begin
          difference = wrap(tone_angle(wrap(sum_i, 28), wrap(sum_q, 28)) - longint'(band_shadow[band][4]), 16);
          if (sample < WINDOW)
            unwrapped = difference;
          else
            unwrapped = wrap(unwrapped + wrap(difference - previous, 16), 24);
          previous = difference;
          model_table[band][sample / WINDOW] = unwrapped[23:0];
          sum_i = 0;
          sum_q = 0;
        end
      end
    end
  endtask

  function automatic void active_frequencies(output logic [31:0] frequency [BANDS]);
    for (int band = 0; band < BANDS; band++)
      frequency[band] = band_shadow[band][0];
  endfunction

  task automatic check_tone_model();
    logic [23:0] tone_file [MAX_WINDOWS];
    logic [31:0] frequency [BANDS];
    string path;
    int starts;
    if (window_count < MODEL_WINDOWS || window_count > MAX_WINDOWS)
      bench_fail($sformatf("%s: %0d windows in the partition files", case_name, window_count));
    active_frequencies(frequency);
    starts = start_markers < 4 ? start_markers : 4;
    for (int start = 0; start < starts; start++) begin
      path = $sformatf("%s/tone_%0d.hex", case_dir, start);
      expect_values(path, window_count);
      $readmemh(path, tone_file, 0, window_count - 1);
      model_stream(start, frequency);
      for (int window = 0; window < MODEL_WINDOWS; window++)
        if (model_table[partition_band][window] !== tone_file[window])
          bench_fail($sformatf("the bench's tone phase of window %0d from marker %0d disagrees with the case", window, start));
    end
  endtask

  // Timed accesses
  task automatic timed_read(input int target, input int address, output logic [31:0] value, output longint header);
    accept_cycles.delete();
    record_accepts = 1'b1;
    read_register(target, address, value);
    record_accepts = 1'b0;
    header = accept_cycles.size() > 0 ? accept_cycles[0] : -1;
  endtask

  // STATUS is read until it shows the top aligned. The read header that
  // first sees it and the one before bound algn_go.
  task automatic wait_aligned(input int most_cycles, input string what, output longint first, output longint previous);
    logic [31:0] status;
    longint started;
    started = core_cycle;
    previous = -1;
    forever begin
      timed_read(TARGET_TOP, 8'h10, status, first);
      if (status[STATUS_ALIGNED] === 1'b1)
        break;
      previous = first;
      if (core_cycle - started > most_cycles)
        bench_fail($sformatf("%s: not aligned within %0d cycles", what, most_cycles));
    end
  endtask

  task automatic wait_marker_sent(int band);
    while (lane_offset(band) == 0)
      @(negedge core_clk);
    wait_lane_offset(band, 0, 4 * marker_period);
  endtask

  task automatic wait_until(longint cycle);
    while (core_cycle < cycle)
      @(negedge core_clk);
  endtask

  // Landing of a commit against the lanes
  // Within one alignment a marker's slot follows its sending on band 0 by a
  // fixed number of cycles, because the rx clocks are locked to the core
  // clock. The bench commits a new NCO_FREQ of band 0 as band 0 sends a
  // marker, and a read of the active copy whose header is taken from the
  // landing on returns the new value. Reads back to back bound the landing
  // within one read, and each further commit halves that with one read, so
  // the landing is known to the cycle, in read header cycles.
  task automatic timing_commit(input logic [31:0] frequency, input int read_offset, output int last_old, output int first_new);
    logic [31:0] value;
    longint sent;
    longint header;
    wait_commit_landed(8 * marker_period);
    cfg_write(0, 8'h00, frequency, 1'b0);
    band_shadow[0][0] = frequency & band_register_mask(8'h00);
    wait_marker_sent(0);
    sent = core_cycle;
    cfg_commit();
    last_old = -1;
    first_new = -1;
    if (read_offset > 0)
      wait_until(sent + read_offset - 1);
    while (first_new < 0) begin
      timed_read(0, 8'h08, value, header);
      if (value === band_shadow[0][0])
        first_new = int'(header - sent);
      else
        last_old = int'(header - sent);
      if (read_offset > 0)
        break;
      if (core_cycle - sent > 2 * marker_period)
        bench_fail("a timing commit did not land at the marker sent with it");
    end
  endtask

  task automatic time_landing(input logic [31:0] frequency, output int offset);
    int low;
    int high;
    int last_old;
    int first_new;
    timing_commit(frequency, 0, low, high);
    if (low < 0)
      bench_fail("the timing commit landed before the first read");
    for (int step = 1; high - low > 1; step++) begin
      timing_commit(frequency + step, (low + high) / 2, last_old, first_new);
      if ((first_new >= 0 && first_new <= low) || last_old >= high)
        bench_fail($sformatf("timing reads disagree: the landing was between %0d and %0d cycles, and a read at %0d says otherwise",
                             low, high, first_new >= 0 ? first_new : last_old));
      if (first_new >= 0)
        high = first_new;
      else
        low = last_old;
    end
    offset = high;
    wait_commit_landed(8 * marker_period);
  endtask

  // Commit cut at its landing
  // The commit header goes in 9 cycles ahead of the landing at the next
  // marker slot, in read header cycles, and a realign header 11 cycles
  // after the commit header, or a lane reset pin 14 cycles after it, cuts
  // the first window from that slot. The commit must then land again at
  // the held marker that algn_go releases: window 0 of the new stream takes
  // every new setting and the top's weights, and the commit stops pending
  // (Interface, Requests that meet, and Configuration packets).
  localparam logic [31:0] CUT_FREQUENCY = 32'h0010_0013;
  localparam logic [31:0] CUT_WEIGHT = 32'h0000_0013;
  localparam int CUT_COMMIT_LEAD = 9;
  localparam int CUT_REALIGN = 11;
  localparam int CUT_PIN = 14;

  // A realign header taken 20 cycles after the first STATUS read that shows
  // the top aligned reaches the bands after window 0 has ended and before
  // window 1 does, whose last samples are in the sample registers 17 and 33
  // cycles after algn_go (Partition interface, Timing). The tone phases
  // read afterwards tell which window was last, and the bench stops if it
  // was not window 0.
  localparam int GO_TO_CUT = 20;

  task automatic commit_cut(bit by_lane, int lane_band, logic [31:0] timing_frequency);
    logic [31:0] old_frequency [BANDS];
    logic [31:0] old_weight;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] prior_tone;
    longint sent;
    longint commit_cycle;
    longint first;
    longint previous;
    int offset;
    int marker;
    int held;
    string what;
    what = by_lane ? $sformatf("commit cut by a lane reset of band %0d", lane_band) : "commit cut by a realign packet";
    time_landing(timing_frequency, offset);
    $display("%s: a read header %0d cycles after band 0 sends a marker is the first to see a commit land at it", what, offset);

    // New settings in the shadows
    for (int band = 0; band < BANDS; band++)
      old_frequency[band] = band_shadow[band][0];
    old_weight = top_weight[0];
    cfg_write(TARGET_ALL, 8'h00, CUT_FREQUENCY, 1'b0);
    cfg_write(TARGET_TOP, 8'h00, CUT_WEIGHT, 1'b0);
    for (int band = 0; band < BANDS; band++)
      band_shadow[band][0] = CUT_FREQUENCY;
    top_weight[0] = CUT_WEIGHT;

    // Commit ahead of the next marker slot, then the cut
    wait_marker_sent(0);
    sent = core_cycle;
    marker = marker_number(lane_index[0]);
    record_accepts = 1'b1;
    accept_cycles.delete();
    wait_until(sent + offset - CUT_COMMIT_LEAD - 1);
    cfg_commit();
    commit_cycle = accept_cycles[0];
    if (by_lane) begin
      wait_until(commit_cycle + CUT_PIN - 1);
      rx_rst_n[lane_band] = 1'b0;
      count_loss();
      wait_cycles(12);
      lanes_running = 1'b0;
      rx_rst_n[lane_band] = 1'b1;
    end else begin
      wait_until(commit_cycle + CUT_REALIGN - 1);
      cfg_realign();
      count_loss();
      lanes_running = 1'b0;
      if (accept_cycles.size() != 2 || accept_cycles[1] != commit_cycle + CUT_REALIGN)
        report_error($sformatf("%s: the realign header was not taken %0d cycles after the commit header", what, CUT_REALIGN));
    end
    record_accepts = 1'b0;
    $display("%s: commit header at cycle %0d, %0d cycles before the landing that marker %0d gives",
             what, commit_cycle, sent + offset - commit_cycle, marker);

    // The commit must have landed before the cut took the stream, or the
    // bench missed its case
    read_register(0, 8'h08, value);
    if (value !== CUT_FREQUENCY)
      bench_fail($sformatf("%s: band 0 active NCO_FREQ %06h after the cut, so the commit had not landed and the case was missed",
                           what, value));
    read_register(TARGET_TOP, 8'h10, status);
    if (status[STATUS_PENDING] !== 1'b1)
      bench_fail($sformatf("%s: STATUS %08h right after the cut, so the first window from the landing was not cut and the case was missed",
                           what, status));
    if (status[STATUS_ALIGNED] !== 1'b0)
      report_error($sformatf("%s: STATUS %08h right after the cut, expected the top not aligned", what, status));

    // New stream from 20 words ahead of a marker, as after a link restart
    wait_cycles(2 * DELAY_DEPTH + 64);
    read_register(0, 8'h12, prior_tone);
    held = marker + 2;
    for (int band = 0; band < BANDS; band++)
      source_next[band] = marker_word_index(held) - 20;
    lanes_running = 1'b1;
    wait_aligned(8 * marker_period + 800, what, first, previous);
    if (previous < 0)
      bench_fail($sformatf("%s: the first STATUS read after the lanes started showed the top aligned", what));

    // Window 0 alone reaches the registers
    wait_until(first + GO_TO_CUT - 1);
    cfg_realign();
    count_loss();
    lanes_running = 1'b0;
    wait_cycles(2 * DELAY_DEPTH + 64);
    check_first_window(what, held, old_frequency, old_weight, prior_tone);

    // The commit has stopped pending, every setting reads its committed
    // value, and a write packet is taken again
    read_register(TARGET_TOP, 8'h10, status);
    if (status[STATUS_PENDING] !== 1'b0)
      report_error($sformatf("%s: STATUS %08h after window 0 of the new stream, the commit is still pending", what, status));
    for (int band = 0; band < BANDS; band++)
      expect_register(band, 8'h08, CUT_FREQUENCY, $sformatf("%s: active NCO_FREQ", what));
    expect_register(TARGET_TOP, 8'h08, CUT_WEIGHT, $sformatf("%s: active WEIGHT[0]", what));
    band_shadow[3][2] = band_shadow[3][2] ^ 32'h0000_5a5a;
    cfg_write(3, 8'h02, band_shadow[3][2], 1'b0);
    expect_register(3, 8'h02, band_shadow[3][2], $sformatf("%s: STATIC_PHASE written after the commit", what));
    read_register(TARGET_TOP, 8'h10, status);
    if (status[STATUS_WRITE_REFUSED] !== 1'b0)
      report_error($sformatf("%s: STATUS %08h, a write packet after the commit was refused", what, status));

    // Lanes back
    for (int band = 0; band < BANDS; band++)
      source_next[band] = marker_word_index(held + 2) - 20;
    lanes_running = 1'b1;
    wait_aligned(8 * marker_period + 800, what, first, previous);
  endtask

  // TONE_PHASE of every band must be U(0) of the new stream with the
  // committed NCO_FREQ, and LO_PHASE the sum of those phases with the
  // committed weights
  task automatic check_first_window(input string what, input int held, input logic [31:0] old_frequency [BANDS],
                                    input logic [31:0] old_weight, input logic [31:0] prior_tone);
    logic [31:0] tone [BANDS];
    logic [31:0] lo;
    logic [31:0] frequency [BANDS];
    logic [23:0] model [BANDS];
    logic [23:0] old_model [MODEL_WINDOWS];
    longint sum;
    longint old_sum;
    int window;
    int old_window;
    for (int band = 0; band < BANDS; band++)
      read_register(band, 8'h12, tone[band]);
    read_register(TARGET_TOP, 8'h12, lo);
    if (tone[0] === prior_tone)
      bench_fail($sformatf("%s: band 0 TONE_PHASE %06h as before the new stream, so no window reached it before the cut",
                           what, prior_tone));

    // Which window was last, with either NCO_FREQ
    model_stream(held, old_frequency);
    for (int candidate = 0; candidate < MODEL_WINDOWS; candidate++)
      old_model[candidate] = model_table[0][candidate];
    active_frequencies(frequency);
    model_stream(held, frequency);
    for (int band = 0; band < BANDS; band++)
      model[band] = model_table[band][0];
    window = -1;
    old_window = -1;
    for (int candidate = MODEL_WINDOWS - 1; candidate >= 0; candidate--) begin
      if (tone[0] === {8'h0, model_table[0][candidate]})
        window = candidate;
      if (tone[0] === {8'h0, old_model[candidate]})
        old_window = candidate;
    end
    if (window < 0 && old_window >= 0)
      report_error($sformatf("%s: band 0 TONE_PHASE %06h is window %0d of the new stream with NCO_FREQ %06h from before the commit, not %06h",
                             what, tone[0][23:0], old_window, old_frequency[0], band_shadow[0][0]));
    else if (window < 0)
      report_error($sformatf("%s: band 0 TONE_PHASE %06h is no window of the new stream, %06h expected for window 0",
                             what, tone[0][23:0], model[0]));
    else if (window != 0)
      bench_fail($sformatf("%s: the cut after window 0 of the new stream came after window %0d", what, window));
    else
      $display("%s: window 0 of the new stream from marker %0d took NCO_FREQ %06h", what, held, band_shadow[0][0]);

    for (int band = 1; band < BANDS; band++)
      if (tone[band] !== {8'h0, model[band]})
        report_error($sformatf("%s: band %0d TONE_PHASE %06h after window 0 of the new stream, %06h expected with NCO_FREQ %06h",
                               what, band, tone[band][23:0], model[band], band_shadow[band][0]));

    sum = 0;
    old_sum = 0;
    for (int band = 0; band < BANDS; band++) begin
      sum += longint'($signed(top_weight[band][15:0])) * longint'($signed(tone[band][23:0]));
      old_sum += longint'($signed(band == 0 ? old_weight[15:0] : top_weight[band][15:0])) * longint'($signed(tone[band][23:0]));
    end
    if (lo !== {8'h0, 24'(sum >>> 15)})
      report_error($sformatf("%s: LO_PHASE %06h of window 0, the committed weights give %06h and those from before the commit %06h",
                             what, lo[23:0], 24'(sum >>> 15), 24'(old_sum >>> 15)));
  endtask

  // Core reset, then the settings of the case again, with the lanes from 20
  // words ahead of a marker
  task automatic restart_core(int marker);
    longint first;
    longint previous;
    core_rst_n = 1'b0;
    lanes_running = 1'b0;
    clear_losses();
    wait_cycles(12);
    core_rst_n = 1'b1;
    for (int band = 0; band < BANDS; band++) begin
      for (int address = 0; address < 5; address++)
        band_shadow[band][address] = band_register_reset(address);
      top_weight[band] = 32'h0;
    end
    model_packets(cfg_init, init_count);
    cfg_send(cfg_init, 0, init_count);
    wait_cycles(2 * DELAY_DEPTH + 16);
    for (int band = 0; band < BANDS; band++)
      source_next[band] = marker_word_index(marker) - 20;
    lanes_running = 1'b1;
    wait_aligned(8 * marker_period + 800, "after the core reset", first, previous);
    wait_commit_landed(8 * marker_period);
  endtask

  // Both cuts, each in its own alignment. The first one's commit is freed
  // by a core reset if it stays pending.
  task automatic run_commit_cut();
    bring_up(-1);
    check_tone_model();
    wait_checked(64, 4000, "before the commit cuts");

    // The committed settings leave the case, so composite words are no
    // longer compared, and alignment is followed through STATUS
    composites_unchecked = 1'b1;
    commit_cut(1'b0, 0, 32'h0020_0000);
    restart_core(1);
    commit_cut(1'b1, 6, 32'h0030_0000);
  endtask

  // Commit header as band 0 sends a marker, the one given or else the next
  task automatic commit_at_marker(input int marker, output longint header);
    if (marker < 0) begin
      wait_marker_sent(0);
    end else begin
      if (lane_index[0] > marker_word_index(marker))
        bench_fail($sformatf("lane 0 is past marker %0d before its commit", marker));
      while (lane_index[0] != marker_word_index(marker))
        @(negedge core_clk);
    end
    record_accepts = 1'b1;
    accept_cycles.delete();
    cfg_commit();
    record_accepts = 1'b0;
    header = accept_cycles[0];
  endtask

  // End of a commit against its header
  // A commit of unchanged shadows lands at the next marker slot and ends
  // once the window that starts there has reached the fusion from every
  // band. Its end follows the landing by a fixed number of cycles, whenever
  // the bands copy, and is timed as the landing is in time_landing, in
  // cycles from the commit header.
  task automatic timing_end(input int read_offset, output int last_pending, output int first_ended);
    logic [31:0] status;
    longint header;
    longint read_header;
    wait_commit_landed(8 * marker_period);
    commit_at_marker(-1, header);
    last_pending = -1;
    first_ended = -1;
    if (read_offset > 0)
      wait_until(header + read_offset - 1);
    while (first_ended < 0) begin
      timed_read(TARGET_TOP, 8'h10, status, read_header);
      if (status[STATUS_PENDING] === 1'b0)
        first_ended = int'(read_header - header);
      else
        last_pending = int'(read_header - header);
      if (read_offset > 0)
        break;
      if (core_cycle - header > 4 * marker_period)
        bench_fail("a timing commit did not end at the marker sent with it");
    end
  endtask

  task automatic time_commit_end(output int offset);
    int low;
    int high;
    int last_pending;
    int first_ended;
    timing_end(0, low, high);
    if (low < 0)
      bench_fail("the timing commit ended before the first read");
    while (high - low > 1) begin
      timing_end((low + high) / 2, last_pending, first_ended);
      if ((first_ended >= 0 && first_ended <= low) || last_pending >= high)
        bench_fail($sformatf("timing reads disagree: the commit ended between %0d and %0d cycles, and a read at %0d says otherwise",
                             low, high, first_ended >= 0 ? first_ended : last_pending));
      if (first_ended >= 0)
        high = first_ended;
      else
        low = last_pending;
    end
    offset = high;
    wait_commit_landed(8 * marker_period);
  endtask

  // The landing in cycles from the commit header. The tagged window's
  // tone_valid is at the partition pins 29 cycles after the landing
  // (Partition interface, Timing), and a STATUS read whose header is taken
  // in that cycle is the first to see the commit end.
  localparam int END_AFTER_LANDING = 29;

  task automatic locate_landing(output int landing);
    int ended;
    time_commit_end(ended);
    landing = ended - END_AFTER_LANDING;
    $display("a read header %0d cycles after the commit header is the first to see a commit end, so it lands %0d cycles after the header",
             ended, landing);
  endtask

  // Commit cut in one band
  // The second settings of the case go in while the stream from marker 0
  // runs, and their commit lands at the slot of the case's commit marker.
  // The lane reset of band 1 falls 10 cycles after the landing and is held
  // for 20 cycles with the rx clock running, and the top's STATUS and
  // LO_PHASE and the partition band's TONE_PHASE are read as soon as it
  // rises. Band 1's read side stops 2 cycles after the pin, before the
  // first window from the slot ends, and the other seven bands end that
  // window before the hunt reaches them 7 cycles after the pin, so any pin
  // from 8 to 13 cycles after the landing would do. The commit must stay
  // pending until every band has sent a tagged window, land again at sample
  // 0 of the next stream, and that stream must follow the model with the
  // second settings from window 0 in every band (Interface, Configuration
  // packets).
  localparam int SPLIT_BAND = 1;
  localparam int SPLIT_PIN = 10;
  localparam int SPLIT_HOLD = 20;

  task automatic run_commit_split();
    logic [23:0] lo_file [MAX_WINDOWS];
    logic [23:0] tone_file [MAX_WINDOWS];
    logic [31:0] status;
    logic [31:0] lo;
    logic [31:0] tone;
    longint header;
    longint pin_cycle;
    int landing;
    int window;
    int previous;
    bring_up(-1);
    wait_commit_landed(2000);
    expect_values({case_dir, "/lo_0.hex"}, window_count);
    $readmemh({case_dir, "/lo_0.hex"}, lo_file, 0, window_count - 1);
    expect_values({case_dir, "/tone_0.hex"}, window_count);
    $readmemh({case_dir, "/tone_0.hex"}, tone_file, 0, window_count - 1);
    if (partition_band == SPLIT_BAND)
      bench_fail($sformatf("%s: the partition band is the band whose lane is reset", case_name));

    // Unchanged commits time the landing, and leave the stream as it was
    locate_landing(landing);
    cfg_send(cfg_mid, 0, mid_count - 1);
    model_packets(cfg_mid, mid_count);
    commit_at_marker(commit_marker, header);
    window = 2 * commit_marker * marker_period / WINDOW;

    wait_until(header + landing + SPLIT_PIN - 1);
    previous = streams_started;
    lane_reset_mark = delivered_total;
    restart_expected = 1'b1;
    rx_rst_n[SPLIT_BAND] = 1'b0;
    pin_cycle = core_cycle + 1;
    count_loss();
    wait_until(pin_cycle + SPLIT_HOLD - 1);
    rx_rst_n[SPLIT_BAND] = 1'b1;
    read_register(TARGET_TOP, 8'h10, status);
    read_register(TARGET_TOP, 8'h12, lo);
    read_register(partition_band, 8'h12, tone);
    $display("commit split: header at cycle %0d, band %0d lane reset pin %0d cycles after the landing at marker %0d",
             header, SPLIT_BAND, SPLIT_PIN, commit_marker);

    // The partition band ended the first window from the slot, and the
    // fused phase of that window took band 1's phase of the window before
    if (tone !== {8'h0, tone_file[window]})
      bench_fail($sformatf("commit split: band %0d TONE_PHASE %06h, not that of window %0d (%06h), so the case was missed",
                           partition_band, tone[23:0], window, tone_file[window]));
    if (lo === {8'h0, lo_file[window]} || lo === {8'h0, lo_file[window - 1]})
      bench_fail($sformatf("commit split: LO_PHASE %06h is the model's for window %0d, so band %0d was not cut alone and the case was missed",
                           lo[23:0], lo === {8'h0, lo_file[window]} ? window : window - 1, SPLIT_BAND));
    if (status[STATUS_PENDING] !== 1'b1)
      report_error($sformatf("commit split: STATUS %08h after window %0d was cut in band %0d alone, expected the commit pending",
                             status, window, SPLIT_BAND));

    wait_stream(previous, 8 * marker_period + 800, "after the split commit");
    $display("commit split: aligned again on marker %0d", stream_marker);
    if (stream_marker <= commit_marker)
      report_error($sformatf("commit split: aligned on marker %0d, expected one after marker %0d", stream_marker, commit_marker));
    wait_checked(96, 4000, "after the split commit");
    wait_commit_landed(8 * marker_period);
    check_active_settings("after the split commit");
    check_status(5'b0, "after the split commit");
  endtask

  // Commit against a lane reset, swept
  // The pin of one band's lane reset moves one cycle at a time from 12
  // cycles before the landing to 12 after it. Each trial commits the other
  // settings of the case, resets the lane, reads the active NCO_FREQ of
  // every band from 20 cycles after the pin on, that band last, and starts
  // the lanes again 20 words ahead of a marker. The eight reads must agree,
  // since all bands copy in the same cycle or none does, and the stream
  // after the realign must follow the model with the new settings from
  // window 0 (Interface, Configuration packets). As the pin moves later
  // the reads must turn once from the old value to the new one. Streams of
  // the first settings restart at marker 3, those of the second at the
  // commit marker.
  //
  // The last trial commits the second settings with CORR_HOLD, with band
  // 4's pin 2 cycles before the landing. Its stream stops after the last
  // sample before the slot, and the hunt reaches the bands 5 cycles after
  // the landing, so no band copies. Every band takes the lo_valid of the
  // window before the slot, and the stream after the realign must be held
  // on that window's coefficients from window 0 on (the case's hold cut).
  localparam int SWEEP_EARLIEST = -12;
  localparam int SWEEP_LATEST = 12;
  localparam int SWEEP_READ = 20;
  localparam int SWEEP_PAUSE = 12;
  localparam int SWEEP_CHECKED = 32;
  localparam int FIRST_HELD = 3;
  localparam int HOLD_BAND = 4;
  localparam int HOLD_PIN = -2;

  // Returns 0 when no band copied, 1 when all did, and 2 when they differ
  task automatic cut_by_lane(input int band, input int pin_offset, input int landing, input bit second,
                             input bit hold, input int marker, output int outcome);
    logic [31:0] packets [MAX_CFG_WORDS];
    logic [31:0] values [BANDS];
    longint header;
    longint pin_cycle;
    int count;
    int held;
    int reader;
    int previous;
    int copies;
    int errors;
    bit named;
    longint started;
    string what;
    what = $sformatf("band %0d pin %0d cycles from the landing", band, pin_offset);

    // Shadows of the other settings, and CORR_HOLD in every band if asked
    composites_unchecked = 1'b1;
    count = second ? mid_count - 1 : init_count - 1;
    for (int position = 0; position < count; position++)
      packets[position] = second ? cfg_mid[position] : cfg_init[position];
    if (hold)
      set_corr_hold(packets, count);
    cfg_send(packets, 0, count);
    model_packets(packets, count);
    held = second ? commit_marker : FIRST_HELD;
    if (hold)
      held = hold_plan[2];

    commit_at_marker(marker, header);
    wait_until(header + landing + pin_offset - 1);
    rx_rst_n[band] = 1'b0;
    pin_cycle = core_cycle + 1;
    count_loss();
    wait_until(pin_cycle + SWEEP_PAUSE - 1);
    lanes_running = 1'b0;
    rx_rst_n[band] = 1'b1;

    // Active NCO_FREQ of every band, or HARMONIC with CORR_HOLD, the reset
    // band last
    wait_until(pin_cycle + SWEEP_READ - 1);
    copies = 0;
    for (int turn = 1; turn <= BANDS; turn++) begin
      reader = (band + turn) % BANDS;
      read_register(reader, hold ? 8'h09 : 8'h08, values[reader]);
      if (values[reader] === (hold ? band_shadow[reader][1] : band_shadow[reader][0]))
        copies++;
    end
    outcome = copies == 0 ? 0 : (copies == BANDS ? 1 : 2);
    if (outcome == 2)
      report_error($sformatf("%s: %0d of %0d bands copied the commit, active %s %06h %06h %06h %06h %06h %06h %06h %06h",
                             what, copies, BANDS, hold ? "HARMONIC" : "NCO_FREQ", values[0], values[1], values[2],
                             values[3], values[4], values[5], values[6], values[7]));
    if (hold)
      check_hold_cut(what);

    // New stream. The monitor's messages name only the stream and the
    // word, so the trial is named at its first error.
    wait_until(pin_cycle + SWEEP_PAUSE + 2 * DELAY_DEPTH + 64);
    composites_unchecked = 1'b0;
    restart_expected = 1'b1;
    start_wanted = held;
    previous = streams_started;
    for (int lane = 0; lane < BANDS; lane++)
      source_next[lane] = marker_word_index(held) - 20;
    lanes_running = 1'b1;
    errors = error_count;
    named = 1'b0;
    started = core_cycle;
    while (streams_started == previous || stream_position < SWEEP_CHECKED) begin
      @(negedge core_clk);
      if (error_count != errors && !named) begin
        $display("%s: the stream after it differs from the model", what);
        named = 1'b1;
      end
      if (core_cycle - started > 8 * marker_period + 4000)
        bench_fail($sformatf("%s: %0d words of the stream from marker %0d after %0d cycles", what,
                             streams_started == previous ? 0 : stream_position, held, core_cycle - started));
    end
    start_wanted = -1;
  endtask

  // CORR_HOLD in the data word of every HARMONIC write
  function automatic void set_corr_hold(inout logic [31:0] packets [MAX_CFG_WORDS], input int count);
    int position;
    position = 0;
    while (position < count) begin
      logic [31:0] header;
      header = packets[position];
      position++;
      if (header[31:28] == OP_WRITE) begin
        for (int index = 0; index < header[7:0]; index++)
          if (header[27:24] != TARGET_TOP && 8'(header[23:16] + index) == 8'h01)
            packets[position + index][4] = 1'b1;
        position += header[7:0];
      end
    end
  endfunction

  // Hold cut of the case: held marker of the stream that the commit is
  // sent in, marker of its slot, held marker of the stream after it, last
  // window before the slot and that window's LO phase
  logic [31:0] hold_plan [5];

  task automatic load_hold_cut();
    string path;
    path = {case_dir, "/hold_cut.hex"};
    expect_values(path, 5);
    $readmemh(path, hold_plan);
    if (hold_plan[0] != FIRST_HELD || hold_plan[2] >= start_markers)
      bench_fail($sformatf("%s: a hold cut sent from marker %0d into a stream held at marker %0d", case_name,
                           hold_plan[0], hold_plan[2]));
  endtask

  // The cut ends every band's stream in the window that starts at the slot,
  // so the last fused phase is that of the window before, and no band copies
  task automatic check_hold_cut(string what);
    logic [31:0] lo;
    read_register(TARGET_TOP, 8'h12, lo);
    if (lo !== hold_plan[4])
      bench_fail($sformatf("%s: LO_PHASE %06h, not the model's %06h for window %0d of the stream from marker %0d, so the streams do not meet as the case plans",
                           what, lo[23:0], hold_plan[4][23:0], hold_plan[3], hold_plan[0]));
  endtask

  task automatic run_commit_sweep();
    int bands [3] = '{1, 4, 7};
    int landing;
    int outcome;
    int turn;
    int last;
    bit second;
    string path;
    bring_up(-1);
    wait_commit_landed(2000);
    load_hold_cut();
    wait_checked(32, 4000, "before the commit sweep");
    locate_landing(landing);
    watchdog_us += 40.0;

    second = 1'b1;
    foreach (bands[pass]) begin
      turn = SWEEP_LATEST + 1;
      last = -1;
      for (int offset = SWEEP_EARLIEST; offset <= SWEEP_LATEST; offset++) begin
        cut_by_lane(bands[pass], offset, landing, second, 1'b0, -1, outcome);
        if (outcome == 1 && turn > SWEEP_LATEST)
          turn = offset;
        if (outcome == 0 && last == 1)
          report_error($sformatf("band %0d pin %0d cycles from the landing: no band copied, after all had with an earlier pin",
                                 bands[pass], offset));
        if (outcome != 2)
          last = outcome;
        second = !second;
      end
      $display("commit sweep, band %0d: every band copied with the pin %0d cycles from the landing or later, none before",
               bands[pass], turn);
      if (turn <= SWEEP_EARLIEST || turn > SWEEP_LATEST)
        report_error($sformatf("band %0d: the copy did not turn within the sweep", bands[pass]));
    end

    // The hold cut follows a stream of the first settings, and the stream
    // after it replaces the expectation of its held marker
    if (!second)
      cut_by_lane(bands[0], SWEEP_LATEST, landing, 1'b0, 1'b0, -1, outcome);
    path = $sformatf("%s/comp_hold.hex", case_dir);
    expect_values(path, expected_length[hold_plan[2]]);
    $readmemh(path, expected_mem, expected_base[hold_plan[2]], expected_base[hold_plan[2]] + expected_length[hold_plan[2]] - 1);
    cut_by_lane(HOLD_BAND, HOLD_PIN, landing, 1'b1, 1'b1, hold_plan[1], outcome);
    if (outcome != 0)
      report_error($sformatf("band %0d pin %0d cycles from the landing with CORR_HOLD: %0s", HOLD_BAND, HOLD_PIN,
                             outcome == 1 ? "every band copied, where the hunt should have cancelled the copy" : "the bands differ"));
    wait_commit_landed(8 * marker_period);
    check_status(5'b0, "commit sweep end");
  endtask

  // Lane lost with its clock
  // A PHY that loses lock stops its recovered clock. The lane reset pin
  // falls, the rx clock stays low from its next rising edge on, and once
  // the clock runs again the pin rises 4 ns later (Integration notes, Reset
  // and start-up). Nothing then times the rx side's clear request, and the
  // aligned state must still end. The Interface's chain from the request
  // to the aligned register (two synchronizer stages and four registers)
  // gives the same 6 to 8 core cycles as with the clock running.
  localparam int STOPPED_EXIT_MOST = 8;

  // The old-stream words after a pin are those written until the exit plus
  // those in the FIFO. A lane reset of the same band with its clock running,
  // whose exit the Interface puts at 6 to 8 cycles, gives the tail against
  // which the exit is measured.
  task automatic reference_tail(int band, output int tail);
    int previous;
    wait_checked(64, 4000, "before a lane reset");
    wait_lane_offset(band, 8, 4 * marker_period);
    @(negedge rx_clk[band]);
    previous = streams_started;
    reset_lane(band, 2);
    wait_stream(previous, 8 * marker_period + 800, $sformatf("after a lane reset of band %0d", band));
    tail = tail_last;
    check_align_loss($sformatf("after a lane reset of band %0d", band));
    cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_ALIGN_LOST, 1'b0);
    clear_losses();
  endtask

  task automatic stop_lane(int band, int stop_cycles);
    logic [31:0] values [16];
    logic [31:0] status;
    longint pin_cycle;
    longint delivered;
    int previous;
    int tail_running;
    int exit_low;
    reference_tail(band, tail_running);
    wait_checked(64, 4000, "before a lane stop");

    // The lane comes back 16 words after a marker
    wait_lane_offset(band, ((16 - stop_cycles / 2 - 2) % marker_period + marker_period) % marker_period, 4 * marker_period);
    @(negedge rx_clk[band]);
    previous = streams_started;
    lane_reset_mark = delivered_total;
    restart_expected = 1'b1;
    tail_limit = STOPPED_EXIT_MOST + MAX_TAIL - 8;
    rx_rst_n[band] = 1'b0;
    rx_halted[band] = 1'b1;
    pin_cycle = core_cycle;
    count_loss();

    wait_until(pin_cycle + 30);
    cfg_read(TARGET_TOP, 8'h10, 4, values);
    if (values[0][5:0] !== 6'b100000 || values[0][STATUS_ALIGNED] !== 1'b0 || values[0][16 + band] !== 1'b0)
      report_error($sformatf("top STATUS %08h 30 cycles after band %0d lost its lane and clock, expected not aligned, band %0d not ready and ALIGN_LOST alone",
                             values[0], band, band));
    if (values[3] !== losses_expected)
      report_error($sformatf("ALIGN_LOSS_COUNT %0d with the lane of band %0d down, expected %0d", values[3], band, losses_expected));
    read_register(band, 8'h10, status);
    if (status[1:0] !== 2'b00 || status[10:8] !== 3'b100)
      report_error($sformatf("band %0d STATUS %08h with its lane and clock down, expected CLEAR and no sticky bit", band, status));

    // Composite words stop
    wait_until(pin_cycle + 60);
    delivered = delivered_total;
    wait_until(pin_cycle + stop_cycles);
    if (delivered_total != delivered)
      report_error($sformatf("%0d composite words delivered while the lane of band %0d was down", delivered_total - delivered, band));

    rx_halted[band] = 1'b0;
    #4.0;
    rx_rst_n[band] = 1'b1;
    wait_stream(previous, 8 * marker_period + 800, $sformatf("after the lane of band %0d came back", band));
    tail_limit = MAX_TAIL;
    exit_low = 6 + tail_last - tail_running;
    $display("lane of band %0d down %0d cycles, clock stopped: %0d old-stream words after the pin against %0d with the clock running, so the exit came %0d to %0d cycles after the pin",
             band, stop_cycles, tail_last, tail_running, exit_low, exit_low + 2);
    if (exit_low > STOPPED_EXIT_MOST)
      report_error($sformatf("the aligned state ended %0d cycles or more after the lane of band %0d went down, at most %0d expected",
                             exit_low, band, STOPPED_EXIT_MOST));
    check_align_loss($sformatf("after the lane of band %0d came back", band));
    wait_checked(96, 4000, $sformatf("after the lane of band %0d came back", band));
  endtask

  task automatic run_lane_stop();
    bring_up(-1);
    stop_lane(4, 300);
    check_status(5'b0, "after the lane of band 4 came back");
    stop_lane(7, 220);
    check_status(5'b0, "after the lane of band 7 came back");
  endtask

  // Acquisition reset with acq_clk stopped. The read side's request must
  // reach the write side without an acq edge, so that the words that the
  // clear drops are not counted as overflow (Interface, Requests that meet).
  localparam int ACQ_STOP_CYCLES = 150;

  task automatic run_acq_stop();
    logic [31:0] values [16];
    int previous;
    int gap_limit;
    bring_up(-1);
    wait_checked(200, 4000, "before the acquisition reset");
    gap_words = -1;
    @(negedge acq_clk);
    acq_stopped = 1'b1;
    acq_rst_n = 1'b0;
    gap_allowed = 1'b1;
    #(ACQ_STOP_CYCLES * 2.0 * core_half_ns - 4.0);
    acq_stopped = 1'b0;
    #4.0;
    acq_rst_n = 1'b1;
    @(negedge core_clk);
    cfg_read(TARGET_TOP, 8'h10, 4, values);
    if (values[1] !== 32'h0 || values[0][STATUS_FIFO_OVERFLOW] !== 1'b0)
      report_error($sformatf("OVERFLOW_COUNT %0d and STATUS %08h after an acquisition reset with acq_clk stopped, expected no overflow",
                             values[1], values[0]));
    if (values[0][STATUS_ALIGNED] !== 1'b1 || values[3] !== losses_expected)
      report_error($sformatf("STATUS %08h and ALIGN_LOSS_COUNT %0d after an acquisition reset with acq_clk stopped, expected aligned and %0d",
                             values[0], values[3], losses_expected));
    previous = stream_checked;
    wait_checked(previous + 96, 4000, "after the acquisition reset with acq_clk stopped");
    if (gap_words <= 0)
      report_error("no word was discarded by the acquisition reset with acq_clk stopped");

    // Lost are the words stored when the reset began and one a core cycle
    // until writes resume, by the 7th core edge after acq_rst_n rose
    gap_limit = FIFO_PEAK + 4 + ACQ_STOP_CYCLES + 7;
    $display("acquisition reset with acq_clk stopped for %0d core cycles: %0d words discarded, at most %0d",
             ACQ_STOP_CYCLES, gap_words, gap_limit);
    if (gap_words > gap_limit)
      report_error($sformatf("%0d words discarded by the acquisition reset with acq_clk stopped, at most %0d", gap_words, gap_limit));
    gap_allowed = 1'b0;
    check_status(5'b0, "after the acquisition reset with acq_clk stopped");
  endtask

  // Two acquisition resets in a row
  // A one-cycle acq_rst_n pulse starts the FIFO's clear handshake, and a
  // second one follows before that handshake has ended. The first pulse
  // falls at an acq edge 585 to 625 ps before a core edge, and the second
  // one rises at every 20 ps across one core cycle, from 0.8 ns before the
  // seventh core edge after that one to 0.2 ns after it. A read side that
  // took the acknowledge at its first edge out of reset would have the
  // write side drop its acknowledge of the first request at that edge, and
  // in this span its second request would find the old acknowledge still
  // in its synchronizer and take it for the answer. A request takes only an
  // acknowledge that it has seen low since its previous request, or one
  // still up after its guard time, to prevent it. After each pair the stream must go on
  // in order with no word from before the resets, with no more words lost
  // than the resets account for, and nothing counted as overflow
  // (Interface, Resets).
  localparam real DOUBLE_LEAD_LOW_NS = 0.585;
  localparam real DOUBLE_LEAD_HIGH_NS = 0.625;
  localparam int DOUBLE_ACK_EDGE = 7;
  localparam real DOUBLE_BEFORE_NS = 0.8;
  localparam real DOUBLE_AFTER_NS = 0.2;
  localparam real DOUBLE_STEP_NS = 0.02;
  localparam int DOUBLE_CHECKED = 16;

  // Time from now to the next rising core edge
  function automatic real core_edge_lead();
    real period;
    real since;
    period = 2.0 * core_half_ns;
    since = $realtime + core_half_ns;
    since = since - period * $floor(since / period);
    return period - since;
  endfunction

  task automatic double_acq_reset(input real rise_ns, output real lead);
    real first_fall;
    real second_fall;
    longint delivered;
    int errors;
    bit named;
    int gap_limit;
    string what;

    // A stream far enough from the end of its expectation
    if (stream_position + 400 > expected_length[stream_marker])
      restart_at_marker(0);
    wait_checked(stream_checked + 8, 4000, "before two acquisition resets");
    do
      @(negedge acq_clk);
    while (core_edge_lead() < DOUBLE_LEAD_LOW_NS || core_edge_lead() > DOUBLE_LEAD_HIGH_NS);
    lead = core_edge_lead();
    what = $sformatf("acquisition resets from %.3f ns before a core edge, the second rising %.3f ns from the core edge %0d cycles after that one",
                     lead, rise_ns, DOUBLE_ACK_EDGE);

    errors = error_count;
    named = 1'b0;
    gap_words = -1;
    first_fall = $realtime;
    acq_rst_n = 1'b0;
    gap_allowed = 1'b1;
    @(negedge acq_clk);
    acq_rst_n = 1'b1;
    second_fall = first_fall + lead + DOUBLE_ACK_EDGE * 2.0 * core_half_ns + rise_ns - 2.0 * acq_half_ns;
    #(second_fall - $realtime);
    acq_rst_n = 1'b0;
    #(2.0 * acq_half_ns);
    acq_rst_n = 1'b1;
    delivered = delivered_total;
    while (delivered_total < delivered + DOUBLE_CHECKED) begin
      @(negedge core_clk);
      if (error_count != errors && !named) begin
        $display("%s: the stream after them differs from the model", what);
        named = 1'b1;
      end
      if ($realtime - first_fall > 1000.0)
        bench_fail($sformatf("%s: %0d composite words in 1 us", what, delivered_total - delivered));
    end
    gap_allowed = 1'b0;

    // The words stored at the first pulse, and one a core cycle until
    // writes resume by the 14th core edge after the second pulse rises,
    // which falls within 16 acq cycles of the first (Interface, Resets)
    gap_limit = FIFO_PEAK + 4 + $rtoi($ceil((second_fall + 2.0 * acq_half_ns - first_fall) / (2.0 * core_half_ns))) + 14;
    if (gap_words <= 0 || gap_words > gap_limit)
      report_error($sformatf("%s: %0d words discarded, 1 to %0d expected", what, gap_words, gap_limit));
  endtask

  task automatic run_acq_double();
    real lead;
    real lead_low;
    real lead_high;
    int trials;
    bring_up(-1);
    wait_checked(64, 4000, "before the acquisition resets");
    lead_low = 1.0;
    lead_high = 0.0;
    trials = 0;
    for (real rise = -DOUBLE_BEFORE_NS; rise <= DOUBLE_AFTER_NS + 0.001; rise += DOUBLE_STEP_NS) begin
      double_acq_reset(rise, lead);
      if (lead < lead_low)
        lead_low = lead;
      if (lead > lead_high)
        lead_high = lead;
      trials++;
    end
    $display("%0d pairs of one-cycle acquisition resets, the first %.3f to %.3f ns before a core edge", trials, lead_low, lead_high);
    check_status(5'b0, "after the acquisition reset pairs");
    expect_register(TARGET_TOP, 8'h11, 32'h0, "OVERFLOW_COUNT after the acquisition reset pairs");
  endtask

  // Resume after an acquisition reset
  // Each trial fills the FIFO with comp_ready low, so that the words stored
  // when acq_rst_n falls are known, and then finds from the stream at the
  // ports the core edge at which the FIFO wrote its first word after the
  // reset. For a reset that begins long after the previous clear handshake
  // ended, that edge must come by the 7th core edge after the pin rises, or
  // by the 9th after it fell where that is later (Interface, Resets). Every
  // fourth trial is a one-cycle reset, which resumes by the second rule.
  localparam int RESUME_AFTER_RISE = 7;
  localparam int RESUME_AFTER_FALL = 9;
  localparam int RESUME_TRIALS = 60;
  localparam int RESUME_LOW_MOST = 40;
  localparam int RESUME_CHECKED = 16;
  localparam int RESUME_SPAN_PS = 8000;
  localparam int RESUME_HISTOGRAM = 32;

  // A first drop of 20 cycles leaves about 18 words in the FIFO, and reads
  // stream for the 6 cycles after it, so the skid stage takes two words when
  // ready falls again. The reset then finds 64 words in the memories, two in
  // the skid stage and one in the output register. Fewer stored words would
  // make the edge found below come out early by as many. 72 cycles at 0.9
  // words a cycle fill the FIFO with room to spare.
  localparam int RESUME_FIRST_DROP = 20;
  localparam int RESUME_STREAMING = 6;
  localparam int RESUME_FILL = 72;
  localparam int RESUME_STORED = 67;
  localparam int RESUME_LATE_OVERFLOWS = 2;

  // Within 3 ps of an edge or a sample point of a clock whose falling edges
  // are at fall_ns, where a pin change would race the bench's own processes
  function automatic bit near_clock_event(real time_ns, real fall_ns, real half_ns);
    real period;
    real offset;
    real distance;
    real targets [3];
    period = 2.0 * half_ns;
    offset = time_ns - fall_ns;
    offset = offset - period * $floor(offset / period);
    targets = '{0.0, half_ns - SAMPLE_LEAD_NS, half_ns};
    for (int index = 0; index < 3; index++) begin
      distance = offset > targets[index] ? offset - targets[index] : targets[index] - offset;
      if (distance < 0.003 || period - distance < 0.003)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Rising core edges from time 0 up to a time
  function automatic int core_edges_until(real time_ns);
    return $rtoi($floor((time_ns - core_half_ns) / (2.0 * core_half_ns))) + 1;
  endfunction

  // The stream index moves on by one at every core edge. Lost between the
  // last word delivered before ready fell and the first one after the
  // reset are the stored words, those counted in OVERFLOW_COUNT, and one at
  // every core edge from the third after the pin fell until writes resume,
  // since the first two still count overflow in RTL simulation (Interface,
  // Requests that meet). With N core edges while the pin is low, the first
  // write is therefore at core edge gap - 67 - OVERFLOW_COUNT - N + 3 after
  // the pin rose. Words written between two close resets are discarded by
  // the second one, so N then counts from the first fall to the last rise.

  // FIFO full, with reads streaming when ready falls
  task automatic fill_before_reset();
    if (stream_position + 400 > expected_length[stream_marker])
      restart_at_marker(0);
    wait_checked(stream_checked + 8, 4000, "before an acquisition reset");
    @(negedge acq_clk);
    ready_mode = READY_LOW;
    repeat (RESUME_FIRST_DROP) @(negedge acq_clk);
    ready_mode = READY_HIGH;
    repeat (RESUME_STREAMING) @(negedge acq_clk);
    ready_mode = READY_LOW;
    gap_words = -1;
    gap_allowed = 1'b1;
    repeat (RESUME_FILL) @(negedge acq_clk);
  endtask

  // First write after the reset, in core edges after its last rise
  task automatic find_resume_edge(input string what, input int edges_low, output int resume_edge);
    logic [31:0] overflows;
    comp_ready = 1'b1;
    ready_mode = READY_HIGH;
    wait_checked(stream_checked + RESUME_CHECKED, 4000, what);
    gap_allowed = 1'b0;
    read_register(TARGET_TOP, 8'h11, overflows);
    cfg_write(TARGET_TOP, 8'h10, 32'h1 << STATUS_FIFO_OVERFLOW, 1'b0);
    resume_edge = gap_words - RESUME_STORED - int'(overflows) - edges_low + RESUME_LATE_OVERFLOWS + 1;
    if (gap_words <= 0) begin
      report_error($sformatf("%s: no word was discarded", what));
      resume_edge = -1;
    end else if (overflows <= RESUME_LATE_OVERFLOWS) begin
      report_error($sformatf("%s: OVERFLOW_COUNT %0d, so the FIFO was not full when the pin fell", what, overflows));
      resume_edge = -1;
    end else if (resume_edge < 1) begin
      report_error($sformatf("%s: %0d words discarded and OVERFLOW_COUNT %0d put the first write at core edge %0d, before acq_rst_n rose",
                             what, gap_words, overflows, resume_edge));
    end
  endtask

  task automatic resume_trial(input int trial, output int resume_edge);
    real acq_falling;
    real fall;
    real rise;
    int low_cycles;
    int edges_low;
    string what;

    fill_before_reset();

    // Pin at a random phase of both clocks
    acq_falling = $realtime;
    low_cycles = (trial % 4 == 0) ? 1 : 1 + next_random() % RESUME_LOW_MOST;
    fall = acq_falling + (next_random() % RESUME_SPAN_PS) / 1000.0;
    while (near_clock_event(fall, 0.0, core_half_ns) ||
           near_clock_event(fall, acq_falling, acq_half_ns) ||
           near_clock_event(fall + low_cycles * 2.0 * acq_half_ns, 0.0, core_half_ns))
      fall += 0.005;
    #(fall - $realtime);
    acq_rst_n = 1'b0;
    #(low_cycles * 2.0 * acq_half_ns);
    rise = $realtime;
    acq_rst_n = 1'b1;
    edges_low = core_edges_until(rise) - core_edges_until(fall);
    what = $sformatf("acquisition reset %0d (%0d acq cycles from %.3f ns)", trial, low_cycles, fall);

    find_resume_edge(what, edges_low, resume_edge);
    if (resume_edge > RESUME_AFTER_RISE && resume_edge + edges_low > RESUME_AFTER_FALL)
      report_error($sformatf("%s: writes resumed at core edge %0d after acq_rst_n rose and %0d after it fell, at most %0d or %0d expected",
                             what, resume_edge, resume_edge + edges_low, RESUME_AFTER_RISE, RESUME_AFTER_FALL));
  endtask

  // Histogram of resume edges, as "edge (trials), ..."
  function automatic string resume_summary(int trials_at [RESUME_HISTOGRAM]);
    string summary;
    summary = "";
    for (int index = 1; index < RESUME_HISTOGRAM; index++) begin
      if (trials_at[index] > 0) begin
        if (summary.len() > 0)
          summary = {summary, ", "};
        summary = {summary, $sformatf("%0d (%0d)", index, trials_at[index])};
      end
    end
    return summary;
  endfunction

  task automatic run_acq_resume();
    int resume_edge;
    int trials_at [RESUME_HISTOGRAM];
    real started;
    string summary;
    bring_up(-1);
    wait_checked(64, 4000, "before the acquisition resets");
    expect_register(TARGET_TOP, 8'h11, 32'h0, "OVERFLOW_COUNT before the acquisition resets");
    for (int index = 0; index < RESUME_HISTOGRAM; index++)
      trials_at[index] = 0;
    started = $realtime;
    for (int trial = 0; trial < RESUME_TRIALS; trial++) begin
      resume_trial(trial, resume_edge);
      if (resume_edge >= 1)
        trials_at[resume_edge < RESUME_HISTOGRAM ? resume_edge : RESUME_HISTOGRAM - 1]++;
    end
    summary = resume_summary(trials_at);
    $display("%0d acquisition resets after a full FIFO in %.1f us, first write at core edge %s after acq_rst_n rose, at most %0d, or %0d after it fell",
             RESUME_TRIALS, ($realtime - started) / 1000.0, summary, RESUME_AFTER_RISE, RESUME_AFTER_FALL);
    check_status(5'b0, "after the acquisition resets");
  endtask

  // Two close acquisition resets
  // The second reset falls 2 to 4 acq cycles after the first one rose,
  // close after the read side's release of the first request, so that in
  // some trials the core side never sees the short gap between the two
  // requests and keeps its acknowledge up. The read side then holds its
  // request for its guard time. Each trial fills the FIFO first, as above,
  // and the first write must come by the 14th core edge after the second
  // rise (Interface, Resets). The first reset lasts 6 to 40 acq cycles, so
  // that the acknowledge is up when it ends, and the second 1 to 8, every
  // fourth one a single cycle.
  localparam int CLOSE_AFTER_RISE = 14;
  localparam int CLOSE_TRIALS = 60;
  localparam int CLOSE_FIRST_LEAST = 6;
  localparam int CLOSE_FIRST_MOST = 40;
  localparam int CLOSE_SECOND_MOST = 8;
  localparam int CLOSE_GAP_LEAST_PS = 1600;
  localparam int CLOSE_GAP_SPAN_PS = 1700;

  task automatic close_trial(input int trial, output int resume_edge);
    real acq_falling;
    real first_fall;
    real first_rise;
    real second_fall;
    real second_rise;
    int first_cycles;
    int second_cycles;
    int edges_low;
    string what;

    fill_before_reset();

    // Both pulses at random phases, clear of every edge
    acq_falling = $realtime;
    first_cycles = CLOSE_FIRST_LEAST + next_random() % (CLOSE_FIRST_MOST - CLOSE_FIRST_LEAST + 1);
    second_cycles = (trial % 4 == 0) ? 1 : 1 + next_random() % CLOSE_SECOND_MOST;
    first_fall = acq_falling + (next_random() % RESUME_SPAN_PS) / 1000.0;
    while (near_clock_event(first_fall, 0.0, core_half_ns) ||
           near_clock_event(first_fall, acq_falling, acq_half_ns) ||
           near_clock_event(first_fall + first_cycles * 2.0 * acq_half_ns, 0.0, core_half_ns))
      first_fall += 0.005;
    first_rise = first_fall + first_cycles * 2.0 * acq_half_ns;
    second_fall = first_rise + (CLOSE_GAP_LEAST_PS + next_random() % CLOSE_GAP_SPAN_PS) / 1000.0;
    while (near_clock_event(second_fall, 0.0, core_half_ns) ||
           near_clock_event(second_fall, acq_falling, acq_half_ns) ||
           near_clock_event(second_fall + second_cycles * 2.0 * acq_half_ns, 0.0, core_half_ns))
      second_fall += 0.005;
    second_rise = second_fall + second_cycles * 2.0 * acq_half_ns;

    #(first_fall - $realtime);
    acq_rst_n = 1'b0;
    #(first_rise - $realtime);
    acq_rst_n = 1'b1;
    #(second_fall - $realtime);
    acq_rst_n = 1'b0;
    #(second_rise - $realtime);
    acq_rst_n = 1'b1;
    edges_low = core_edges_until(second_rise) - core_edges_until(first_fall);
    what = $sformatf("acquisition resets %0d (%0d acq cycles from %.3f ns, then %0d from %.3f ns)",
                     trial, first_cycles, first_fall, second_cycles, second_fall);

    find_resume_edge(what, edges_low, resume_edge);
    if (resume_edge > CLOSE_AFTER_RISE)
      report_error($sformatf("%s: writes resumed at core edge %0d after acq_rst_n rose again, at most %0d expected",
                             what, resume_edge, CLOSE_AFTER_RISE));
  endtask

  task automatic run_acq_close();
    int resume_edge;
    int trials_at [RESUME_HISTOGRAM];
    real started;
    bring_up(-1);
    wait_checked(64, 4000, "before the acquisition resets");
    expect_register(TARGET_TOP, 8'h11, 32'h0, "OVERFLOW_COUNT before the acquisition resets");
    for (int index = 0; index < RESUME_HISTOGRAM; index++)
      trials_at[index] = 0;
    started = $realtime;
    for (int trial = 0; trial < CLOSE_TRIALS; trial++) begin
      close_trial(trial, resume_edge);
      if (resume_edge >= 1)
        trials_at[resume_edge < RESUME_HISTOGRAM ? resume_edge : RESUME_HISTOGRAM - 1]++;
    end
    $display("%0d pairs of close acquisition resets after a full FIFO in %.1f us, first write at core edge %s after the second rise, at most %0d",
             CLOSE_TRIALS, ($realtime - started) / 1000.0, resume_summary(trials_at), CLOSE_AFTER_RISE);
    check_status(5'b0, "after the close acquisition resets");
  endtask

  // Core reset with core_clk stopped while the rx and acq clocks run. The
  // write side's request must reach the FIFO's read side without a core
  // edge, so the stored words are discarded, and of the read side's words
  // only the one in the output register is delivered (Interface, Resets and
  // Further rules). The FIFO holds about 36 words when the reset comes.
  localparam int CORE_STOP_CYCLES = 150;

  task automatic run_core_stop();
    longint delivered;
    int previous;
    bring_up(-1);
    wait_checked(200, 4000, "before the core reset");
    ready_mode = READY_LOW;
    repeat (40) @(negedge acq_clk);
    @(negedge core_clk);
    previous = streams_started;
    restart_expected = 1'b1;
    core_stopped = 1'b1;
    core_rst_n = 1'b0;
    clear_losses();
    delivered = delivered_total;
    repeat (10) @(negedge acq_clk);
    ready_mode = READY_HIGH;
    #(CORE_STOP_CYCLES * 2.0 * core_half_ns - 20.0 * acq_half_ns - 4.0);
    if (delivered_total - delivered > 1)
      report_error($sformatf("%0d composite words delivered after core_rst_n fell with core_clk stopped, at most the one in the output register expected",
                             delivered_total - delivered));
    core_stopped = 1'b0;
    lanes_running = 1'b0;
    #4.0;
    core_rst_n = 1'b1;
    check_reset_registers("after the core reset with core_clk stopped");
    cfg_send(cfg_init, 0, init_count);
    wait_cycles(2 * DELAY_DEPTH + 16);
    for (int band = 0; band < BANDS; band++)
      source_next[band] = marker_word_index(1) - 20;
    lanes_running = 1'b1;
    wait_stream(previous, 8 * marker_period + 800, "after the core reset with core_clk stopped");
    if (stream_marker != 1)
      report_error($sformatf("aligned on marker %0d after the core reset with core_clk stopped, expected 1", stream_marker));
    wait_checked(96, 4000, "after the core reset with core_clk stopped");
    check_status(5'b0, "after the core reset with core_clk stopped");
  endtask

  // Setup
  // With +reverse the pattern is mirrored, so that band 7, otherwise among
  // the latest, leads and waits longest for the others.
  task automatic choose_skews(int most, bit reverse);
    int pattern [BANDS] = '{0, 4, 8, 2, 6, 1, 7, 8};
    for (int band = 0; band < BANDS; band++)
      skew[band] = ((reverse ? 8 - pattern[band] : pattern[band]) * most + 4) / 8;
  endtask

  function automatic string case_of(string test);
    case (test)
      "settings": return "settings";
      "phase_step": return "phase_step";
      "fullscale": return "fullscale";
      "commit_split", "commit_sweep": return "lane_cut";
      default: return "workload";
    endcase
  endfunction

  task automatic clear_sources();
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
  endtask

  task automatic prepare_case();
    case_dir = {"tests/cases/", case_name};
    load_case();
    load_expectations();
    model_packets(cfg_init, init_count);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "align": run_align();
      "align_lane": run_align_lane_reset();
      "settings": begin
        run_compare_all();
        check_fusion();
      end
      "phase_step": run_compare_all();
      "fullscale": begin
        run_compare_all();
        saturate_losses();
      end
      "resets": run_resets();
      "pending": run_pending();
      "ready": run_ready();
      "overflow": run_overflow();
      "scan_clocks": run_scan_clocks();
      "commit_cut": run_process(1);
      "lane_stop": run_process(2);
      "acq_stop": run_process(3);
      "core_stop": run_process(4);
      "commit_split": run_process(5);
      "commit_sweep": run_process(6);
      "acq_double": run_process(7);
      "acq_resume": run_process(8);
      "acq_close": run_process(9);
      default: bench_fail({"unknown test ", test_name});
    endcase
    if (answers.size() != 0)
      report_error($sformatf("%0d unexpected words on cfg_out", answers.size()));
  endtask

  // Tests in processes of their own
  // Every task is inlined into the process that calls it, so these tests
  // each run in a process of their own, started by the host. That keeps
  // the host's process, and the time that Verilator takes to build the
  // bench, from growing with them.
  int process_test = 0;

  task automatic run_process(int test);
    process_test = test;
    wait (process_test == 0);
  endtask

  initial begin : commit_cut_test
    wait (process_test == 1);
    run_commit_cut();
    process_test = 0;
  end

  initial begin : lane_stop_test
    wait (process_test == 2);
    run_lane_stop();
    process_test = 0;
  end

  initial begin : acq_stop_test
    wait (process_test == 3);
    run_acq_stop();
    process_test = 0;
  end

  initial begin : core_stop_test
    wait (process_test == 4);
    run_core_stop();
    process_test = 0;
  end

  initial begin : commit_split_test
    wait (process_test == 5);
    run_commit_split();
    process_test = 0;
  end

  initial begin : commit_sweep_test
    wait (process_test == 6);
    run_commit_sweep();
    process_test = 0;
  end

  initial begin : acq_double_test
    wait (process_test == 7);
    run_acq_double();
    process_test = 0;
  end

  initial begin : acq_resume_test
    wait (process_test == 8);
    run_acq_resume();
    process_test = 0;
  end

  initial begin : acq_close_test
    wait (process_test == 9);
    run_acq_close();
    process_test = 0;
  end

  // A second test in the same run starts from every reset, as at time 0,
  // with the bench's own state as it was then. The clocks keep running.
  task automatic restart(string next_test);
    monitors_on = 1'b0;
    lanes_running = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_out_throttle = 1'b0;
    record_accepts = 1'b0;
    ready_mode = READY_HIGH;
    window_armed = 1'b0;
    drift_ps = 0;
    core_rst_n = 1'b0;
    acq_rst_n = 1'b0;
    for (int band = 0; band < BANDS; band++) begin
      rx_rst_n[band] = 1'b0;
      rx_halted[band] = 1'b0;
    end
    rx_stopped = 1'b0;
    acq_stopped = 1'b0;
    core_stopped = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_follows_core = 1'b0;
    wait_cycles(2 * DELAY_DEPTH + 8);
    stream_on = 1'b0;
    stream_candidates = '0;
    stream_marker = -1;
    stream_position = 0;
    stream_checked = 0;
    streams_started = 0;
    restart_expected = 1'b0;
    start_wanted = -1;
    zero_slot = 1'b0;
    gap_allowed = 1'b0;
    gap_words = -1;
    lane_reset_mark = -1;
    hold_check = 1'b0;
    composites_unchecked = 1'b0;
    tail_limit = MAX_TAIL;
    answers.delete();
    answer_cycles.delete();
    accept_cycles.delete();
    clear_losses();
    clear_sources();
    random_state = 32'h2545f491;
    test_name = next_test;
    case_name = case_of(next_test);
    prepare_case();
    watchdog_us = $realtime / 1000.0 + 40.0;
    $display("test %s on case %s", test_name, case_name);
  endtask

  initial begin : host
    real period_ns;
    real acq_ns;
    int most_skew;
    int phase;
    string next_test;
    int tests_left;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_name = case_of(test_name);
    void'($value$plusargs("case=%s", case_name));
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
    clear_sources();
    make_tables();
    prepare_case();
    $display("test %s on case %s: %0d lane words, marker period %0d, %0d start markers, skew up to %0d rx cycles",
             test_name, case_name, lane_count, marker_period, start_markers, most_skew);
    setup_done = 1'b1;

    // Sign-off takes at most twelve runs, so some runs take two tests. The
    // loop keeps run_test to one call, since Verilator inlines every call.
    tests_left = $value$plusargs("next=%s", next_test) ? 2 : 1;
    while (tests_left > 0) begin
      run_test();
      tests_left--;
      if (tests_left > 0) begin
        $display("test %s done, %0d errors so far", test_name, error_count);
        restart(next_test);
      end
    end
    bench_finish();
  end

  // Watchdog
  real watchdog_us = 40.0;

  initial begin : watchdog
    void'($value$plusargs("timeout_us=%f", watchdog_us));
    while ($realtime < watchdog_us * 1000.0)
      #(watchdog_us * 1000.0 - $realtime);
    bench_fail($sformatf("watchdog: still running after %.0f us in test %s", watchdog_us, test_name));
  end

endmodule
