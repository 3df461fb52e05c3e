// Case files from the reference model, lane words and the common bench plumbing

localparam int BANDS = 8;
localparam int MAX_LANE_WORDS = 4608;
localparam int MAX_CFG_WORDS = 256;
localparam int MAX_PLAN_COMMITS = 15;
localparam int MAX_PLAN_WORDS = 1024;
localparam logic [47:0] MARKER_WORD = 48'h800800800800;
localparam real SAMPLE_LEAD_NS = 0.010;
localparam int MOST_ERRORS = 12;

localparam int OP_WRITE = 1;
localparam int OP_READ = 2;
localparam int OP_COMMIT = 3;
localparam int OP_REALIGN = 4;
localparam int TARGET_TOP = 8;
localparam int TARGET_ALL = 15;

string test_name;
string case_name;
string case_dir;
int error_count = 0;

// Case description
logic [31:0] case_info [16];
int lane_count;
int marker_period;
int first_marker;
int start_markers;
int long_count;
int commit_marker;
int init_count;
int mid_count;
int synth_taps;
int window_count;
int short_count;
int partition_band;
int first_count;
int plan_commits;
int plan_words;

logic [47:0] lane_mem [BANDS * MAX_LANE_WORDS];
logic [31:0] cfg_init [MAX_CFG_WORDS];
logic [31:0] cfg_mid [MAX_CFG_WORDS];

// Commits during a stream, at markers counted from the stream's held marker.
// cfg_plan holds the write packets of each, each group closed by its commit.
logic [31:0] plan_marker [MAX_PLAN_COMMITS];
logic [31:0] cfg_plan [MAX_PLAN_WORDS];

// Reporting
task automatic bench_fail(string message);
  $display("ERROR: %s", message);
  $display("BENCH FAIL");
  $finish;
endtask

task automatic report_error(string message);
  error_count++;
  $display("ERROR at %0t: %s", $realtime, message);
  if (error_count >= MOST_ERRORS)
    bench_fail($sformatf("stopped after %0d errors", error_count));
endtask

task automatic bench_finish();
  if (error_count != 0) begin
    $display("%0d errors", error_count);
    $display("BENCH FAIL");
  end else begin
    $display("BENCH PASS");
  end
  $finish;
endtask

// Hex files
function automatic bit line_has_value(string line);
  for (int position = 0; position < line.len(); position++) begin
    byte character = line[position];
    if (character == "/")
      return 1'b0;
    if ((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
        (character >= "A" && character <= "F"))
      return 1'b1;
  end
  return 1'b0;
endfunction

function automatic int count_values(string path);
  int handle;
  int count;
  string line;
  handle = $fopen(path, "r");
  if (handle == 0)
    return -1;
  count = 0;
  while (!$feof(handle)) begin
    line = "";
    if ($fgets(line, handle) == 0)
      break;
    if (line_has_value(line))
      count++;
  end
  $fclose(handle);
  return count;
endfunction

// A short or missing file must stop the run, because $readmemh leaves the
// rest of the memory as it was.
task automatic expect_values(string path, int count);
  int found;
  found = count_values(path);
  if (found < 0)
    bench_fail({"cannot open ", path});
  if (found != count)
    bench_fail($sformatf("%s holds %0d values, the case says %0d", path, found, count));
endtask

task automatic load_case();
  string path;
  path = {case_dir, "/info.hex"};
  expect_values(path, 16);
  $readmemh(path, case_info);
  lane_count = case_info[0];
  marker_period = case_info[1];
  first_marker = case_info[2];
  start_markers = case_info[3];
  long_count = case_info[4];
  commit_marker = (case_info[5] == 32'hffffffff) ? -1 : int'(case_info[5]);
  init_count = case_info[6];
  mid_count = case_info[7];
  synth_taps = case_info[8];
  window_count = case_info[9];
  short_count = case_info[10];
  partition_band = case_info[11];
  first_count = case_info[12];
  plan_commits = case_info[13];
  plan_words = case_info[14];

  if (lane_count < 1 || lane_count > MAX_LANE_WORDS)
    bench_fail($sformatf("%s: %0d lane words do not fit the bench", case_name, lane_count));
  if (marker_period < 32 || first_marker < 1)
    bench_fail($sformatf("%s: marker period %0d and first marker %0d are outside the contract",
                         case_name, marker_period, first_marker));
  if (init_count < 1 || init_count > MAX_CFG_WORDS || mid_count > MAX_CFG_WORDS)
    bench_fail($sformatf("%s: %0d and %0d configuration words", case_name, init_count, mid_count));
  if (first_count < long_count)
    bench_fail($sformatf("%s: %0d words expected from marker 0, fewer than the %0d of the other starts",
                         case_name, first_count, long_count));
  if (partition_band >= BANDS)
    bench_fail($sformatf("%s: partition band %0d", case_name, partition_band));
  if (plan_commits > MAX_PLAN_COMMITS || plan_words > MAX_PLAN_WORDS || (plan_commits > 0) != (plan_words > 0))
    bench_fail($sformatf("%s: %0d commits in %0d words", case_name, plan_commits, plan_words));

  for (int band = 0; band < BANDS; band++) begin
    path = $sformatf("%s/lane%0d.hex", case_dir, band);
    expect_values(path, lane_count);
    $readmemh(path, lane_mem, band * MAX_LANE_WORDS, band * MAX_LANE_WORDS + lane_count - 1);
  end

  path = {case_dir, "/cfg_init.hex"};
  expect_values(path, init_count);
  $readmemh(path, cfg_init, 0, init_count - 1);
  if (commit_marker >= 0) begin
    if (mid_count < 1)
      bench_fail($sformatf("%s: a mid-run commit at marker %0d without packets", case_name, commit_marker));
    path = {case_dir, "/cfg_mid.hex"};
    expect_values(path, mid_count);
    $readmemh(path, cfg_mid, 0, mid_count - 1);
  end
  if (plan_commits > 0) begin
    path = {case_dir, "/hold_markers.hex"};
    expect_values(path, plan_commits);
    $readmemh(path, plan_marker, 0, plan_commits - 1);
    path = {case_dir, "/cfg_hold.hex"};
    expect_values(path, plan_words);
    $readmemh(path, cfg_plan, 0, plan_words - 1);
  end
endtask

// Lane words
function automatic bit is_marker_index(int index);
  return index >= first_marker && (index - first_marker) % marker_period == 0;
endfunction

function automatic int marker_number(int index);
  return (index - first_marker) / marker_period;
endfunction

function automatic int marker_word_index(int marker);
  return first_marker + marker * marker_period;
endfunction

// Past the case's words the lanes carry pseudo-random samples of up to half
// scale, so that the workload keeps realistic activity for power.
function automatic logic [47:0] filler_word(int band, int index);
  logic [63:0] mixed;
  logic [47:0] word;
  mixed = 64'h9e3779b97f4a7c15 * (64'(index) * 8 + 64'(band) + 1);
  mixed = mixed ^ (mixed >> 29);
  mixed = mixed * 64'hbf58476d1ce4e5b9;
  mixed = mixed ^ (mixed >> 32);
  for (int field = 0; field < 4; field++)
    word[12 * field +: 12] = {mixed[12 * field + 10], mixed[12 * field +: 11]};
  if (word == MARKER_WORD)
    word[0] = 1'b1;
  return word;
endfunction

function automatic logic [47:0] lane_word(int band, int index);
  if (is_marker_index(index))
    return MARKER_WORD;
  if (index >= 0 && index < lane_count)
    return lane_mem[band * MAX_LANE_WORDS + index];
  return filler_word(band, index);
endfunction

// Configuration packets
function automatic logic [31:0] packet_header(int op, int target, int address, int count, bit bad_parity);
  return {4'(op), 4'(target), 8'(address), bad_parity, 7'd0, 8'(count)};
endfunction

function automatic logic [31:0] band_register_mask(int address);
  case (address)
    8'h00, 8'h08: return 32'h00ffffff;
    8'h01, 8'h09: return 32'h0000001f;
    8'h02, 8'h0a, 8'h03, 8'h0b, 8'h04, 8'h0c: return 32'h0000ffff;
    default: return 32'h0;
  endcase
endfunction

function automatic logic [31:0] band_register_reset(int address);
  return (address == 8'h03 || address == 8'h0b) ? 32'h4000 : 32'h0;
endfunction

// Bench pseudo-random numbers, kept apart from $urandom so that every run
// repeats exactly whatever the simulator's seed.
logic [31:0] random_state = 32'h2545f491;

function automatic logic [31:0] next_random();
  random_state = random_state ^ (random_state << 13);
  random_state = random_state ^ (random_state >> 17);
  random_state = random_state ^ (random_state << 5);
  return random_state;
endfunction
