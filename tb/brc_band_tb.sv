// Self-checking testbench of one brc_band, with the bench in the top's place
module brc_band_tb;

  `include "brc_tb_case.svh"

  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_WINDOWS = 512;
  localparam int PARTITION_STARTS = 4;
  localparam int WINDOW = 16;
  localparam int MAX_MARKERS = 64;
  localparam int MAX_WRITES = 64;
  localparam int MAX_SETS = 16;

  // Cycles at the partition pins, counted from algn_go
  localparam int SAMPLE_REGISTER = 2;
  localparam int SAMPLE_OUT = 54;
  localparam int TONE_OUT = 31;
  localparam int LO_AFTER_TONE = 6;
  localparam int READ_LATENCY = 2;
  localparam int LO_SAMPLE = TONE_OUT + LO_AFTER_TONE - SAMPLE_REGISTER;

  // The top's share of the correction loop (input, fusion, output register)
  // and the fixed stages from the correction register to the pin: sine and
  // cosine with gain 3, alignment registers 6, rotation after the delay line 4.
  localparam int TOP_LOOP = 6;
  localparam int AFTER_CORRECTION = 13;
  localparam int LOOP_BOUND = 13;

  // The top's alignment control waits 16 cycles after the last ready flag,
  // and its ports add two registers each way.
  localparam int GO_DELAY = 20;
  localparam int START_FILL_LOW = 11;
  localparam int START_FILL_HIGH = 19;

  // cfg_commit rises this many cycles ahead of the marker slot it is meant for
  localparam int COMMIT_LEAD = 16;

  // A commit lands at its slot in cycle C and the band copies its shadows
  // to the active registers this many cycles later, so a read at the pin
  // sees the copy from C+8 on and stat_error shows a bad parity bit from
  // C+10 on
  localparam int APPLY_DELAY = 8;

  typedef struct packed {
    logic signed [31:0] re;
    logic signed [31:0] im;
  } coefficient_t;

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
  // Set 0 is the initial set and set 1 the mid-run one. A hold test makes a
  // new set for each of its commits, each from the one before.
  int write_count [MAX_SETS];
  int write_address [MAX_SETS][MAX_WRITES];
  logic [31:0] write_value [MAX_SETS][MAX_WRITES];
  bit write_bad [MAX_SETS][MAX_WRITES];
  bit write_commit [MAX_SETS];
  logic [31:0] settings [MAX_SETS][5];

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
    if (set > 0)
      settings[set] = settings[set - 1];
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

  // Commits of a hold test in the running stream
  // Commit i lands at the marker slot that starts with sample plan_slot[i]
  // and makes set plan_set[i] active. Its other settings apply from the
  // first window that starts at or after the slot, but its CORR_HOLD from
  // the first window whose lo_valid comes after the copy, that is with
  // 16w+35 at or after the slot plus APPLY_DELAY. stream_set is active
  // when the stream starts, and carried is the coefficient in use then.
  int plan_count = 0;
  int plan_slot [MAX_SETS];
  int plan_set [MAX_SETS];
  int stream_set = 0;
  coefficient_t carried = '0;

  // A hold test checks every sample against the coefficient in use, from the
  // case's files while the stream follows the case's commits and from the
  // bench's own derotation otherwise
  bit hold_checking = 1'b0;
  bit hold_from_case = 1'b0;

  function automatic int window_set(int window);
    int set;
    if (mid_window >= 0)
      return window >= mid_window ? 1 : 0;
    set = stream_set;
    for (int index = 0; index < plan_count; index++)
      if (WINDOW * window >= plan_slot[index])
        set = plan_set[index];
    return set;
  endfunction

  function automatic bit window_held(int window);
    int set;
    if (mid_window >= 0)
      return settings[window_set(window)][1][4];
    set = stream_set;
    for (int index = 0; index < plan_count; index++)
      if (WINDOW * window + LO_SAMPLE >= plan_slot[index] + APPLY_DELAY)
        set = plan_set[index];
    return settings[set][1][4];
  endfunction

  function automatic bit plan_commit_window(int window);
    for (int index = 0; index < plan_count; index++)
      if (window == (plan_slot[index] + WINDOW - 1) / WINDOW)
        return 1'b1;
    return 1'b0;
  endfunction

  // Only bits 3:0 of HARMONIC are the harmonic number
  function automatic coefficient_t coefficient_of(int set, logic [23:0] lo);
    longint angle;
    coefficient_t value;
    angle = (longint'(settings[set][2]) - longint'(settings[set][1] & 32'hf) * longint'(lo[15:0])) & 64'hffff;
    value.re = 32'((longint'(cosine[angle >> 6]) * longint'(settings[set][3])) >>> 14);
    value.im = 32'((longint'(sine[angle >> 6]) * longint'(settings[set][3])) >>> 14);
    return value;
  endfunction

  // A held window keeps the coefficient of the last window before it that
  // was not held, or the one carried into the stream
  function automatic coefficient_t coefficient_in_use(int window);
    for (int earlier = window; earlier >= 0; earlier--)
      if (!window_held(earlier))
        return coefficient_of(window_set(earlier), driven_lo(earlier));
    return carried;
  endfunction

  function automatic logic [23:0] rotate_by(longint x_i, longint x_q, coefficient_t coefficient);
    longint y_re;
    longint y_im;
    longint r_i;
    longint r_q;
    y_re = x_i * longint'(coefficient.re) - x_q * longint'(coefficient.im);
    y_im = x_i * longint'(coefficient.im) + x_q * longint'(coefficient.re);
    r_i = saturate12((y_re + 1024) >>> 11);
    r_q = saturate12((y_im + 1024) >>> 11);
    return {r_q[11:0], r_i[11:0]};
  endfunction

  function automatic logic [23:0] rotate_sample(int sample, coefficient_t coefficient);
    logic [47:0] word;
    word = sample_word(sample);
    return rotate_by(field(word, (sample % 2) * 2), field(word, (sample % 2) * 2 + 1), coefficient);
  endfunction

  function automatic logic [23:0] rotate_with(int sample, int window, logic [23:0] lo);
    return rotate_sample(sample, coefficient_of(window_set(window), lo));
  endfunction

  function automatic logic [23:0] rotate_fields(longint x_i, longint x_q, int set, logic [23:0] lo);
    return rotate_by(x_i, x_q, coefficient_of(set, lo));
  endfunction

  function automatic logic [23:0] rotate(int sample, int window);
    return rotate_with(sample, window, driven_lo(window));
  endfunction

  function automatic logic [23:0] rotate_in_use(int sample);
    return rotate_sample(sample, coefficient_in_use(sample / WINDOW));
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
      set = window_set(window);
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
      case_plan();
      for (int sample = 0; sample < long_count; sample++)
        if (rotate_in_use(sample) !== sample_mem[start * MAX_SAMPLES + sample])
          bench_fail($sformatf("the bench's derotation of sample %0d from marker %0d disagrees with the case", sample, start));
    end
    for (int start = 0; start < PARTITION_STARTS; start++) begin
      start_marker = start;
      mid_window = commit_marker >= 0 ? (2 * (commit_marker - start) * marker_period + WINDOW - 1) / WINDOW : -1;
      case_plan();
      model_band(window_count);
      for (int window = 0; window < window_count; window++)
        if (model_tone[window] !== tone_mem[start * MAX_WINDOWS + window])
          bench_fail($sformatf("the bench's tone phase of window %0d from marker %0d disagrees with the case", window, start));
    end
    start_marker = saved;
    mid_window = -1;
    start_plan(0, '0);
  endtask

  // The case's own commits, from the start of every stream, on the sets
  // that collect_plan made
  task automatic start_plan(int set, coefficient_t coefficient);
    plan_count = 0;
    stream_set = set;
    carried = coefficient;
  endtask

  task automatic case_plan();
    start_plan(0, '0);
    for (int index = 0; index < plan_commits; index++) begin
      plan_slot[index] = 2 * int'(plan_marker[index]) * marker_period;
      plan_set[index] = 1 + index;
    end
    plan_count = plan_commits;
  endtask

  // Each group of the case's packets up to a commit makes the next set
  task automatic collect_plan();
    int position;
    int set;
    int length;
    logic [31:0] header;
    if (plan_commits + 1 > MAX_SETS)
      bench_fail($sformatf("%s: %0d commits", case_name, plan_commits));
    position = 0;
    set = 1;
    settings[1] = settings[0];
    write_count[1] = 0;
    while (position < plan_words && set <= plan_commits) begin
      header = cfg_plan[position];
      length = header[7:0];
      position++;
      if (header[31:28] == OP_WRITE) begin
        if (header[27:24] == active_band || header[27:24] == TARGET_ALL)
          for (int index = 0; index < length; index++)
            add_write(set, header[23:16] + index, cfg_plan[position + index], header[15]);
        position += length;
      end else if (header[31:28] == OP_COMMIT) begin
        write_commit[set] = 1'b1;
        set++;
        if (set <= plan_commits) begin
          settings[set] = settings[set - 1];
          write_count[set] = 0;
        end
      end
    end
    if (set != plan_commits + 1)
      bench_fail($sformatf("%s: %0d commits in cfg_hold.hex, the case says %0d", case_name, set - 1, plan_commits));
  endtask

  task automatic add_write(int set, int address, logic [31:0] value, bit bad_parity);
    if (write_count[set] >= MAX_WRITES)
      bench_fail($sformatf("more than %0d writes in set %0d", MAX_WRITES, set));
    write_address[set][write_count[set]] = address;
    write_value[set][write_count[set]] = value;
    write_bad[set][write_count[set]] = bad_parity;
    if (address < 5)
      settings[set][address] = value & band_register_mask(address);
    write_count[set]++;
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

  // Reads driven at given cycles, by the cycle of their answer
  bit answer_due [longint];
  logic [31:0] answer_value [longint];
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
    if (hold_checking && !hold_from_case)
      return rotate_in_use(sample);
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
    if (hold_checking) begin
      check_held_sample(sample, expected, marker);
      samples_checked++;
      return;
    end
    if (smp_data !== expected || smp_marker !== marker) begin
      report_error($sformatf("sample %0d from marker %0d: smp_data %06h smp_marker %0b, expected %06h %0b",
                             sample, start_marker, smp_data, smp_marker, expected, marker));
    end else if (sample % WINDOW == 0 && window >= 1 && window < window_count && window < MAX_WINDOWS &&
                 mid_window < 0 && plan_count == 0 && lo_seen_cycle[window] > go_cycle) begin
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
      expected_commit = (window == 0 && initial_commit) || window == commit_window || plan_commit_window(window);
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
    bit answer_expected;
    forever begin
      @(core_sample);
      if (!core_rst_n) begin
        core_reset_samples++;
        if (core_reset_samples >= 3 && (cfg_rvalid !== 1'b0 || tone_valid !== 1'b0 || algn_ready !== 1'b0 || stat_error !== 1'b0))
          report_error("cfg_rvalid, tone_valid, algn_ready or stat_error is not 0 during the core reset");
        if (core_reset_samples >= 3 && (smp_data !== 24'h0 || smp_marker !== 1'b0))
          report_error("smp_data or smp_marker is not 0 during the core reset");
        read_due = -1;
        answer_due.delete();
        reset_settles = core_cycle + 1;
        stream_go = '{NEVER, NEVER};
        stream_stop = '{NEVER, NEVER};
      end else begin
        core_reset_samples = 0;
        if (monitors_on) begin
          relative = core_cycle - go_cycle;
          check_quiet(relative);

          // The top holds every register write while a commit is pending
          if (cfg_valid === 1'b1 && cfg_write === 1'b1 && cfg_commit === 1'b1)
            report_error("the bench wrote a register with cfg_commit at 1, which the top never does");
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
          answer_expected = core_cycle == read_due || answer_due.exists(core_cycle);
          if (cfg_rvalid !== answer_expected)
            report_error($sformatf("cfg_rvalid %0b, a read answer was %0sdue", cfg_rvalid, answer_expected ? "" : "not "));
          if (answer_due.exists(core_cycle))
            answer_value[core_cycle] = cfg_rdata;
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
  int last_lo_window = -1;

  initial begin : lo_driver
    wait (setup_done);
    forever begin
      @(negedge core_clk);
      if (lo_due == core_cycle + 1 && !lo_withheld) begin
        lo_valid = 1'b1;
        lo_phase = lo_value;
        last_lo_window = lo_window;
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

  // A core reset sends the read side through the clear handshake of the
  // buffer, which takes some 20 cycles. The band must show CLEAR alone and an
  // empty buffer in the first cycles after the reset, whatever the buffer
  // held before it.
  task automatic expect_clear(string what);
    expect_register(8'h10, 32'h0000_0400, what);
    expect_register(8'h11, 32'h0, what);
  endtask

  // Tests
  task automatic run_compare(int samples);
    logic [31:0] value;
    int start_fill;
    bring_up(0, samples);
    wait_checked(samples / 2, "first half");
    expect_settings(0, 8'h08, "active settings");
    expect_settings(0, 8'h00, "shadow settings");
    expect_register(8'h10, 32'h0000_0300, "STATUS in RUN");

    // Fill as the read side sees it: 11 to 19 words at the start
    // (Interface, Further rules). The lane clock is locked to half the core
    // clock, so the fill then holds within the word that the synchronizer
    // may lag.
    register_read(8'h11, value);
    start_fill = value;
    $display("OCCUPANCY %0d in RUN", value);
    if (value < START_FILL_LOW || value > START_FILL_HIGH)
      report_error($sformatf("OCCUPANCY %0d in RUN, expected %0d to %0d", value, START_FILL_LOW, START_FILL_HIGH));
    wait_checked(samples, "comparison");
    register_read(8'h12, value);
    if (value !== {8'h0, last_tone})
      report_error($sformatf("TONE_PHASE reads %08h, the last tone_phase was %06h", value, last_tone));
    register_read(8'h11, value);
    if (int'(value) < start_fill - 1 || int'(value) > start_fill + 1)
      report_error($sformatf("OCCUPANCY %0d at the end of the run, %0d in its first half", value, start_fill));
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
    expect_clear("read side in the cycles after the core reset");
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
    expect_clear("read side after a one-cycle core reset");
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

    // Commit it at the next marker slot. stat_error rises with the copy.
    commit_follows_tone = 1'b0;
    slot = ((core_cycle - go_cycle - SAMPLE_REGISTER) / (2 * marker_period) + 2) * 2 * marker_period;
    slot_cycle = go_cycle + SAMPLE_REGISTER + slot;
    while (core_cycle < slot_cycle - marker_period)
      @(negedge core_clk);
    commit_window = slot / WINDOW;
    cfg_commit = 1'b1;
    while (core_cycle < slot_cycle + APPLY_DELAY) begin
      @(negedge core_clk);
      if (stat_error !== 1'b0)
        report_error("stat_error rose before the copy of the commit");
    end
    @(negedge core_clk);
    if (stat_error !== 1'b1)
      report_error("stat_error did not rise in the cycle after the commit's copy");
    expect_register(8'h10, 32'h0000_0302, "STATUS after committing bad parity");

    // With cfg_commit still up the next slot must not land again. The
    // shadows stay as they are, so a second landing shows only as a
    // tone_commit with the window at that slot, which the monitor checks.
    if ((slot + 2 * marker_period) / WINDOW >= window_count || slot + 2 * marker_period + WINDOW > check_samples)
      bench_fail("the second slot of the status test lies outside the checked windows");
    while (core_cycle < slot_cycle + 2 * marker_period + TONE_OUT + 2)
      @(negedge core_clk);

    // Good parity back, then clear once the commit has come back
    cfg_commit = 1'b0;
    register_write(8'h03, settings[0][3], 1'b0);
    wait_cycles(2);
    slot_cycle = slot_cycle + 4 * marker_period;
    commit_window = (slot + 4 * marker_period) / WINDOW;
    commit_follows_tone = 1'b1;
    commit_seen_cycle = -1;
    cfg_commit = 1'b1;
    wait_commit_back();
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
        if (value[31:24] !== 8'h0 || (address == 8'h11 && (value < START_FILL_LOW || value > START_FILL_HIGH)))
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
    // window 4, and applies from window 5. Its writes wait until the
    // commit of the initial settings has come back.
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
    while (cfg_commit)
      @(negedge core_clk);
    for (int address = 0; address < 5; address++)
      register_write(address, settings[1][address], 1'b0);
    if (core_cycle > go_cycle + SAMPLE_REGISTER + 2 * marker_period - 8)
      bench_fail("too late for the commit at marker 1");
    cfg_commit = 1'b1;
    wait_checked(samples, "marker period 36");
    expect_settings(1, 8'h08, "active settings after the commit inside a window");
    if (tones_checked < samples / WINDOW - 1)
      report_error($sformatf("only %0d tone phases checked with a marker period of 36", tones_checked));
  endtask

  // CORR_HOLD
  // A hold test checks every sample against the coefficient in use. Each
  // window where the hold starts or ends must also tell the two
  // coefficients apart at its first sample, and a release at the last
  // sample before it too, so that a hold that acts one window or one sample
  // early or late is seen.
  int hold_edges_pinned = 0;
  int hold_edges_open = 0;
  bit last_told_apart = 1'b0;
  int sets_made = 0;

  function automatic string coefficient_taken(int sample);
    int window;
    window = sample / WINDOW;
    if (smp_data === rotate_sample(sample, coefficient_of(window_set(window), driven_lo(window))))
      return "the window's own coefficient";
    if (window > 0 && smp_data === rotate_sample(sample, coefficient_in_use(window - 1)))
      return "the coefficient of the window before";
    if (smp_data === rotate_sample(sample, coefficient_in_use(window + 1)))
      return "the coefficient of the window after";
    if (smp_data === 24'h0)
      return "a zero coefficient";
    return "no coefficient that the bench knows";
  endfunction

  task automatic check_held_sample(int sample, logic [23:0] expected, bit marker);
    int window;
    coefficient_t other;
    window = sample / WINDOW;
    coefficient_at_window: assert (smp_data === expected && smp_marker === marker)
      else report_error($sformatf("coefficient_at_window: sample %0d, window %0d%s, from marker %0d: smp_data %06h smp_marker %0b, expected %06h %0b; the sample shows %s",
                                  sample, window, window_held(window) ? " (held)" : "", start_marker, smp_data, smp_marker,
                                  expected, marker, coefficient_taken(sample)));
    // The last sample before a release must not show the released coefficient
    if (sample % WINDOW == WINDOW - 1)
      last_told_apart = rotate_sample(sample, coefficient_in_use(window + 1)) !== expected;
    if (sample % WINDOW != 0 || window == 0 || window_held(window) == window_held(window - 1))
      return;
    if (window_held(window))
      other = coefficient_of(window_set(window), driven_lo(window));
    else
      other = coefficient_in_use(window - 1);
    if (other !== coefficient_in_use(window) && rotate_sample(sample, other) !== expected &&
        (window_held(window) || last_told_apart))
      hold_edges_pinned++;
    else
      hold_edges_open++;
    if (window_held(window))
      $display("window %0d from marker %0d is the first held, its first sample leaves in cycle g+%0d",
               window, start_marker, sample + SAMPLE_OUT);
    else
      $display("window %0d from marker %0d is the first released, its first sample leaves in cycle g+%0d",
               window, start_marker, sample + SAMPLE_OUT);
  endtask

  task automatic expect_hold_edges(int edges, string what);
    $display("%s: %0d windows where the hold starts or ends, %0d of them told apart", what,
             hold_edges_pinned + hold_edges_open, hold_edges_pinned);
    if (hold_edges_pinned != edges || hold_edges_open != 0)
      report_error($sformatf("%s: %0d of %0d hold edges told apart, expected %0d", what, hold_edges_pinned,
                             hold_edges_pinned + hold_edges_open, edges));
  endtask

  // A new set from an earlier one with one register changed
  task automatic derive_set(input int from, input int address, input logic [31:0] value, output int set);
    if (sets_made + 1 >= MAX_SETS)
      bench_fail("no settings set left");
    sets_made++;
    set = sets_made;
    settings[set] = settings[from];
    write_count[set] = 0;
    settings[set][address] = value & band_register_mask(address);
  endtask

  function automatic longint slot_cycle(int marker);
    return go_cycle + SAMPLE_REGISTER + 2 * marker * marker_period;
  endfunction

  // The commit before has come back as tone_commit and cfg_commit is 0
  task automatic wait_commit_back();
    longint started;
    started = core_cycle;
    while (cfg_commit) begin
      @(negedge core_clk);
      if (core_cycle - started > 4 * marker_period + 100)
        bench_fail("a commit did not come back as tone_commit");
    end
  endtask

  // The first cycle with cfg_commit at 0 once the commit has come back. The
  // commit driver lets it fall three cycles after tone_commit.
  task automatic wait_commit_fall(output longint cycle);
    longint started;
    started = core_cycle;
    while (commit_seen_cycle < 0) begin
      @(negedge core_clk);
      if (core_cycle - started > 4 * marker_period + 100)
        bench_fail("a commit did not come back as tone_commit");
    end
    cycle = commit_seen_cycle + 3;
  endtask

  // The commit at the slot of a marker of the running stream, which makes
  // set `set` active. cfg_commit rises COMMIT_LEAD cycles ahead.
  task automatic commit_at(int marker, int set);
    longint commit_cycle;
    commit_cycle = slot_cycle(marker);
    wait_commit_back();
    if (core_cycle > commit_cycle - COMMIT_LEAD)
      bench_fail($sformatf("too late for the commit at marker %0d", marker));
    while (core_cycle < commit_cycle - COMMIT_LEAD)
      @(negedge core_clk);
    if (plan_count >= MAX_SETS)
      bench_fail("too many commits in one stream");
    plan_slot[plan_count] = 2 * marker * marker_period;
    plan_set[plan_count] = set;
    plan_count++;
    cfg_commit = 1'b1;
  endtask

  // An access with cfg_valid at the pin in a given cycle. A read's answer
  // is kept under the cycle in which it is due.
  task automatic access_at(longint cycle, bit write, int address, logic [31:0] value, bit bad_parity);
    if (core_cycle >= cycle)
      bench_fail($sformatf("an access meant for cycle g+%0d comes too late", cycle - go_cycle));
    while (core_cycle < cycle - 1)
      @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = 8'(address);
    cfg_wdata = value;
    cfg_bad_parity = bad_parity;
    if (!write)
      answer_due[cycle + READ_LATENCY] = 1'b1;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_bad_parity = 1'b0;
  endtask

  task automatic expect_answer(longint cycle, logic [31:0] expected, string what);
    while (core_cycle < cycle + READ_LATENCY)
      @(negedge core_clk);
    if (!answer_value.exists(cycle + READ_LATENCY))
      report_error($sformatf("%s: no answer to the read in cycle g+%0d", what, cycle - go_cycle));
    else if (answer_value[cycle + READ_LATENCY] !== expected)
      report_error($sformatf("%s: the read in cycle g+%0d answers %08h, expected %08h", what, cycle - go_cycle,
                             answer_value[cycle + READ_LATENCY], expected));
  endtask

  task automatic expect_harmonic(logic [31:0] shadow, logic [31:0] active, string what);
    expect_register(8'h01, shadow, $sformatf("HARMONIC %s", what));
    expect_register(8'h09, active, $sformatf("active HARMONIC %s", what));
  endtask

  task automatic expect_no_error(string what);
    logic [31:0] value;
    register_read(8'h10, value);
    if (value[1:0] !== 2'b00 || stat_error !== 1'b0)
      report_error($sformatf("%s: STATUS %08h and stat_error %0b", what, value, stat_error));
  endtask

  // The lane restarts 20 words ahead of a start marker, from SEARCH with the
  // buffer empty
  task automatic restart_lane(int marker, int samples, string what);
    lane_running = 1'b0;
    wait_clear_done();
    hunt();
    wait_cycles(40);
    lane_next = marker_word_index(marker) - 20;
    lane_running = 1'b1;
    go(samples, marker, what);
  endtask

  // The case's commits in mid-traffic, every sample against the case's
  // files. Each commit's writes go in once the one before has come back,
  // and only those that change a shadow, so that they fit between two
  // commits one marker apart.
  task automatic run_hold();
    int samples;
    int marker;
    int window;
    int lead;
    samples = 92 * WINDOW;
    if (plan_commits < 2)
      bench_fail($sformatf("case %s has no commits of CORR_HOLD", case_name));
    hold_checking = 1'b1;
    hold_from_case = 1'b1;
    start_plan(0, '0);
    bring_up(0, samples);
    for (int index = 0; index < plan_commits; index++) begin
      marker = plan_marker[index];
      wait_commit_back();
      for (int entry = 0; entry < write_count[1 + index]; entry++)
        if (settings[1 + index][write_address[1 + index][entry]] !== settings[index][write_address[1 + index][entry]])
          register_write(write_address[1 + index][entry], write_value[1 + index][entry], write_bad[1 + index][entry]);
      commit_at(marker, 1 + index);
      while (core_cycle < slot_cycle(marker) + APPLY_DELAY)
        @(negedge core_clk);
      expect_harmonic(settings[1 + index][1], settings[1 + index][1], $sformatf("after the commit at marker %0d", marker));
    end
    wait_checked(samples, "hold");

    // The lo_valid of the first window that each commit's copy reaches
    for (int index = 0; index < plan_commits; index++) begin
      window = 0;
      while (WINDOW * window + LO_SAMPLE < plan_slot[index] + APPLY_DELAY)
        window++;
      lead = int'(lo_seen_cycle[window] - slot_cycle(plan_marker[index])) - APPLY_DELAY;
      $display("commit at marker %0d in cycle C = g+%0d, copied at C+%0d: CORR_HOLD %0b from window %0d, whose lo_valid is %0d cycles after the copy, the window before %0d cycles before it",
               plan_marker[index], slot_cycle(plan_marker[index]) - go_cycle, APPLY_DELAY, settings[plan_set[index]][1][4],
               window, lead, WINDOW - lead);
      if (lead < 1 || lead > WINDOW - 1)
        report_error($sformatf("the first window of the commit at marker %0d has its lo_valid %0d cycles after the copy", plan_marker[index], lead));
    end
    expect_hold_edges(6, "hold");
  endtask

  // Writes of CORR_HOLD in the last cycle before cfg_commit rises, which
  // that commit takes, and in the first cycle after it falls, which wait in
  // the shadow for the next commit. The active copy is read in the cycle
  // before the copy and in its own.
  task automatic run_hold_commit();
    int samples;
    int held;
    longint fall;
    logic [31:0] harmonic;
    samples = 52 * WINDOW;
    hold_checking = 1'b1;
    start_plan(0, '0);
    bring_up(0, samples);
    harmonic = settings[0][1];
    derive_set(0, 1, harmonic | 32'h10, held);

    // Set after the commit at marker 1, waits in the shadow
    commit_at(1, 0);
    wait_commit_fall(fall);
    access_at(fall, 1'b1, 8'h01, harmonic | 32'h10, 1'b0);
    access_at(fall + APPLY_DELAY, 1'b0, 8'h09, 32'h0, 1'b0);
    access_at(fall + APPLY_DELAY + 1, 1'b0, 8'h01, 32'h0, 1'b0);
    expect_answer(fall + APPLY_DELAY, harmonic, "active HARMONIC after a write once cfg_commit fell");
    expect_answer(fall + APPLY_DELAY + 1, harmonic | 32'h10, "HARMONIC written once cfg_commit fell");

    // The next commit takes it
    commit_at(3, held);
    access_at(slot_cycle(3) + APPLY_DELAY - 1, 1'b0, 8'h09, 32'h0, 1'b0);
    access_at(slot_cycle(3) + APPLY_DELAY, 1'b0, 8'h09, 32'h0, 1'b0);
    expect_answer(slot_cycle(3) + APPLY_DELAY - 1, harmonic, "active HARMONIC read in C+7");
    expect_answer(slot_cycle(3) + APPLY_DELAY, harmonic | 32'h10, "active HARMONIC read in C+8");

    // Cleared in the cycle before cfg_commit rises, committed
    wait_commit_back();
    access_at(slot_cycle(5) - COMMIT_LEAD, 1'b1, 8'h01, harmonic, 1'b0);
    commit_at(5, 0);
    access_at(slot_cycle(5) + APPLY_DELAY - 1, 1'b0, 8'h09, 32'h0, 1'b0);
    access_at(slot_cycle(5) + APPLY_DELAY, 1'b0, 8'h09, 32'h0, 1'b0);
    access_at(slot_cycle(5) + APPLY_DELAY + 1, 1'b0, 8'h01, 32'h0, 1'b0);
    expect_answer(slot_cycle(5) + APPLY_DELAY - 1, harmonic | 32'h10, "active HARMONIC read in C+7 after a clear just before cfg_commit");
    expect_answer(slot_cycle(5) + APPLY_DELAY, harmonic, "active HARMONIC read in C+8 after a clear just before cfg_commit");
    expect_answer(slot_cycle(5) + APPLY_DELAY + 1, harmonic, "HARMONIC cleared just before cfg_commit");

    // Set in the cycle before cfg_commit rises, committed
    wait_commit_back();
    access_at(slot_cycle(7) - COMMIT_LEAD, 1'b1, 8'h01, harmonic | 32'h10, 1'b0);
    commit_at(7, held);
    access_at(slot_cycle(7) + APPLY_DELAY - 1, 1'b0, 8'h09, 32'h0, 1'b0);
    access_at(slot_cycle(7) + APPLY_DELAY, 1'b0, 8'h09, 32'h0, 1'b0);
    expect_answer(slot_cycle(7) + APPLY_DELAY - 1, harmonic, "active HARMONIC read in C+7 after a set just before cfg_commit");
    expect_answer(slot_cycle(7) + APPLY_DELAY, harmonic | 32'h10, "active HARMONIC read in C+8 after a set just before cfg_commit");

    // Cleared after the commit at marker 9, so the band stays held
    commit_at(9, held);
    wait_commit_fall(fall);
    access_at(fall, 1'b1, 8'h01, harmonic, 1'b0);
    access_at(fall + APPLY_DELAY, 1'b0, 8'h09, 32'h0, 1'b0);
    access_at(fall + APPLY_DELAY + 1, 1'b0, 8'h01, 32'h0, 1'b0);
    expect_answer(fall + APPLY_DELAY, harmonic | 32'h10, "active HARMONIC after a clear once cfg_commit fell");
    expect_answer(fall + APPLY_DELAY + 1, harmonic, "HARMONIC cleared once cfg_commit fell");

    // Released by the next commit
    commit_at(11, 0);
    access_at(slot_cycle(11) + APPLY_DELAY - 1, 1'b0, 8'h09, 32'h0, 1'b0);
    access_at(slot_cycle(11) + APPLY_DELAY, 1'b0, 8'h09, 32'h0, 1'b0);
    expect_answer(slot_cycle(11) + APPLY_DELAY - 1, harmonic | 32'h10, "active HARMONIC read in C+7 of the release");
    expect_answer(slot_cycle(11) + APPLY_DELAY, harmonic, "active HARMONIC read in C+8 of the release");

    wait_checked(samples, "hold_commit");
    expect_harmonic(harmonic, harmonic, "at the end");
    expect_hold_edges(4, "hold_commit");
  endtask

  // CORR_HOLD with a bad parity bit acts with the copy of its commit and sets
  // PARITY_ERROR. Clean writes of the bit give no error.
  task automatic run_hold_parity();
    int samples;
    int held;
    logic [31:0] harmonic;
    logic [31:0] value;
    samples = 48 * WINDOW;
    hold_checking = 1'b1;
    start_plan(0, '0);
    bring_up(0, samples);
    harmonic = settings[0][1];
    derive_set(0, 1, harmonic | 32'h10, held);

    // Bad parity in the shadow alone is not checked
    wait_commit_back();
    register_write(8'h01, harmonic | 32'h10, 1'b1);
    wait_cycles(16);
    if (stat_error !== 1'b0)
      report_error("stat_error rose with bad parity in the shadow of CORR_HOLD");
    expect_register(8'h10, 32'h0000_0300, "STATUS with bad parity in the shadow of CORR_HOLD");
    expect_register(8'h01, harmonic | 32'h10, "HARMONIC written with bad parity");

    // Committed at marker 2. stat_error rises in the cycle after the copy,
    // as in the status test.
    commit_at(2, held);
    while (core_cycle < slot_cycle(2) + APPLY_DELAY) begin
      @(negedge core_clk);
      if (stat_error !== 1'b0)
        report_error("stat_error rose before the copy of the commit");
    end
    @(negedge core_clk);
    if (stat_error !== 1'b1)
      report_error("stat_error did not rise in the cycle after the copy of the commit with bad parity");
    expect_register(8'h10, 32'h0000_0302, "STATUS after committing CORR_HOLD with bad parity");
    expect_harmonic(harmonic | 32'h10, harmonic | 32'h10, "committed with bad parity");

    // The same value again, clean, then PARITY_ERROR cleared
    wait_commit_back();
    register_write(8'h01, harmonic | 32'h10, 1'b0);
    commit_at(4, held);
    wait_commit_back();
    register_write(8'h10, 32'h2, 1'b0);
    wait_cycles(4);
    if (stat_error !== 1'b0)
      report_error("stat_error still 1 after a clean CORR_HOLD and clearing PARITY_ERROR");
    expect_register(8'h10, 32'h0000_0300, "STATUS after a clean CORR_HOLD was committed");

    // Release and set again, both clean
    wait_commit_back();
    register_write(8'h01, harmonic, 1'b0);
    commit_at(6, 0);
    wait_commit_back();
    register_write(8'h01, harmonic | 32'h10, 1'b0);
    commit_at(8, held);
    while (core_cycle < slot_cycle(8) + APPLY_DELAY + 8) begin
      @(negedge core_clk);
      if (stat_error !== 1'b0)
        report_error("stat_error rose with CORR_HOLD written and committed clean");
    end
    register_read(8'h10, value);
    if (value !== 32'h0000_0300)
      report_error($sformatf("STATUS %08h after a clean write of CORR_HOLD", value));
    expect_harmonic(harmonic | 32'h10, harmonic | 32'h10, "set clean");

    wait_commit_back();
    register_write(8'h01, harmonic, 1'b0);
    commit_at(10, 0);
    wait_checked(samples, "hold_parity");
    expect_no_error("at the end of hold_parity");
    expect_hold_edges(4, "hold_parity");
  endtask

  // Resets while held. A core reset clears both bits and the coefficient,
  // with all ones on the write bus the whole time, and a later commit
  // without a HARMONIC write keeps the bit clear. A lane reset keeps the bit
  // and the coefficient, so the next stream is held from its first window.
  // Each reset is followed by an access in its first cycle.
  task automatic run_hold_reset();
    int held;
    int cleared;
    logic [31:0] harmonic;
    logic [31:0] value;
    coefficient_t kept;
    hold_checking = 1'b1;
    start_plan(0, '0);
    bring_up(0, 40 * WINDOW);
    harmonic = settings[0][1];
    derive_set(0, 1, harmonic | 32'h10, held);
    derive_set(0, 1, 32'h0, cleared);

    // Held from window 2
    wait_commit_back();
    register_write(8'h01, harmonic | 32'h10, 1'b0);
    commit_at(1, held);
    wait_checked(12 * WINDOW, "held before the core reset");

    // Core reset while held, a read in its first cycle after
    checking = 1'b0;
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 8'h01;
    cfg_wdata = 32'hffffffff;
    core_rst_n = 1'b0;
    wait_cycles(8);
    core_rst_n = 1'b1;
    register_read(8'h01, value);
    if (value !== 32'h0)
      report_error($sformatf("HARMONIC reads %08h in the first cycle after a core reset with all ones written", value));
    expect_register(8'h09, 32'h0, "active HARMONIC after a core reset while held");
    register_read(8'h10, value);
    if (value[1:0] !== 2'b00 || value[9] !== 1'b0 || stat_error !== 1'b0)
      report_error($sformatf("STATUS %08h and stat_error %0b after a core reset while held", value, stat_error));

    // A commit of every register but HARMONIC
    for (int address = 0; address < 5; address++)
      if (address != 1)
        register_write(address, settings[0][address], 1'b0);
    cfg_commit = 1'b1;
    start_plan(cleared, '0);
    restart_lane(1, 24 * WINDOW, "after a core reset while held");
    wait_checked(24 * WINDOW, "after a core reset while held");
    expect_harmonic(32'h0, 32'h0, "after a core reset and a commit without it");
    expect_no_error("after a core reset and a commit without HARMONIC");

    // Core reset with CORR_HOLD written in its first cycle after. The
    // commit at the held marker holds the stream from window 0 with the
    // zero coefficient of the reset. No lo_valid may be on its way, or it
    // would form a coefficient after the reset.
    checking = 1'b0;
    while (lo_due > core_cycle)
      @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(4);
    core_rst_n = 1'b1;
    register_write(8'h01, harmonic | 32'h10, 1'b0);
    expect_harmonic(harmonic | 32'h10, 32'h0, "written in the first cycle after a core reset");
    for (int address = 0; address < 5; address++)
      if (address != 1)
        register_write(address, settings[0][address], 1'b0);
    cfg_commit = 1'b1;
    start_plan(held, '0);
    restart_lane(2, 26 * WINDOW, "held from window 0 after a core reset");
    wait_commit_back();
    register_write(8'h01, harmonic, 1'b0);
    commit_at(1, 0);
    wait_commit_back();
    register_write(8'h01, harmonic | 32'h10, 1'b0);
    commit_at(3, held);
    wait_checked(16 * WINDOW, "held again before the lane reset");

    // Lane reset while held, a read in its first cycle after
    rx_rst_n = 1'b0;
    wait_cycles(8);
    if (algn_ready !== 1'b0)
      report_error("algn_ready is still 1 with the lane in reset");
    checking = 1'b0;
    register_read(8'h10, value);
    if (value[10:8] !== 3'b100 || value[1:0] !== 2'b00)
      report_error($sformatf("STATUS %08h with the lane in reset, expected CLEAR only", value));
    wait_cycles(24);
    rx_rst_n = 1'b1;
    expect_register(8'h09, harmonic | 32'h10, "active HARMONIC in the first cycle after a lane reset while held");
    expect_register(8'h01, harmonic | 32'h10, "HARMONIC after a lane reset while held");
    while (lo_due > core_cycle)
      @(negedge core_clk);
    kept = coefficient_in_use(last_lo_window);
    start_plan(held, kept);
    restart_lane(3, 16 * WINDOW, "held through a lane reset");

    // Released at marker 2, whose first window has its lo_valid at C+15,
    // seven cycles after the copy
    wait_commit_back();
    register_write(8'h01, harmonic, 1'b0);
    commit_at(2, 0);
    wait_checked(16 * WINDOW, "released after a lane reset");

    // Lane reset, CORR_HOLD written in its first cycle after and committed
    // at the held marker, so the next stream is held from window 0 with the
    // coefficient from before the reset
    rx_rst_n = 1'b0;
    wait_cycles(8);
    checking = 1'b0;
    wait_cycles(16);
    rx_rst_n = 1'b1;
    register_write(8'h01, harmonic | 32'h10, 1'b0);
    expect_harmonic(harmonic | 32'h10, harmonic, "written in the first cycle after a lane reset");
    while (lo_due > core_cycle)
      @(negedge core_clk);
    kept = coefficient_in_use(last_lo_window);
    cfg_commit = 1'b1;
    start_plan(held, kept);
    restart_lane(0, 12 * WINDOW, "held from window 0 after a lane reset");
    wait_commit_back();
    register_write(8'h01, harmonic, 1'b0);
    commit_at(1, 0);
    wait_checked(12 * WINDOW, "released after the second lane reset");
    expect_harmonic(harmonic, harmonic, "at the end");
    expect_no_error("at the end of hold_reset");
    expect_hold_edges(5, "hold_reset");
  endtask

  // The copy to the active registers
  // Five commits alternate between two sets that differ in every register,
  // and each one reads one active register in the cycle before its copy
  // (C+7) and in the cycle of the copy (C+8), and the others after it. A
  // hunt at the pin in C+7 reaches the band before the copy and cancels
  // it: the active registers keep their values, the cut window sends no
  // tone_commit, and the commit lands again at sample 0 of the next stream,
  // whose first window takes the new settings. A hunt in C+8 comes too late
  // and leaves the copy in place.
  task automatic write_set(int set);
    for (int address = 0; address < 5; address++)
      register_write(address, settings[set][address], 1'b0);
  endtask

  task automatic expect_copy(longint landing, int first, int set, int previous, string what);
    int address;
    access_at(landing + APPLY_DELAY - 1, 1'b0, 8'h08 + first, 32'h0, 1'b0);
    for (int offset = 0; offset < 5; offset++)
      access_at(landing + APPLY_DELAY + offset, 1'b0, 8'h08 + (first + offset) % 5, 32'h0, 1'b0);
    expect_answer(landing + APPLY_DELAY - 1, settings[previous][first],
                  $sformatf("%s, register %02h in C+%0d", what, 8'h08 + first, APPLY_DELAY - 1));
    for (int offset = 0; offset < 5; offset++) begin
      address = (first + offset) % 5;
      expect_answer(landing + APPLY_DELAY + offset, settings[set][address],
                    $sformatf("%s, register %02h in C+%0d", what, 8'h08 + address, APPLY_DELAY + offset));
    end
  endtask

  task automatic hunt_near_copy(int marker, int set, int active, int hunt_offset, string what);
    longint landing;
    wait_commit_back();
    write_set(set);
    commit_at(marker, set);
    model_band(check_samples / WINDOW);
    landing = slot_cycle(marker);
    while (core_cycle < landing + hunt_offset - 1)
      @(negedge core_clk);
    hunt();
    expect_settings(active, 8'h08, $sformatf("active settings after a hunt in C+%0d, %s", hunt_offset, what));
    expect_settings(set, 8'h00, $sformatf("shadow settings after a hunt in C+%0d", hunt_offset));
    while (core_cycle < landing + TONE_OUT + 2 * WINDOW)
      @(negedge core_clk);
    if (!cfg_commit || commit_seen_cycle >= 0)
      report_error($sformatf("tone_commit came back for the commit that a hunt in C+%0d cut", hunt_offset));
  endtask

  task automatic run_copy();
    int samples;
    int set;
    samples = 64 * WINDOW;
    settings[1][0] = (settings[0][0] + 32'h012345) & 32'hffffff;
    settings[1][1] = (settings[0][1] + 32'h3) & 32'hf;
    settings[1][2] = (settings[0][2] + 32'h1234) & 32'hffff;
    settings[1][3] = 32'h3c00;
    settings[1][4] = (settings[0][4] + 32'h0800) & 32'hffff;
    model_expectations = 1'b1;
    start_plan(0, '0);
    bring_up(0, samples);
    model_band(samples / WINDOW);

    // One commit at each of markers 1 to 5
    for (int index = 0; index < 5; index++) begin
      set = 1 - index % 2;
      wait_commit_back();
      write_set(set);
      commit_at(1 + index, set);
      model_band(samples / WINDOW);
      expect_copy(slot_cycle(1 + index), index, set, 1 - set, $sformatf("commit at marker %0d", 1 + index));
    end

    // Hunt in the last cycle before the copy, then sample 0 of the next stream
    hunt_near_copy(7, 0, 1, APPLY_DELAY - 1, "copy cancelled");
    $display("checked %0d samples and %0d tone phases over five copies", samples_checked, tones_checked);
    start_plan(0, '0);
    restart_lane(1, 24 * WINDOW, "after a hunt before the copy");
    model_band(check_samples / WINDOW);
    expect_copy(slot_cycle(0), 0, 0, 1, "commit landed again at sample 0");

    // Hunt in the cycle of the copy, the copy stays
    hunt_near_copy(2, 1, 1, APPLY_DELAY, "copy done");
    $display("checked %0d samples and %0d tone phases in the stream after the cancelled copy", samples_checked, tones_checked);
    start_plan(1, '0);
    restart_lane(2, 12 * WINDOW, "after a hunt in the cycle of the copy");
    model_band(check_samples / WINDOW);
    wait_checked(check_samples, "after a hunt in the cycle of the copy");
    $display("checked %0d samples and %0d tone phases in the stream after the copy", samples_checked, tones_checked);
    expect_settings(1, 8'h08, "active settings at the end");
  endtask

  // Setup
  function automatic string case_of(string test);
    case (test)
      "settings": return "settings";
      "phase_step", "bands": return "phase_step";
      "fullscale": return "fullscale";
      "hold", "hold_commit", "hold_parity", "hold_reset": return "corr_hold";
      default: return "workload";
    endcase
  endfunction

  task automatic prepare_case();
    case_dir = {"tests/cases/", case_name};
    load_case();
    load_expectations();
    active_band = partition_band;
    collect_writes(cfg_init, init_count, 0);
    if (mid_count > 0)
      collect_writes(cfg_mid, mid_count, 1);
    if (plan_commits > 0)
      collect_plan();
    sets_made = plan_commits;
    check_arithmetic();
    $display("test %s on case %s, band %0d: %0d samples from each of %0d start markers",
             test_name, case_name, partition_band, long_count, PARTITION_STARTS);
  endtask

  task automatic run_test();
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
      "hold": run_hold();
      "hold_commit": run_hold_commit();
      "hold_parity": run_hold_parity();
      "hold_reset": run_hold_reset();
      "copy": run_copy();
      default: bench_fail({"unknown test ", test_name});
    endcase
  endtask

  // A second test in the same run starts from both resets, as at time 0,
  // with the bench's own state as it was then
  task automatic restart(string next_test);
    checking = 1'b0;
    monitors_on = 1'b0;
    lane_running = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_bad_parity = 1'b0;
    cfg_commit = 1'b0;
    algn_go = 1'b0;
    algn_hunt = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    wait_cycles(8);
    rx_stopped = 1'b0;
    scan_follows_core = 1'b0;
    lo_step = 1'b0;
    synthetic_lane = 1'b0;
    window_lane = 1'b0;
    model_expectations = 1'b0;
    lo_withheld = 1'b0;
    commit_follows_tone = 1'b1;
    hold_checking = 1'b0;
    hold_from_case = 1'b0;
    hold_edges_pinned = 0;
    hold_edges_open = 0;
    lo_due = -1;
    last_lo_window = -1;
    commit_seen_cycle = -1;
    read_due = -1;
    answer_due.delete();
    answer_value.delete();
    lo_to_output = -1;
    tone_latency = -1;
    lane_next = 0;
    lane_index = -1;
    for (int marker = 0; marker < MAX_MARKERS; marker++) begin
      marker_sent[marker] = 1'b0;
      marker_sent_cycle[marker] = 0;
    end
    random_state = 32'h2545f491;
    start_marker = 0;
    mid_window = -1;
    commit_window = -1;
    test_name = next_test;
    case_name = case_of(next_test);
    prepare_case();
  endtask

  initial begin : host
    real period_ns;
    int phase;
    string next_case;
    string next_test;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_name = case_of(test_name);
    void'($value$plusargs("case=%s", case_name));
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

    prepare_case();
    setup_done = 1'b1;
    run_test();

    // Sign-off takes at most twelve runs, so some runs take two tests
    if ($value$plusargs("next=%s", next_test)) begin
      $display("test %s done, %0d errors so far", test_name, error_count);
      restart(next_test);
      run_test();
    end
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
