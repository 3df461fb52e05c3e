// Self-checking testbench of one brc_band, with the bench in the top's place
module brc_band_tb;

  `include "brc_tb_case.svh"

  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_WINDOWS = 512;
  localparam int PARTITION_STARTS = 4;
  localparam int WINDOW = 16;
  localparam int MAX_MARKERS = 64;
  localparam int MAX_WRITES = 64;

  // Cycles at the partition pins, counted from algn_go
  localparam int SAMPLE_REGISTER = 2;
  localparam int SAMPLE_OUT = 54;
  localparam int TONE_OUT = 31;
  localparam int LO_AFTER_TONE = 6;
  localparam int READ_LATENCY = 2;

  // The top's share of the correction loop (input, fusion, output register)
  // and the fixed stages from the correction register to the pin: sine and
  // cosine with gain 3, alignment registers 6, rotation after the delay line 4.
  localparam int TOP_LOOP = 6;
  localparam int AFTER_CORRECTION = 13;
  localparam int LOOP_BOUND = 13;

  // The top's alignment control waits 16 cycles after the last ready flag,
  // and its ports add two registers each way.
  localparam int GO_DELAY = 20;

  // Clocks and resets
  real core_half_ns = 0.444;
  real rx_half_ns = 0.888;
  int rx_phase_ps = 37;
  bit setup_done = 1'b0;
  longint core_cycle = 0;
  event core_sample;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic [47:0] lane_data = 48'h0;
  logic lane_valid = 1'b0;
  logic algn_go = 1'b0;
  logic algn_hunt = 1'b0;
  logic algn_ready;
  logic [23:0] smp_data;
  logic smp_marker;
  logic [23:0] tone_phase;
  logic tone_valid;
  logic tone_commit;
  logic [23:0] lo_phase = 24'h0;
  logic lo_valid = 1'b0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = 8'h0;
  logic [31:0] cfg_wdata = 32'h0;
  logic cfg_bad_parity = 1'b0;
  logic cfg_commit = 1'b0;
  logic [31:0] cfg_rdata;
  logic cfg_rvalid;
  logic stat_error;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;

  brc_band dut (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .algn_go        (algn_go),
    .algn_hunt      (algn_hunt),
    .algn_ready     (algn_ready),
    .smp_data       (smp_data),
    .smp_marker     (smp_marker),
    .tone_phase     (tone_phase),
    .tone_valid     (tone_valid),
    .tone_commit    (tone_commit),
    .lo_phase       (lo_phase),
    .lo_valid       (lo_valid),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_bad_parity (cfg_bad_parity),
    .cfg_commit     (cfg_commit),
    .cfg_rdata      (cfg_rdata),
    .cfg_rvalid     (cfg_rvalid),
    .stat_error     (stat_error),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clock generators
  // Pins are sampled just before the rising edge and inputs change at the
  // falling edge, so "the value in cycle c" is the one sampled at sample c.
  // In the scan test the rx clock stops and scan_clk follows the core clock
  bit rx_stopped = 1'b0;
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

  initial begin : scan_clock
    forever begin
      #5.0;
      if (!scan_follows_core)
        scan_clk = ~scan_clk;
    end
  end

  // Lane source
  // The partition files hold one band, and the bench's own discriminator
  // model lets it drive the other bands' lanes and settings as well.
  int active_band = 0;
  bit lane_running = 1'b0;
  int lane_next = 0;
  int lane_index = -1;
  longint marker_sent_cycle [MAX_MARKERS];
  bit marker_sent [MAX_MARKERS];

  initial begin : rx_clock
    wait (setup_done);
    #(rx_phase_ps / 1000.0);
    forever begin
      #(rx_half_ns);
      rx_clk = !rx_stopped;
      #(rx_half_ns);
      rx_clk = 1'b0;
      if (!rx_stopped)
        lane_step();
    end
  end

  task automatic lane_step();
    if (lane_running) begin
      lane_index = lane_next;
      lane_next++;
      lane_valid = 1'b1;
      lane_data = band_lane_word(lane_index);
      if (is_marker_index(lane_index) && marker_number(lane_index) < MAX_MARKERS) begin
        marker_sent_cycle[marker_number(lane_index)] = core_cycle;
        marker_sent[marker_number(lane_index)] = 1'b1;
      end
    end else begin
      lane_valid = 1'b0;
      lane_data = 48'h0;
    end
  endtask

  // A synthetic lane carries one tone whose phase against the NCO turns
  // 1/37 of a turn a window while its amplitude swings between 2 and 1950
  // on a log scale, so that the arctangent sees every angle and the short
  // vectors of a weak tone as well as long ones.
  bit synthetic_lane = 1'b0;
  real synthetic_frequency = 0.0;

  // A window lane carries one constant sample in every word of window w
  // after marker 0
  bit window_lane = 1'b0;
  logic [23:0] window_sample [MAX_WINDOWS];

  function automatic logic [47:0] band_lane_word(int index);
    logic [47:0] word;
    real angle;
    real amplitude;
    int time_index;
    int offset;
    offset = index - marker_word_index(0);
    if (window_lane && !is_marker_index(index) && offset > 0)
      return {2{window_sample[(offset / (WINDOW / 2)) % MAX_WINDOWS]}};
    if (!synthetic_lane || is_marker_index(index))
      return lane_word(active_band, index);
    for (int half = 0; half < 2; half++) begin
      time_index = 2 * index + half;
      angle = 2.0 * 3.14159265358979323846 * synthetic_frequency * time_index;
      amplitude = 2.0 * $exp($ln(975.0) * (0.5 - 0.5 * $cos(2.0 * 3.14159265358979323846 * time_index / 3200.0)));
      word[24 * half +: 12] = 12'(round_away(amplitude * $cos(angle)));
      word[24 * half + 12 +: 12] = 12'(round_away(amplitude * $sin(angle)));
    end
    return word;
  endfunction

  function automatic int lane_offset();
    int offset;
    offset = (lane_index - first_marker) % marker_period;
    return offset < 0 ? offset + marker_period : offset;
  endfunction

  // Expectations
  logic [23:0] sample_mem [PARTITION_STARTS * MAX_SAMPLES];
  logic [23:0] tone_mem [PARTITION_STARTS * MAX_WINDOWS];
  logic [23:0] lo_mem [PARTITION_STARTS * MAX_WINDOWS];

  task automatic load_expectations();
    string path;
    if (long_count > MAX_SAMPLES || window_count > MAX_WINDOWS || window_count * WINDOW != long_count)
      bench_fail($sformatf("%s: %0d samples in %0d windows", case_name, long_count, window_count));
    for (int start = 0; start < PARTITION_STARTS; start++) begin
      path = $sformatf("%s/smp_%0d.hex", case_dir, start);
      expect_values(path, long_count);
      $readmemh(path, sample_mem, start * MAX_SAMPLES, start * MAX_SAMPLES + long_count - 1);
      path = $sformatf("%s/tone_%0d.hex", case_dir, start);
      expect_values(path, window_count);
      $readmemh(path, tone_mem, start * MAX_WINDOWS, start * MAX_WINDOWS + window_count - 1);
      path = $sformatf("%s/lo_%0d.hex", case_dir, start);
      expect_values(path, window_count);
      $readmemh(path, lo_mem, start * MAX_WINDOWS, start * MAX_WINDOWS + window_count - 1);
    end
  endtask

  // Settings of this band from the case's packets
  int write_count [2];
  int write_address [2][MAX_WRITES];
  logic [31:0] write_value [2][MAX_WRITES];
  bit write_bad [2][MAX_WRITES];
  bit write_commit [2];
  logic [31:0] settings [2][5];

  task automatic collect_writes(input logic [31:0] words [MAX_CFG_WORDS], input int count, input int set);
    int position;
    int total;
    int address;
    int length;
    int op;
    int target;
    logic [31:0] header;
    total = 0;
    write_commit[set] = 1'b0;
    for (address = 0; address < 5; address++)
      settings[set][address] = band_register_reset(address);
    if (set == 1)
      settings[1] = settings[0];
    position = 0;
    while (position < count) begin
      header = words[position];
      op = header[31:28];
      target = header[27:24];
      length = header[7:0];
      position++;
      if (op == OP_WRITE) begin
        if (target == active_band || target == TARGET_ALL) begin
          for (int index = 0; index < length; index++) begin
            address = header[23:16] + index;
            write_address[set][total] = address;
            write_value[set][total] = words[position + index];
            write_bad[set][total] = header[15];
            if (address < 5)
              settings[set][address] = words[position + index] & band_register_mask(address);
            total++;
          end
        end
        position += length;
      end else if (op == OP_COMMIT) begin
        write_commit[set] = 1'b1;
      end
    end
    write_count[set] = total;
  endtask

  // Derotator arithmetic, for samples whose coefficient the bench moves
  int cosine [1024];
  int sine [1024];

  function automatic int round_away(real value);
    return value >= 0.0 ? $rtoi($floor(value + 0.5)) : -$rtoi($floor(-value + 0.5));
  endfunction

  function automatic longint field(logic [47:0] word, int position);
    logic [11:0] bits;
    bits = word[12 * position +: 12];
    return longint'($signed(bits));
  endfunction

  function automatic longint saturate12(longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  // The lane word that holds a sample; a marker slot holds the word before
  function automatic logic [47:0] sample_word(int sample);
    int offset;
    int word_index;
    offset = sample >> 1;
    word_index = marker_word_index(start_marker) + offset;
    if (offset % marker_period == 0)
      word_index = word_index - 1;
    return band_lane_word(word_index);
  endfunction

  // Window w's settings: the mid-run set from the commit window on
  int start_marker = 0;
  int mid_window = -1;
  int commit_window = -1;

  function automatic logic [23:0] rotate_with(int sample, int window, logic [23:0] lo);
    logic [47:0] word;
    word = sample_word(sample);
    return rotate_fields(field(word, (sample % 2) * 2), field(word, (sample % 2) * 2 + 1),
                         (mid_window >= 0 && window >= mid_window) ? 1 : 0, lo);
  endfunction

  function automatic logic [23:0] rotate_fields(longint x_i, longint x_q, int set, logic [23:0] lo);
    longint angle;
    longint k_re;
    longint k_im;
    longint y_re;
    longint y_im;
    longint r_i;
    longint r_q;
    angle = (longint'(settings[set][2]) - longint'(settings[set][1]) * longint'(lo[15:0])) & 64'hffff;
    k_re = (longint'(cosine[angle >> 6]) * longint'(settings[set][3])) >>> 14;
    k_im = (longint'(sine[angle >> 6]) * longint'(settings[set][3])) >>> 14;
    y_re = x_i * k_re - x_q * k_im;
    y_im = x_i * k_im + x_q * k_re;
    r_i = saturate12((y_re + 1024) >>> 11);
    r_q = saturate12((y_im + 1024) >>> 11);
    return {r_q[11:0], r_i[11:0]};
  endfunction

  function automatic logic [23:0] rotate(int sample, int window);
    return rotate_with(sample, window, driven_lo(window));
  endfunction

  // Discriminator model: NCO mix, window sums, CORDIC and unwrap
  int cordic_angle [16];
  logic [23:0] model_tone [MAX_WINDOWS];
  bit model_expectations = 1'b0;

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

  task automatic model_band(int windows);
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
    int set;
    phase = 0;
    previous = 0;
    unwrapped = 0;
    for (int window = 0; window < windows; window++) begin
      set = (mid_window >= 0 && window >= mid_window) ? 1 : 0;
      sum_i = 0;
      sum_q = 0;
      for (int sample = WINDOW * window; sample < WINDOW * window + WINDOW; sample++) begin
        address = phase >>> 14;
        word = sample_word(sample);
        x_i = field(word, (sample % 2) * 2);
        x_q = field(word, (sample % 2) * 2 + 1);
        if (((sample >> 1) % marker_period) != 0) begin
          sum_i = sum_i + x_i * cosine[address] + x_q * sine[address];
          sum_q = sum_q + x_q * cosine[address] - x_i * sine[address];
        end
        phase = (phase + longint'(settings[set][0])) & 64'hffffff;
      end
      difference = wrap(tone_angle(wrap(sum_i, 28), wrap(sum_q, 28)) - longint'(settings[set][4]), 16);
      if (window == 0)
        unwrapped = difference;
      else
        unwrapped = wrap(unwrapped + wrap(difference - previous, 16), 24);
      previous = difference;
      model_tone[window] = unwrapped[23:0];
    end
  endtask

  // The bench's own derotation and tone phases must agree with the case
  // files before they predict stepped LO phases and other bands' data.
  task automatic check_arithmetic();
    int saved;
    saved = start_marker;
    for (int start = 0; start < PARTITION_STARTS; start++) begin
      start_marker = start;
      mid_window = commit_marker >= 0 ? (2 * (commit_marker - start) * marker_period + WINDOW - 1) / WINDOW : -1;
      for (int sample = 0; sample < long_count; sample++)
        if (rotate(sample, sample / WINDOW) !== sample_mem[start * MAX_SAMPLES + sample])
          bench_fail($sformatf("the bench's derotation of sample %0d from marker %0d disagrees with the case", sample, start));
    end
    for (int start = 0; start < PARTITION_STARTS; start++) begin
      start_marker = start;
      mid_window = commit_marker >= 0 ? (2 * (commit_marker - start) * marker_period + WINDOW - 1) / WINDOW : -1;
      model_band(window_count);
      for (int window = 0; window < window_count; window++)
        if (model_tone[window] !== tone_mem[start * MAX_WINDOWS + window])
          bench_fail($sformatf("the bench's tone phase of window %0d from marker %0d disagrees with the case", window, start));
    end
    start_marker = saved;
    mid_window = -1;
  endtask

  // Pin monitor
  // From algn_go on, every sample, tone and register answer is checked at the
  // cycle that the partition interface gives it.
  bit checking = 1'b0;
  longint go_cycle = 0;
  int check_samples = 0;
  bit lo_step = 1'b0;
  bit initial_commit = 1'b0;
  int samples_checked = 0;
  int tones_checked = 0;
  int windows_stepped = 0;
  longint lo_due = -1;
  int lo_window = 0;
  logic [23:0] lo_value = 24'h0;
  longint lo_seen_cycle [MAX_WINDOWS];
  logic [23:0] lo_seen_value [MAX_WINDOWS];
  int lo_to_output = -1;
  longint commit_seen_cycle = -1;
  logic [23:0] last_tone = 24'h0;
  int tone_latency = -1;
  int loop_latency = -1;
  longint read_due = -1;
  logic [31:0] read_value = 32'h0;
  bit read_done = 1'b0;
  int core_reset_samples = 0;
  bit monitors_on = 1'b0;

  // Cycles that may carry samples and tone phases
  // A stream runs from its algn_go until a hunt or a reset stops it, and the
  // one before may still be leaving the pipeline when the next one starts.
  // In every other cycle smp_data, smp_marker and tone_valid must be 0. The
  // stop is the last cycle in which the sample register may hold a sample of
  // the stream. A hunt at the pin in cycle h leaves the last sample in the
  // sample register at h+1, one cycle of STOP_SLACK. A lane reset stops it
  // within LANE_STOP cycles of the pin: up to one rx cycle until the clear
  // request, two synchronizer stages and the read side's state register.
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int LANE_STOP = 5;
  localparam int STOP_SLACK = 1;
  longint stream_go [2] = '{NEVER, NEVER};
  longint stream_stop [2] = '{NEVER, NEVER};

  // A hunt in RUN leaves the samples before it checked, and the windows
  // whose samples are all checked must still give their tone_valid.
  int required_windows = 0;

  // The core reset pin is registered like every other partition input, so
  // the outputs clear one cycle after the cycle that samples it.
  longint reset_settles = -1;

  function automatic bit sample_allowed(longint cycle);
    for (int stream = 0; stream < 2; stream++)
      if (stream_go[stream] != NEVER && cycle >= stream_go[stream] + SAMPLE_OUT &&
          cycle <= stream_stop[stream] + SAMPLE_OUT - SAMPLE_REGISTER + STOP_SLACK)
        return 1'b1;
    return 1'b0;
  endfunction

  // A window's tone_valid leaves 14 cycles after its last sample was in the
  // sample register, so a window cut short by the stop gives none.
  function automatic bit tone_allowed(longint cycle);
    for (int stream = 0; stream < 2; stream++)
      if (stream_go[stream] != NEVER && cycle >= stream_go[stream] + TONE_OUT &&
          (cycle - stream_go[stream] - TONE_OUT) % WINDOW == 0 &&
          cycle <= stream_stop[stream] + TONE_OUT - SAMPLE_REGISTER - WINDOW + 1 + STOP_SLACK)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic stop_stream(longint cycle);
    if (stream_go[0] != NEVER && stream_stop[0] == NEVER)
      stream_stop[0] = cycle;
  endtask

  initial begin : lane_reset_watch
    forever begin
      @(negedge rx_rst_n);
      stop_stream(core_cycle + LANE_STOP);
    end
  end

  task automatic check_quiet(longint relative);
    bit sample_checked;
    if (core_cycle <= reset_settles)
      return;
    sample_checked = checking && relative - SAMPLE_OUT >= 0 && relative - SAMPLE_OUT < check_samples;
    if (!sample_checked && !sample_allowed(core_cycle) && (smp_data !== 24'h0 || smp_marker !== 1'b0))
      report_error($sformatf("smp_data %06h smp_marker %0b in a cycle without a sample", smp_data, smp_marker));
    if (!tone_judged(relative) && tone_valid !== 1'b0 && !(tone_valid === 1'b1 && tone_allowed(core_cycle)))
      report_error($sformatf("tone_valid %0b in a cycle without a window", tone_valid));
  endtask

  function automatic bit tone_due(longint relative);
    return relative >= TONE_OUT && (relative - TONE_OUT) % WINDOW == 0;
  endfunction

  function automatic bit tone_judged(longint relative);
    return checking && relative >= 0 && !(tone_due(relative) && (relative - TONE_OUT) / WINDOW >= required_windows);
  endfunction

  // In the lo_step test every fourth window gets its LO phase moved by
  // LO_STEP, so its samples take a coefficient that the case does not hold.
  localparam logic [23:0] LO_STEP = 24'h000800;

  function automatic bit stepped(int window);
    return lo_step && window % 4 == 3 && window < window_count;
  endfunction

  // Past the case's windows the last LO phase is repeated
  function automatic logic [23:0] driven_lo(int window);
    logic [23:0] value;
    value = lo_mem[start_marker * MAX_WINDOWS + (window < window_count ? window : window_count - 1)];
    return stepped(window) ? value + LO_STEP : value;
  endfunction

  // Without any LO phase since a core reset the coefficient is zero, and
  // every sample leaves as zero
  function automatic logic [23:0] sample_expected(int sample);
    int window;
    window = sample / WINDOW;
    if (lo_withheld)
      return 24'h0;
    if (model_expectations || stepped(window))
      return rotate(sample, window);
    return sample_mem[start_marker * MAX_SAMPLES + sample];
  endfunction

  // The first sample that a window's coefficient reaches is sample 16w.
  // Where it differs from what the previous coefficient gives, a passing
  // check there measures the cycles from lo_valid to the pin.
  task automatic check_sample(int sample);
    logic [23:0] expected;
    bit marker;
    int window;
    marker = ((sample >> 1) % marker_period) == 0;
    window = sample / WINDOW;
    expected = sample_expected(sample);
    if (smp_data !== expected || smp_marker !== marker) begin
      report_error($sformatf("sample %0d from marker %0d: smp_data %06h smp_marker %0b, expected %06h %0b",
                             sample, start_marker, smp_data, smp_marker, expected, marker));
    end else if (sample % WINDOW == 0 && window >= 1 && window < window_count && window < MAX_WINDOWS &&
                 mid_window < 0 && lo_seen_cycle[window] > go_cycle) begin
      if (stepped(window) && expected !== sample_mem[start_marker * MAX_SAMPLES + sample])
        windows_stepped++;
      if (expected !== rotate_with(sample, window, lo_seen_value[window - 1]))
        lo_to_output = int'(core_cycle - lo_seen_cycle[window]);
    end
    samples_checked++;
  endtask

  task automatic check_tone(longint relative);
    logic [23:0] expected_tone;
    int window;
    bit expected_valid;
    bit expected_commit;
    expected_valid = tone_due(relative);
    if (tone_judged(relative) && tone_valid !== expected_valid) begin
      report_error($sformatf("tone_valid %0b at cycle g+%0d", tone_valid, relative));
      return;
    end
    if (tone_valid !== 1'b1)
      return;
    window = (relative - TONE_OUT) / WINDOW;
    last_tone = tone_phase;
    if ((model_expectations || window < window_count) && window * WINDOW < check_samples) begin
      expected_tone = model_expectations ? model_tone[window] : tone_mem[start_marker * MAX_WINDOWS + window];
      if (tone_phase !== expected_tone)
        report_error($sformatf("tone phase of window %0d from marker %0d in band %0d's data: %06h, expected %06h",
                               window, start_marker, active_band, tone_phase, expected_tone));
      expected_commit = (window == 0 && initial_commit) || window == commit_window;
      if (tone_commit !== expected_commit)
        report_error($sformatf("tone_commit %0b with window %0d", tone_commit, window));
      tones_checked++;
    end
    tone_latency = relative - (SAMPLE_REGISTER + WINDOW * window);
    if (tone_latency != TONE_OUT - SAMPLE_REGISTER)
      report_error($sformatf("tone_valid %0d cycles after the window's first sample", tone_latency));
    lo_due = core_cycle + LO_AFTER_TONE;
    lo_window = window;
    lo_value = driven_lo(window);
  endtask

  initial begin : core_monitor
    longint relative;
    forever begin
      @(core_sample);
      if (!core_rst_n) begin
        core_reset_samples++;
        if (core_reset_samples >= 3 && (cfg_rvalid !== 1'b0 || tone_valid !== 1'b0 || algn_ready !== 1'b0 || stat_error !== 1'b0))
          report_error("cfg_rvalid, tone_valid, algn_ready or stat_error is not 0 during the core reset");
        if (core_reset_samples >= 3 && (smp_data !== 24'h0 || smp_marker !== 1'b0))
          report_error("smp_data or smp_marker is not 0 during the core reset");
        read_due = -1;
        reset_settles = core_cycle + 1;
        stream_go = '{NEVER, NEVER};
        stream_stop = '{NEVER, NEVER};
      end else begin
        core_reset_samples = 0;
        if (monitors_on) begin
          relative = core_cycle - go_cycle;
          check_quiet(relative);
          if (tone_valid === 1'b1 && tone_commit === 1'b1)
            commit_seen_cycle = core_cycle;
          if (checking) begin
            if (lo_valid && lo_window < MAX_WINDOWS) begin
              lo_seen_cycle[lo_window] = core_cycle;
              lo_seen_value[lo_window] = lo_phase;
            end
            if (relative - SAMPLE_OUT >= 0 && relative - SAMPLE_OUT < check_samples)
              check_sample(int'(relative - SAMPLE_OUT));
            if (relative >= 0)
              check_tone(relative);
          end
          if (cfg_rvalid !== (core_cycle == read_due))
            report_error($sformatf("cfg_rvalid %0b, a read answer was %0sdue", cfg_rvalid, core_cycle == read_due ? "" : "not "));
          if (core_cycle == read_due) begin
            read_value = cfg_rdata;
            read_done = 1'b1;
          end
        end
      end
    end
  end

  // The top's side of the loop: lo_phase exactly LO_AFTER_TONE cycles after
  // tone_valid, unless the test withholds it
  bit lo_withheld = 1'b0;

  initial begin : lo_driver
    wait (setup_done);
    forever begin
      @(negedge core_clk);
      if (lo_due == core_cycle + 1 && !lo_withheld) begin
        lo_valid = 1'b1;
        lo_phase = lo_value;
      end else begin
        lo_valid = 1'b0;
      end
    end
  end

  // The top drops cfg_commit once tone_commit has come back
  bit commit_follows_tone = 1'b1;

  initial begin : commit_driver
    wait (setup_done);
    forever begin
      @(negedge core_clk);
      if (commit_follows_tone && cfg_commit && commit_seen_cycle >= 0 && core_cycle >= commit_seen_cycle + 2) begin
        cfg_commit = 1'b0;
        commit_seen_cycle = -1;
      end
    end
  end

  // Register access
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic register_write(int address, logic [31:0] value, bit bad_parity);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 8'(address);
    cfg_wdata = value;
    cfg_bad_parity = bad_parity;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_bad_parity = 1'b0;
  endtask

  task automatic register_read(input int address, output logic [31:0] value);
    read_done = 1'b0;
    read_due = core_cycle + 1 + READ_LATENCY;
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 8'(address);
    @(negedge core_clk);
    cfg_valid = 1'b0;
    repeat (READ_LATENCY + 1) @(negedge core_clk);
    if (!read_done)
      bench_fail($sformatf("no answer to the read of register %02h", address));
    value = read_value;
  endtask

  task automatic expect_register(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic write_settings(int set);
    for (int index = 0; index < write_count[set]; index++)
      register_write(write_address[set][index], write_value[set][index], write_bad[set][index]);
  endtask

  task automatic expect_settings(int set, int base, string what);
    for (int address = 0; address < 5; address++)
      expect_register(base + address, settings[set][address], what);
  endtask

  // Alignment, as the top does it
  task automatic wait_ready(int most_cycles, string what);
    longint started;
    started = core_cycle;
    while (algn_ready !== 1'b1) begin
      @(negedge core_clk);
      if (core_cycle - started > most_cycles)
        bench_fail($sformatf("%s: algn_ready did not rise within %0d cycles", what, most_cycles));
    end
  endtask

  // The lane may start again from an earlier word, so the held marker is
  // the one sent last, not the highest number sent.
  function automatic int latest_marker();
    int latest;
    latest = -1;
    for (int marker = 0; marker < MAX_MARKERS; marker++)
      if (marker_sent[marker] && (latest < 0 || marker_sent_cycle[marker] >= marker_sent_cycle[latest]))
        latest = marker;
    return latest;
  endfunction

  task automatic go(int samples, int expected_held, string what);
    int held;
    wait_ready(8 * marker_period + 400, what);
    held = latest_marker();
    if (expected_held >= 0 && held != expected_held)
      report_error($sformatf("%s: the band holds marker %0d, expected %0d", what, held, expected_held));
    repeat (GO_DELAY) begin
      @(negedge core_clk);
      if (algn_ready !== 1'b1)
        report_error($sformatf("%s: algn_ready fell in HOLD", what));
    end
    if (samples > 0 && (held < 0 || held >= PARTITION_STARTS))
      bench_fail($sformatf("%s: the band holds marker %0d, which has no expectation", what, held));
    start_marker = (held < 0 || held >= PARTITION_STARTS) ? 0 : held;
    mid_window = -1;
    commit_window = -1;
    initial_commit = cfg_commit;
    check_samples = samples;
    samples_checked = 0;
    tones_checked = 0;
    windows_stepped = 0;
    for (int window = 0; window < MAX_WINDOWS; window++) begin
      lo_seen_cycle[window] = 0;
      lo_seen_value[window] = 24'h0;
    end
    algn_go = 1'b1;
    go_cycle = core_cycle + 1;
    stream_go[1] = stream_go[0];
    stream_stop[1] = stream_stop[0];
    stream_go[0] = go_cycle;
    stream_stop[0] = NEVER;
    checking = samples > 0;
    required_windows = 1 << 30;
    @(negedge core_clk);
    algn_go = 1'b0;
    $display("%s: algn_go on marker %0d at core cycle %0d", what, held, go_cycle);
  endtask

  task automatic hunt();
    int last_count;
    // The samples of the window that the hunt cuts short keep the previous
    // window's coefficient, which the case files do not hold, so only whole
    // windows stay checked.
    last_count = (int'(core_cycle + 1 - go_cycle) - SAMPLE_REGISTER - STOP_SLACK + 1) / WINDOW * WINDOW;
    if (checking && check_samples > last_count)
      check_samples = last_count;
    required_windows = check_samples / WINDOW;
    algn_hunt = 1'b1;
    stop_stream(core_cycle + 1);
    @(negedge core_clk);
    algn_hunt = 1'b0;
    // Input register, state register and ready output register, so the pin
    // is low three cycles after algn_hunt
    repeat (2) begin
      if (algn_ready === 1'b0)
        return;
      @(negedge core_clk);
    end
    if (algn_ready !== 1'b0)
      report_error("algn_ready did not fall within 3 cycles of algn_hunt");
  endtask

  task automatic wait_checked(int samples, string what);
    longint started;
    started = core_cycle;
    while (core_cycle < go_cycle + SAMPLE_OUT + samples + 1) begin
      @(negedge core_clk);
      if (core_cycle - started > 4 * samples + 1000)
        bench_fail($sformatf("%s: stuck", what));
    end
    if (checking && samples_checked < samples - 1)
      report_error($sformatf("%s: %0d of %0d samples checked", what, samples_checked, samples));
  endtask

  task automatic wait_lane_offset(int offset);
    longint started;
    started = core_cycle;
    while (lane_offset() != offset) begin
      @(negedge core_clk);
      if (core_cycle - started > 4 * marker_period + 100)
        bench_fail($sformatf("lane never reached offset %0d", offset));
    end
  endtask

  // Assertion start
  // The design's assertions look back with $past, and a random start state
  // has no history, so they are switched on only once the reset, which every
  // run holds from time 0, has reached every register.
  initial begin : assertion_control
    $assertoff;
    repeat (12) @(posedge core_clk);
    $asserton;
  end

  // Bring-up
  // The first register write goes in the first cycle after the core reset.
  task automatic bring_up(int first_word, int samples);
    wait_cycles(16);
    rx_rst_n = 1'b1;
    wait_cycles(4);
    core_rst_n = 1'b1;
    monitors_on = 1'b1;
    write_settings(0);
    cfg_commit = write_commit[0];
    lane_next = first_word;
    lane_running = 1'b1;
    if (samples >= 0)
      go(samples, first_word < first_marker ? 0 : -1, "bring-up");
  endtask

  task automatic report_loop();
    loop_latency = 1 + TOP_LOOP + lo_to_output - AFTER_CORRECTION;
    $display("FIGURE tone_latency_cycles %0d", tone_latency);
    $display("FIGURE lo_to_output_cycles %0d", lo_to_output);
    $display("FIGURE loop_cycles %0d", loop_latency);
    if (lo_to_output < 0)
      report_error("no window boundary showed where the coefficient changes");
    else if (lo_to_output != SAMPLE_OUT - (TONE_OUT + LO_AFTER_TONE))
      report_error($sformatf("a new coefficient reaches the pin %0d cycles after lo_valid, the partition interface gives %0d",
                             lo_to_output, SAMPLE_OUT - (TONE_OUT + LO_AFTER_TONE)));
    if (loop_latency > LOOP_BOUND)
      report_error($sformatf("correction loop of %0d cycles, bound %0d", loop_latency, LOOP_BOUND));
  endtask

  // With the lane paused, every register reads its reset value
  task automatic check_reset_values(string what);
    logic [31:0] value;
    for (int address = 0; address < 5; address++) begin
      expect_register(address, band_register_reset(address), what);
      expect_register(8'h08 + address, band_register_reset(address), what);
    end
    register_read(8'h10, value);
    if (value[1:0] !== 2'b00 || value[9:8] !== 2'b00)
      report_error($sformatf("%s: STATUS %08h", what, value));
    expect_register(8'h11, 32'h0, what);
    expect_register(8'h12, 32'h0, what);
    if (stat_error !== 1'b0)
      report_error($sformatf("%s: stat_error is 1", what));
  endtask

  // Tests
  task automatic run_compare(int samples);
    logic [31:0] value;
    bring_up(0, samples);
    wait_checked(samples / 2, "first half");
    expect_settings(0, 8'h08, "active settings");
    expect_settings(0, 8'h00, "shadow settings");
    expect_register(8'h10, 32'h0000_0300, "STATUS in RUN");
    register_read(8'h11, value);
    if (value < 2 || value > 30)
      report_error($sformatf("OCCUPANCY %0d in RUN", value));
    wait_checked(samples, "comparison");
    register_read(8'h12, value);
    if (value !== {8'h0, last_tone})
      report_error($sformatf("TONE_PHASE reads %08h, the last tone_phase was %06h", value, last_tone));
    $display("checked %0d samples and %0d tone phases from marker %0d", samples_checked, tones_checked, start_marker);
    if (case_name != "fullscale")
      report_loop();
  endtask

  // A second case in the same run, from each of its partition starts. A
  // one-cycle core reset clears the first case's settings, and each start
  // is a hunt with the lane restarted 20 words ahead of its marker.
  task automatic run_starts(string name);
    checking = 1'b0;
    hunt();
    lane_running = 1'b0;
    wait_cycles(4);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    case_name = name;
    case_dir = {"tests/cases/", name};
    load_case();
    load_expectations();
    if (commit_marker >= 0)
      bench_fail($sformatf("%s: a case with a mid-run commit cannot follow another", name));
    active_band = partition_band;
    model_expectations = 1'b0;
    collect_writes(cfg_init, init_count, 0);
    check_arithmetic();
    $display("case %s, band %0d: %0d samples from each of %0d start markers",
             case_name, partition_band, long_count, PARTITION_STARTS);
    wait_clear_done();
    write_settings(0);
    cfg_commit = write_commit[0];

    for (int start = 0; start < PARTITION_STARTS; start++) begin
      if (start > 0) begin
        wait_lane_offset(marker_period / 2);
        checking = 1'b0;
        hunt();
        lane_running = 1'b0;
        wait_cycles(40);
      end
      lane_next = marker_word_index(start) - 20;
      lane_running = 1'b1;
      go(long_count, start, $sformatf("%s from marker %0d", name, start));
      wait_checked(long_count, $sformatf("%s from marker %0d", name, start));
      $display("checked %0d samples and %0d tone phases of %s from marker %0d",
               samples_checked, tones_checked, name, start);
      if (tones_checked < window_count)
        report_error($sformatf("only %0d of %0d tone phases checked from marker %0d", tones_checked, window_count, start));
    end
    expect_settings(0, 8'h08, $sformatf("active settings of %s", name));
    expect_register(8'h10, 32'h0000_0300, $sformatf("STATUS after %s", name));
  endtask

  // The commit of cfg_mid must reach the band between the slots of markers
  // J-1 and J, so cfg_commit rises half a marker period before J's slot.
  task automatic run_settings();
    int slot_cycle;
    bring_up(0, long_count);
    if (commit_marker < 0 || start_marker >= commit_marker)
      bench_fail("the case has no mid-run commit after the start marker");
    mid_window = (2 * (commit_marker - start_marker) * marker_period + WINDOW - 1) / WINDOW;
    commit_window = mid_window;
    while (cfg_commit)
      @(negedge core_clk);
    collect_writes(cfg_mid, mid_count, 1);
    write_settings(1);
    expect_settings(1, 8'h00, "shadow settings before the mid-run commit");
    expect_settings(0, 8'h08, "active settings before the mid-run commit");
    slot_cycle = go_cycle + SAMPLE_REGISTER + 2 * (commit_marker - start_marker) * marker_period;
    if (core_cycle > slot_cycle - marker_period)
      bench_fail("too late for the mid-run commit");
    while (core_cycle < slot_cycle - marker_period)
      @(negedge core_clk);
    cfg_commit = 1'b1;
    while (core_cycle < slot_cycle + 4 * WINDOW)
      @(negedge core_clk);
    expect_settings(1, 8'h08, "active settings after the mid-run commit");
    wait_checked(long_count, "comparison");
    $display("checked %0d samples and %0d tone phases from marker %0d, commit at window %0d",
             samples_checked, tones_checked, start_marker, mid_window);
  endtask

  task automatic run_lo_step();
    int samples;
    samples = 512;
    lo_step = 1'b1;
    bring_up(0, samples);
    wait_checked(samples, "stepped LO phase");
    $display("%0d windows took the stepped LO phase", windows_stepped);
    if (windows_stepped < samples / WINDOW / 4 - 2)
      report_error($sformatf("only %0d windows showed the stepped LO phase", windows_stepped));
    report_loop();
  endtask

  // Hunt from HOLD, then from RUN
  task automatic run_hunt();
    int first;
    bring_up(first_marker - 20, -1);
    wait_ready(8 * marker_period + 400, "first hold");
    wait_cycles(4);
    if (latest_marker() != 0)
      report_error($sformatf("the band holds marker %0d, expected 0", latest_marker()));
    hunt();
    go(long_count, 1, "after algn_hunt in HOLD");
    if (start_marker != 1)
      report_error($sformatf("holds marker %0d after algn_hunt in HOLD, expected 1", start_marker));
    wait_checked(96, "after algn_hunt in HOLD");
    first = start_marker;
    hunt();
    go(320, -1, "after algn_hunt in RUN");
    if (start_marker <= first)
      report_error($sformatf("holds marker %0d after algn_hunt in RUN", start_marker));
    wait_checked(check_samples, "after algn_hunt in RUN");
    expect_register(8'h10, 32'h0000_0300, "STATUS after the hunts");
  endtask

  // Lane reset in mid-traffic: settings and status are kept
  task automatic run_lane_reset();
    logic [31:0] value;
    bring_up(0, long_count);
    wait_checked(64, "before the lane reset");
    wait_lane_offset(4);
    rx_rst_n = 1'b0;
    wait_cycles(8);
    if (algn_ready !== 1'b0)
      report_error("algn_ready is still 1 with the lane in reset");
    checking = 1'b0;
    register_read(8'h10, value);
    if (value[10:8] !== 3'b100 || value[1:0] !== 2'b00)
      report_error($sformatf("STATUS %08h with the lane in reset, expected CLEAR only", value));
    wait_cycles(32);
    rx_rst_n = 1'b1;
    expect_settings(0, 8'h08, "active settings in the first cycle after the lane reset");
    expect_settings(0, 8'h00, "shadow settings after the lane reset");
    hunt();
    go(320, -1, "after the lane reset");
    wait_checked(320, "after the lane reset");
    expect_settings(0, 8'h08, "active settings after the lane reset");
    expect_register(8'h10, 32'h0000_0300, "STATUS after the lane reset");

    // Lane running through a short reset
    // Words that arrive in reset or in CLEAR are dropped, so the buffer is
    // empty when CLEAR ends and the first marker after it is held. The lane
    // restarts 4 words ahead of marker 1 as soon as STATUS shows CLEAR gone.
    // The reset starts early in a marker period, so no marker arrives while
    // CLEAR is polled.
    checking = 1'b0;
    hunt();
    wait_lane_offset(8);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (3) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    wait_clear_done();
    if (lane_offset() < 8 || lane_offset() > marker_period - 8)
      bench_fail($sformatf("lane at offset %0d when CLEAR ended, too close to a marker", lane_offset()));
    lane_next = marker_word_index(1) - 4;
    go(320, 1, "marker 1 right after CLEAR");
    wait_checked(320, "marker 1 right after CLEAR");
    expect_register(8'h10, 32'h0000_0300, "STATUS after the lane ran through its reset");
  endtask

  // Core reset in mid-traffic: settings return to their reset values
  task automatic run_core_reset();
    logic [31:0] value;
    int samples;
    bring_up(0, long_count);
    wait_checked(64, "before the core reset");
    wait_lane_offset(marker_period / 2);
    checking = 1'b0;

    // A read in the cycle in which the reset pin falls is not answered
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 8'h03;
    core_rst_n = 1'b0;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    wait_cycles(7);
    core_rst_n = 1'b1;
    register_write(write_address[0][0], write_value[0][0], write_bad[0][0]);
    expect_register(write_address[0][0], settings[0][write_address[0][0]] & band_register_mask(write_address[0][0]),
                    "register written in the first cycle after the core reset");
    for (int address = 0; address < 5; address++) begin
      if (address != write_address[0][0])
        expect_register(address, band_register_reset(address), "shadow settings after the core reset");
      expect_register(8'h08 + address, band_register_reset(address), "active settings after the core reset");
    end
    register_read(8'h10, value);
    if (value[1:0] !== 2'b00 || value[9] !== 1'b0)
      report_error($sformatf("STATUS %08h after the core reset", value));
    expect_register(8'h12, 32'h0, "TONE_PHASE after the core reset");
    write_settings(0);
    cfg_commit = 1'b1;
    go(320, -1, "after the core reset");
    wait_checked(320, "after the core reset");
    expect_settings(0, 8'h08, "active settings after the core reset");

    // Resets in quick succession, core and lane, each while the clear
    // handshake of the one before may still be running
    checking = 1'b0;
    lane_running = 1'b0;
    for (int pulse = 0; pulse < 12; pulse++) begin
      if (pulse % 3 == 2) begin
        rx_rst_n = 1'b0;
        @(negedge rx_clk);
        rx_rst_n = 1'b1;
      end else begin
        core_rst_n = 1'b0;
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      wait_cycles(2 + (pulse * 5) % 13);
    end

    // A core reset while the lane is held in reset, as when the link comes up
    // after the core: the acknowledge comes only once the lane is released.
    rx_rst_n = 1'b0;
    wait_cycles(3);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(48);
    rx_rst_n = 1'b1;
    wait_clear_done();
    check_reset_values("after a burst of resets");
    write_settings(0);
    cfg_commit = 1'b1;
    lane_next = first_marker - 11;
    lane_running = 1'b1;
    go(160, 0, "after a burst of resets");
    wait_checked(160, "after a burst of resets");

    // One cycle is a whole reset. The lane then starts again from word 0.
    wait_lane_offset(marker_period / 2);
    checking = 1'b0;
    lane_running = 1'b0;
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    check_reset_values("after a one-cycle core reset");
    wait_clear_done();
    write_settings(0);
    cfg_commit = 1'b1;
    lane_next = 0;
    lane_running = 1'b1;
    go(160, 0, "after a one-cycle core reset");
    wait_checked(160, "after a one-cycle core reset");

    // The settings in use inside the band return to their reset values too,
    // so an alignment without a commit runs with F = 0, unit gain and no
    // correction. The window lane gives full-scale window sums first.
    samples = 2048;
    wait_lane_offset(marker_period / 2);
    checking = 1'b0;
    lane_running = 1'b0;
    cfg_commit = 1'b0;
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    check_reset_values("before the alignment with reset settings");
    wait_clear_done();
    for (int address = 0; address < 5; address++)
      settings[0][address] = band_register_reset(address);
    choose_window_samples(samples / WINDOW);
    window_lane = 1'b1;
    start_marker = 0;
    mid_window = -1;
    model_band(samples / WINDOW);
    model_expectations = 1'b1;
    lane_next = 0;
    lane_running = 1'b1;
    go(samples, 0, "reset settings");
    wait_checked(samples, "reset settings");
    $display("checked %0d samples and %0d tone phases with the reset settings", samples_checked, tones_checked);
    if (tones_checked < samples / WINDOW - 1)
      report_error($sformatf("only %0d tone phases checked with the reset settings", tones_checked));
    expect_settings(0, 8'h08, "active settings without a commit");
    reset_meets_loop();
  endtask

  // A core reset between a window's tone_valid and its lo_valid. The top's
  // lo_valid still comes and forms a coefficient, but the reset has emptied
  // the delay line, so smp_data stays 0 with the lane stopped. The band then
  // aligns again and the top sends no LO phase at all: the coefficient is
  // still the zero of the reset, and every sample leaves as zero with its
  // marker flag.
  task automatic reset_meets_loop();
    longint started;
    bit lo_after_reset;
    started = core_cycle;
    while (!(lo_due > core_cycle + 3)) begin
      @(negedge core_clk);
      if (core_cycle - started > 4 * WINDOW)
        bench_fail("no tone_valid before the reset in the loop");
    end
    checking = 1'b0;
    lane_running = 1'b0;
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    lo_after_reset = 1'b0;
    repeat (2 * SAMPLE_OUT) begin
      @(negedge core_clk);
      if (lo_valid)
        lo_after_reset = 1'b1;
    end
    if (!lo_after_reset)
      report_error("no lo_valid reached the band after the reset in the loop");

    core_rst_n = 1'b0;
    wait_cycles(16);
    core_rst_n = 1'b1;
    wait_clear_done();
    lo_withheld = 1'b1;
    lane_next = 0;
    lane_running = 1'b1;
    go(4 * WINDOW, 0, "no LO phase after a core reset");
    wait_checked(4 * WINDOW, "no LO phase after a core reset");
    lo_withheld = 1'b0;
  endtask

  // Constant samples for the window lane: full-scale corners and axes,
  // whose window sums come within 0.1% of 2**26, then samples of every size
  // and angle. Both fields at -2048 would make the word a marker.
  function automatic int clip12(int value);
    return value > 2047 ? 2047 : (value < -2048 ? -2048 : value);
  endfunction

  task automatic choose_window_samples(int windows);
    int corner_i [8] = '{2047, -2048, -2048, 2047, -2048, 0, 0, 2047};
    int corner_q [8] = '{-2048, -2047, 2047, 2047, 0, 2047, -2048, 0};
    int sample_i;
    int sample_q;
    real magnitude;
    real angle;
    for (int window = 0; window < windows; window++) begin
      if (window < 8) begin
        sample_i = corner_i[window];
        sample_q = corner_q[window];
      end else begin
        magnitude = 2.0 ** (11.0 * (next_random() % 1024) / 1024.0);
        angle = 2.0 * 3.14159265358979323846 * (next_random() % 65536) / 65536.0;
        sample_i = clip12(round_away(magnitude * $cos(angle)));
        sample_q = clip12(round_away(magnitude * $sin(angle)));
      end
      window_sample[window] = {12'(sample_q), 12'(sample_i)};
    end
  endtask

  // Parity, commit rules, W1C and buffer errors
  task automatic run_status();
    logic [31:0] value;
    logic [47:0] last_word;
    logic [23:0] repeated [2];
    logic [1:0] seen;
    int last_index;
    int slot;
    int slot_cycle;
    bring_up(0, long_count);
    wait_checked(96, "before the status test");

    sweep_addresses();

    // Bad parity in a shadow is not checked
    register_write(8'h03, settings[0][3], 1'b1);
    wait_cycles(16);
    if (stat_error !== 1'b0)
      report_error("stat_error rose with bad parity in a shadow only");
    expect_register(8'h10, 32'h0000_0300, "STATUS with bad parity in a shadow");

    // Commit it at the next marker slot
    commit_follows_tone = 1'b0;
    slot = ((core_cycle - go_cycle - SAMPLE_REGISTER) / (2 * marker_period) + 2) * 2 * marker_period;
    slot_cycle = go_cycle + SAMPLE_REGISTER + slot;
    while (core_cycle < slot_cycle - marker_period)
      @(negedge core_clk);
    commit_window = slot / WINDOW;
    cfg_commit = 1'b1;
    while (core_cycle < slot_cycle) begin
      @(negedge core_clk);
      if (stat_error !== 1'b0)
        report_error("stat_error rose before the marker slot of the commit");
    end
    wait_cycles(4);
    if (stat_error !== 1'b1)
      report_error("stat_error did not rise within 4 cycles of the commit's marker slot");
    expect_register(8'h10, 32'h0000_0302, "STATUS after committing bad parity");

    // With cfg_commit still up the next slot must not commit again
    register_write(8'h02, settings[0][2] ^ 32'h1, 1'b0);
    while (core_cycle < slot_cycle + 2 * marker_period + 8)
      @(negedge core_clk);
    expect_register(8'h0a, settings[0][2], "active STATIC_PHASE at a second slot without cfg_commit falling");

    // Good parity back, then clear
    cfg_commit = 1'b0;
    register_write(8'h02, settings[0][2], 1'b0);
    register_write(8'h03, settings[0][3], 1'b0);
    wait_cycles(2);
    slot_cycle = slot_cycle + 4 * marker_period;
    commit_window = (slot + 4 * marker_period) / WINDOW;
    cfg_commit = 1'b1;
    while (core_cycle < slot_cycle + 8)
      @(negedge core_clk);
    cfg_commit = 1'b0;
    register_write(8'h10, 32'h2, 1'b0);
    wait_cycles(4);
    if (stat_error !== 1'b0)
      report_error("stat_error still 1 after clearing PARITY_ERROR");
    expect_register(8'h10, 32'h0000_0300, "STATUS after clearing PARITY_ERROR");
    wait_checked(slot + 6 * marker_period, "after the parity commits");

    // Each register's parity on its own, the same value written with bad
    // parity and committed, then good parity again
    checking = 1'b0;
    commit_follows_tone = 1'b1;
    for (int address = 0; address < 5; address++) begin
      register_write(address, settings[0][address], 1'b1);
      commit_and_wait();
      if (stat_error !== 1'b1)
        report_error($sformatf("stat_error is 0 after committing bad parity in register %02h", address));
      expect_register(8'h10, 32'h0000_0302, $sformatf("STATUS after committing bad parity in register %02h", address));
      register_write(address, settings[0][address], 1'b0);
      commit_and_wait();
      register_write(8'h10, 32'h2, 1'b0);
      expect_register(8'h10, 32'h0000_0300, $sformatf("STATUS after good parity in register %02h", address));
    end

    // Starve the buffer in RUN
    // Once the buffer is empty every word slot repeats the two samples of
    // the last word read, with no marker flag. The case's windows are over
    // by now, so the monitor sends the case's last LO phase for every window
    // and the coefficient stays. The two corrected samples are then known.
    if (core_cycle < go_cycle + SAMPLE_OUT + WINDOW * window_count)
      bench_fail("the buffer is starved inside the case's windows");
    checking = 1'b1;
    wait_cycles(4 * WINDOW);
    lane_running = 1'b0;
    last_index = is_marker_index(lane_index) ? lane_index - 1 : lane_index;
    last_word = band_lane_word(last_index);
    for (int half = 0; half < 2; half++)
      repeated[half] = rotate_fields(field(last_word, 2 * half), field(last_word, 2 * half + 1), 0,
                                     driven_lo(window_count));
    wait_cycles(80);
    if (stat_error !== 1'b1)
      report_error("stat_error did not rise with the buffer run empty");
    register_read(8'h10, value);
    if (value[0] !== 1'b1)
      report_error($sformatf("STATUS %08h with the buffer run empty", value));
    wait_cycles(20);
    seen = 2'b00;
    for (int cycle = 0; cycle < 32; cycle++) begin
      for (int half = 0; half < 2; half++)
        if (smp_data === repeated[half])
          seen[half] = 1'b1;
      if ((smp_data !== repeated[0] && smp_data !== repeated[1]) || smp_marker !== 1'b0)
        report_error($sformatf("smp_data %06h smp_marker %0b with the buffer empty, expected %06h or %06h repeated from lane word %0d",
                               smp_data, smp_marker, repeated[0], repeated[1], last_index));
      @(negedge core_clk);
    end
    if (seen !== 2'b11)
      report_error($sformatf("the slots with the buffer empty did not repeat both samples of lane word %0d", last_index));
    checking = 1'b0;
    lane_running = 1'b1;
    hunt();
    go(0, -1, "after the buffer error");
    wait_cycles(40);
    register_write(8'h10, 32'h1, 1'b0);
    wait_cycles(4);
    if (stat_error !== 1'b0)
      report_error("stat_error still 1 after clearing BUF_ERROR");
    expect_register(8'h10, 32'h0000_0300, "STATUS after clearing BUF_ERROR");
  endtask

  // The top's commit: cfg_commit until tone_commit has come back
  task automatic commit_and_wait();
    longint started;
    started = core_cycle;
    commit_seen_cycle = -1;
    cfg_commit = 1'b1;
    while (cfg_commit) begin
      @(negedge core_clk);
      if (core_cycle - started > 4 * marker_period + 100)
        bench_fail("a commit did not come back as tone_commit");
    end
    wait_cycles(2);
  endtask

  task automatic wait_clear_done();
    logic [31:0] value;
    int reads;
    reads = 0;
    do begin
      wait_cycles(4);
      register_read(8'h10, value);
      reads++;
      if (reads > 40)
        bench_fail($sformatf("the band is still in CLEAR, STATUS %08h", value));
    end while (value[10] !== 1'b0);
  endtask

  // Every buffer entry holds the marker once. Each lane reset clears both
  // pointers, and the lane then starts d words ahead of marker 0. The resets
  // are a whole rx cycle, one rx cycle or a 300 ps pulse.
  task automatic run_entries();
    bring_up(0, 64);
    wait_checked(64, "first alignment");
    for (int distance = 1; distance <= 32; distance++) begin
      checking = 1'b0;
      lane_running = 1'b0;
      wait_cycles(4);
      @(negedge rx_clk);
      rx_rst_n = 1'b0;
      case (distance % 3)
        0: repeat (6) @(negedge rx_clk);
        1: @(negedge rx_clk);
        default: #0.3;
      endcase
      rx_rst_n = 1'b1;
      wait_clear_done();
      lane_next = first_marker - distance;
      lane_running = 1'b1;
      go(48, 0, $sformatf("marker %0d words after the lane start", distance));
      wait_checked(48, "entry sweep");
    end
    scan_search();
  endtask

  // In scan mode scan_clk runs both sides of the buffer at the core rate, so
  // words arrive every cycle and SEARCH meets several at once. The read side
  // must still stop exactly at the marker. Each pass writes two words, the
  // marker and two more, and over 32 passes the marker visits every entry.
  // In HOLD the buffer then holds the marker and the two words behind it.
  // The lane reset pin is held low, which scan mode must ignore, and each
  // word is on the pins only around the rising edge of scan_clk, so a lane
  // register that took the falling edge would see no word.
  task automatic scan_search();
    logic [31:0] value;
    int index;
    checking = 1'b0;
    lane_running = 1'b0;
    hunt();
    wait_cycles(16);
    @(negedge rx_clk);
    rx_stopped = 1'b1;
    @(negedge core_clk);
    scan_follows_core = 1'b1;
    scan_mode = 1'b1;
    wait_cycles(8);
    rx_rst_n = 1'b0;
    wait_cycles(4);
    index = 0;
    for (int pass = 0; pass < 32; pass++) begin
      for (int word = 0; word < 5; word++) begin
        #0.1;
        lane_valid = 1'b1;
        lane_data = (word == 2) ? MARKER_WORD : filler_word(active_band, index);
        index++;
        @(posedge core_clk);
        #0.1;
        lane_valid = 1'b0;
        lane_data = 48'h0;
        @(negedge core_clk);
      end
      wait_cycles(12);
      register_read(8'h11, value);
      if (algn_ready !== 1'b1 || value !== 32'd3)
        report_error($sformatf("scan pass %0d: algn_ready %0b and OCCUPANCY %0d, expected 1 and 3 in HOLD",
                               pass, algn_ready, value));
      hunt();
      wait_cycles(8);
    end
    rx_rst_n = 1'b1;
    wait_cycles(4);
    scan_mode = 1'b0;
    $display("marker held at the word rate in scan mode over 32 passes");
  endtask

  // A band left in HOLD fills its buffer. The 32 words held, the marker and
  // the 31 behind it, must come out unchanged as samples 0 to 63, and the
  // first read in RUN sees too many words. The write side sees the held read
  // pointer through a synchronizer, so the marker is held at four entries in
  // turn, one word apart after a lane reset.
  task automatic run_overfill();
    logic [31:0] value;
    bring_up(0, -1);
    for (int distance = 1; distance <= 4; distance++) begin
      if (distance > 1) begin
        lane_running = 1'b0;
        @(negedge rx_clk);
        rx_rst_n = 1'b0;
        repeat (2) @(negedge rx_clk);
        rx_rst_n = 1'b1;
        wait_clear_done();
        lane_next = first_marker - distance;
        lane_running = 1'b1;
      end
      wait_ready(8 * marker_period + 400, "overfill");
      wait_cycles(100);
      go(64, 0, $sformatf("with a full buffer, pass %0d", distance));
      wait_checked(64, "full buffer");
      checking = 1'b0;
      register_read(8'h10, value);
      if (value[0] !== 1'b1 || stat_error !== 1'b1)
        report_error($sformatf("STATUS %08h and stat_error %0b after starting with a full buffer", value, stat_error));
      hunt();
      wait_cycles(8);
      register_write(8'h10, 32'h1, 1'b0);
    end
    go(0, -1, "after the full buffer");
    wait_cycles(40);
    register_write(8'h10, 32'h1, 1'b0);
    wait_cycles(4);
    expect_register(8'h10, 32'h0000_0300, "STATUS after clearing BUF_ERROR");
  endtask

  // Every address: listed ones read their values, the rest read zero and
  // ignore writes
  task automatic sweep_addresses();
    logic [31:0] value;
    logic [31:0] expected;
    for (int address = 0; address < 256; address++) begin
      register_read(address, value);
      if (address < 5)
        expected = settings[0][address];
      else if (address >= 8 && address < 13)
        expected = settings[0][address - 8];
      else if (address == 8'h10)
        expected = 32'h0000_0300;
      else
        expected = 32'h0;
      if (address == 8'h11 || address == 8'h12) begin
        if (value[31:24] !== 8'h0 || (address == 8'h11 && (value < 2 || value > 30)))
          report_error($sformatf("register %02h reads %08h", address, value));
      end else if (value !== expected) begin
        report_error($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
      end
    end
    for (int address = 5; address < 256; address++)
      if (address != 8'h10 && !(address < 5))
        register_write(address, 32'hffffffff, 1'b0);
    for (int address = 0; address < 13; address++)
      if (address < 5 || address >= 8)
        expect_register(address, settings[0][address < 5 ? address : address - 8], "after writes elsewhere");
  endtask

  // Each other band's lane and settings, checked against the bench's model.
  // A one-cycle core reset returns the settings to their reset values first.
  task automatic run_bands();
    int samples;
    samples = 640;
    bring_up(0, samples);
    wait_checked(samples, "partition band");
    for (int band = 0; band < BANDS; band++) begin
      if (band == partition_band)
        continue;
      checking = 1'b0;
      lane_running = 1'b0;
      wait_cycles(4);
      core_rst_n = 1'b0;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      active_band = band;
      collect_writes(cfg_init, init_count, 0);
      start_marker = 0;
      mid_window = -1;
      model_band(samples / WINDOW);
      model_expectations = 1'b1;
      wait_clear_done();
      write_settings(0);
      cfg_commit = 1'b1;
      lane_next = 0;
      lane_running = 1'b1;
      go(samples, 0, $sformatf("band %0d's data", band));
      wait_checked(samples, $sformatf("band %0d's data", band));
      if (tones_checked < samples / WINDOW - 1)
        report_error($sformatf("only %0d tone phases checked in band %0d's data", tones_checked, band));
    end

    // Synthetic tone over every angle, with the partition band's settings
    samples = 6400;
    checking = 1'b0;
    lane_running = 1'b0;
    wait_cycles(4);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    active_band = partition_band;
    collect_writes(cfg_init, init_count, 0);
    synthetic_lane = 1'b1;
    synthetic_frequency = settings[0][0] / 16777216.0 + 1.0 / (37.0 * WINDOW);
    model_band(samples / WINDOW);
    wait_clear_done();
    write_settings(0);
    cfg_commit = 1'b1;
    lane_next = 0;
    lane_running = 1'b1;
    go(samples, 0, "synthetic tone");
    wait_checked(samples, "synthetic tone");
    if (tones_checked < samples / WINDOW - 1)
      report_error($sformatf("only %0d tone phases checked with the synthetic tone", tones_checked));

    // A marker period of 36 words puts marker slots inside windows. The
    // commit sent after algn_go lands at marker 1, samples 72 and 73 in
    // window 4, and applies from window 5.
    samples = 640;
    checking = 1'b0;
    lane_running = 1'b0;
    wait_cycles(4);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    marker_period = 36;
    settings[1][0] = (settings[0][0] + 32'h012345) & 32'hffffff;
    settings[1][1] = (settings[0][1] + 32'h3) & 32'hf;
    settings[1][2] = (settings[0][2] + 32'h1234) & 32'hffff;
    settings[1][3] = 32'h3c00;
    settings[1][4] = (settings[0][4] + 32'h0800) & 32'hffff;
    start_marker = 0;
    mid_window = (2 * marker_period + WINDOW - 1) / WINDOW;
    model_band(samples / WINDOW);
    wait_clear_done();
    write_settings(0);
    cfg_commit = 1'b1;
    lane_next = 0;
    lane_running = 1'b1;
    go(samples, 0, "marker period 36");
    mid_window = (2 * marker_period + WINDOW - 1) / WINDOW;
    commit_window = mid_window;
    for (int address = 0; address < 5; address++)
      register_write(address, settings[1][address], 1'b0);
    while (cfg_commit)
      @(negedge core_clk);
    if (core_cycle > go_cycle + SAMPLE_REGISTER + 2 * marker_period - 8)
      bench_fail("too late for the commit at marker 1");
    cfg_commit = 1'b1;
    wait_checked(samples, "marker period 36");
    expect_settings(1, 8'h08, "active settings after the commit inside a window");
    if (tones_checked < samples / WINDOW - 1)
      report_error($sformatf("only %0d tone phases checked with a marker period of 36", tones_checked));
  endtask

  // Setup
  initial begin : host
    real period_ns;
    int phase;
    string next_case;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "settings": case_name = "settings";
      "phase_step", "bands": case_name = "phase_step";
      "fullscale": case_name = "fullscale";
      default: case_name = "workload";
    endcase
    void'($value$plusargs("case=%s", case_name));
    case_dir = {"tests/cases/", case_name};
    period_ns = 0.888888;
    void'($value$plusargs("period_ns=%f", period_ns));
    phase = 0;
    void'($value$plusargs("phase=%d", phase));
    core_half_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    rx_half_ns = 2.0 * core_half_ns;
    rx_phase_ps = 37 + (phase % BANDS) * $rtoi(rx_half_ns * 250.0);
    for (int marker = 0; marker < MAX_MARKERS; marker++) begin
      marker_sent[marker] = 1'b0;
      marker_sent_cycle[marker] = 0;
    end
    for (int step = 0; step < 16; step++)
      cordic_angle[step] = round_away($atan(2.0 ** (-step)) / (2.0 * 3.14159265358979323846) * 1048576.0);
    for (int address = 0; address < 1024; address++) begin
      cosine[address] = round_away(2047.0 * $cos(2.0 * 3.14159265358979323846 * address / 1024.0));
      sine[address] = round_away(2047.0 * $sin(2.0 * 3.14159265358979323846 * address / 1024.0));
    end

    load_case();
    load_expectations();
    active_band = partition_band;
    collect_writes(cfg_init, init_count, 0);
    if (mid_count > 0)
      collect_writes(cfg_mid, mid_count, 1);
    check_arithmetic();
    $display("test %s on case %s, band %0d: %0d samples from each of %0d start markers",
             test_name, case_name, partition_band, long_count, PARTITION_STARTS);
    setup_done = 1'b1;

    case (test_name)
      "workload", "phase_step", "fullscale": run_compare(long_count);
      "settings": run_settings();
      "lo_step": run_lo_step();
      "hunt": run_hunt();
      "lane_reset": run_lane_reset();
      "core_reset": run_core_reset();
      "status": run_status();
      "entries": run_entries();
      "bands": run_bands();
      "overfill": run_overfill();
      default: bench_fail({"unknown test ", test_name});
    endcase
    if ($value$plusargs("then=%s", next_case))
      run_starts(next_case);
    bench_finish();
  end

  // Watchdog
  initial begin : watchdog
    real limit_us;
    limit_us = 30.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    bench_fail($sformatf("watchdog: still running after %.0f us in test %s", limit_us, test_name));
  end

endmodule
