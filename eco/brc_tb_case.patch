--- a/tb/brc_tb_case.svh
+++ b/tb/brc_tb_case.svh
@@ -3,6 +3,8 @@
 localparam int BANDS = 8;
 localparam int MAX_LANE_WORDS = 4608;
 localparam int MAX_CFG_WORDS = 256;
+localparam int MAX_PLAN_COMMITS = 15;
+localparam int MAX_PLAN_WORDS = 1024;
 localparam logic [47:0] MARKER_WORD = 48'h800800800800;
 localparam real SAMPLE_LEAD_NS = 0.010;
 localparam int MOST_ERRORS = 12;
@@ -34,11 +36,18 @@
 int short_count;
 int partition_band;
 int first_count;
+int plan_commits;
+int plan_words;
 
 logic [47:0] lane_mem [BANDS * MAX_LANE_WORDS];
 logic [31:0] cfg_init [MAX_CFG_WORDS];
 logic [31:0] cfg_mid [MAX_CFG_WORDS];
 
+// Commits during a stream, at markers counted from the stream's held marker.
+// cfg_plan holds the write packets of each, each group closed by its commit.
+logic [31:0] plan_marker [MAX_PLAN_COMMITS];
+logic [31:0] cfg_plan [MAX_PLAN_WORDS];
+
 // Reporting
 task automatic bench_fail(string message);
   $display("ERROR: %s", message);
@@ -124,6 +133,8 @@
   short_count = case_info[10];
   partition_band = case_info[11];
   first_count = case_info[12];
+  plan_commits = case_info[13];
+  plan_words = case_info[14];
 
   if (lane_count < 1 || lane_count > MAX_LANE_WORDS)
     bench_fail($sformatf("%s: %0d lane words do not fit the bench", case_name, lane_count));
@@ -137,6 +148,8 @@
                          case_name, first_count, long_count));
   if (partition_band >= BANDS)
     bench_fail($sformatf("%s: partition band %0d", case_name, partition_band));
+  if (plan_commits > MAX_PLAN_COMMITS || plan_words > MAX_PLAN_WORDS || (plan_commits > 0) != (plan_words > 0))
+    bench_fail($sformatf("%s: %0d commits in %0d words", case_name, plan_commits, plan_words));
 
   for (int band = 0; band < BANDS; band++) begin
     path = $sformatf("%s/lane%0d.hex", case_dir, band);
@@ -154,6 +167,14 @@
     expect_values(path, mid_count);
     $readmemh(path, cfg_mid, 0, mid_count - 1);
   end
+  if (plan_commits > 0) begin
+    path = {case_dir, "/hold_markers.hex"};
+    expect_values(path, plan_commits);
+    $readmemh(path, plan_marker, 0, plan_commits - 1);
+    path = {case_dir, "/cfg_hold.hex"};
+    expect_values(path, plan_words);
+    $readmemh(path, cfg_plan, 0, plan_words - 1);
+  end
 endtask
 
 // Lane words
@@ -201,7 +222,7 @@
 function automatic logic [31:0] band_register_mask(int address);
   case (address)
     8'h00, 8'h08: return 32'h00ffffff;
-    8'h01, 8'h09: return 32'h0000000f;
+    8'h01, 8'h09: return 32'h0000001f;
     8'h02, 8'h0a, 8'h03, 8'h0b, 8'h04, 8'h0c: return 32'h0000ffff;
     default: return 32'h0;
   endcase
