--- a/rtl/brc_derotator.sv
+++ b/rtl/brc_derotator.sv
@@ -3,8 +3,9 @@
 // window comes back from the top. The correction angle (static phase minus
 // harmonic times LO phase) gives a sine and cosine that are scaled by the
 // gain into a rotation coefficient, which takes effect exactly when the
-// window's first sample leaves the delay line. Each sample is then rotated,
-// rounded and saturated to 12 bits.
+// window's first sample leaves the delay line. While corr_hold is set, the
+// LO phase is ignored and the coefficient in use stays. Each sample is then
+// rotated, rounded and saturated to 12 bits.
 module brc_derotator (
   input  logic               clk,
   input  logic               rst_n,
@@ -25,6 +26,7 @@
   input  logic        [3:0]  harmonic,
   input  logic        [15:0] static_phase,
   input  logic        [15:0] gain,
+  input  logic               corr_hold,
 
   // Corrected sample port
   output logic        [23:0] smp_data,
@@ -199,6 +201,9 @@
   assign harmonic_low = (harmonic_use[0] ? lo_phase : 16'd0) + (harmonic_use[1] ? {lo_phase[14:0], 1'b0} : 16'd0);
   assign harmonic_high = (harmonic_use[2] ? {lo_phase[13:0], 2'b0} : 16'd0) + (harmonic_use[3] ? {lo_phase[12:0], 3'b0} : 16'd0);
 
+  // The partial sums' gate keeps lo_valid as its enable during a hold,
+  // because nothing reads them without partial_valid. That keeps the metal
+  // change to one gate.
   brc_clock_gate u_partial_gate (
     .clk       (clk),
     .enable    (lo_valid | ~rst_n),
@@ -331,7 +336,7 @@
       scaled_valid <= 1'b0;
       coef_valid <= 1'b0;
     end else begin
-      partial_valid <= lo_valid;
+      partial_valid <= lo_valid & ~corr_hold;
       harmonic_product_valid <= partial_valid;
       correction_valid <= harmonic_product_valid;
       trig_valid <= correction_valid;
