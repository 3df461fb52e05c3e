--- a/rtl/brc_band.sv
+++ b/rtl/brc_band.sv
@@ -213,6 +213,7 @@
   logic        commit;
   logic [23:0] nco_freq_next;
   logic [3:0]  harmonic;
+  logic        corr_hold;
   logic [15:0] static_phase;
   logic [15:0] gain;
   logic [15:0] tone_cal;
@@ -239,6 +240,7 @@
     .commit            (commit),
     .nco_freq_next     (nco_freq_next),
     .harmonic          (harmonic),
+    .corr_hold         (corr_hold),
     .static_phase      (static_phase),
     .gain              (gain),
     .tone_cal          (tone_cal),
@@ -281,6 +283,7 @@
     .harmonic      (harmonic),
     .static_phase  (static_phase),
     .gain          (gain),
+    .corr_hold     (corr_hold),
     .smp_data      (smp_data),
     .smp_marker    (smp_marker)
   );
