--- a/rtl/brc_band_cfg.sv
+++ b/rtl/brc_band_cfg.sv
@@ -32,6 +32,7 @@
   output logic        commit,
   output logic [23:0] nco_freq_next,
   output logic [3:0]  harmonic,
+  output logic        corr_hold,
   output logic [15:0] static_phase,
   output logic [15:0] gain,
   output logic [15:0] tone_cal,
@@ -63,6 +64,7 @@
   // Shadow registers
   logic [23:0] shadow_nco_freq;
   logic [3:0]  shadow_harmonic;
+  logic        shadow_corr_hold;
   logic [15:0] shadow_static_phase;
   logic [15:0] shadow_gain;
   logic [15:0] shadow_tone_cal;
@@ -105,7 +107,18 @@
       shadow_parity_harmonic <= 1'b0;
     end else begin
       shadow_harmonic <= access_wdata[3:0];
-      shadow_parity_harmonic <= ^access_wdata[3:0] ^ access_bad_parity;
+      shadow_parity_harmonic <= ^access_wdata[4:0] ^ access_bad_parity;
+    end
+  end
+
+  // CORR_HOLD loads through an enable on the ungated clock instead of a
+  // clock gate, because it is made in metal from spare flops, which sit on
+  // ungated clock leaves.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      shadow_corr_hold <= 1'b0;
+    end else if (shadow_write[1]) begin
+      shadow_corr_hold <= access_wdata[4];
     end
   end
 
@@ -160,6 +173,7 @@
   // Active registers
   logic [23:0] active_nco_freq;
   logic [3:0]  active_harmonic;
+  logic        active_corr_hold;
   logic [15:0] active_static_phase;
   logic [15:0] active_gain;
   logic [15:0] active_tone_cal;
@@ -203,10 +217,20 @@
     end
   end
 
+  // Active CORR_HOLD, ungated like its shadow
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      active_corr_hold <= 1'b0;
+    end else if (commit) begin
+      active_corr_hold <= shadow_corr_hold;
+    end
+  end
+
   // The NCO takes a new frequency for the window that starts in the commit
   // cycle itself, before the active register has loaded it.
   assign nco_freq_next = commit ? shadow_nco_freq : active_nco_freq;
   assign harmonic = active_harmonic;
+  assign corr_hold = active_corr_hold;
   assign static_phase = active_static_phase;
   assign gain = active_gain;
   assign tone_cal = active_tone_cal;
@@ -215,7 +239,7 @@
   logic [4:0] parity_fault;
 
   assign parity_fault[0] = ^active_nco_freq ^ active_parity_nco_freq;
-  assign parity_fault[1] = ^active_harmonic ^ active_parity_harmonic;
+  assign parity_fault[1] = ^active_harmonic ^ active_corr_hold ^ active_parity_harmonic;
   assign parity_fault[2] = ^active_static_phase ^ active_parity_static_phase;
   assign parity_fault[3] = ^active_gain ^ active_parity_gain;
   assign parity_fault[4] = ^active_tone_cal ^ active_parity_tone_cal;
@@ -249,12 +273,12 @@
   always_comb begin
     case (access_addr)
       ADDR_NCO_FREQ:         read_value = {8'd0, shadow_nco_freq};
-      ADDR_HARMONIC:         read_value = {28'd0, shadow_harmonic};
+      ADDR_HARMONIC:         read_value = {27'd0, shadow_corr_hold, shadow_harmonic};
       ADDR_STATIC_PHASE:     read_value = {16'd0, shadow_static_phase};
       ADDR_GAIN:             read_value = {16'd0, shadow_gain};
       ADDR_TONE_CAL:         read_value = {16'd0, shadow_tone_cal};
       ADDR_ACTIVE:           read_value = {8'd0, active_nco_freq};
-      ADDR_ACTIVE + 8'd1:    read_value = {28'd0, active_harmonic};
+      ADDR_ACTIVE + 8'd1:    read_value = {27'd0, active_corr_hold, active_harmonic};
       ADDR_ACTIVE + 8'd2:    read_value = {16'd0, active_static_phase};
       ADDR_ACTIVE + 8'd3:    read_value = {16'd0, active_gain};
       ADDR_ACTIVE + 8'd4:    read_value = {16'd0, active_tone_cal};
