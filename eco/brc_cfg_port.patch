--- a/rtl/brc_cfg_port.sv
+++ b/rtl/brc_cfg_port.sv
@@ -2,8 +2,9 @@
 // go to the band register bus or to the top's own registers, reads are
 // answered on cfg_out word by word, and commit and realign packets act at
 // once. The port also holds the top's registers (fusion weights with parity,
-// status and the overflow count) and keeps a commit pending until the bands
-// report the first window that uses the new settings.
+// status, the overflow count and the alignment loss count) and keeps a
+// commit pending until the bands report the first window that uses the new
+// settings.
 module brc_cfg_port (
   input  logic             clk,
   input  logic             rst_n,
@@ -53,6 +54,7 @@
   localparam logic [7:0] ADDR_STATUS = 8'h10;
   localparam logic [7:0] ADDR_OVERFLOW_COUNT = 8'h11;
   localparam logic [7:0] ADDR_LO_PHASE = 8'h12;
+  localparam logic [7:0] ADDR_ALIGN_LOSS_COUNT = 8'h13;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -273,10 +275,10 @@
   // Top register writes
   logic       top_write;
   logic [7:0] weight_write;
-  logic [4:0] status_clear;
+  logic [5:0] status_clear;
 
   assign top_write = write_now & (packet_target == TARGET_TOP);
-  assign status_clear = (top_write && packet_addr == ADDR_STATUS) ? in_word[4:0] : 5'd0;
+  assign status_clear = (top_write && packet_addr == ADDR_STATUS) ? in_word[5:0] : 6'd0;
 
   for (genvar band = 0; band < 8; band++) begin : g_weight_write
     assign weight_write[band] = top_write & (packet_addr == 8'(band));
@@ -363,9 +365,11 @@
 
   // Status
   logic        parity_error;
-  logic [4:0]  status_event;
-  logic [4:0]  status_sticky;
+  logic        align_exit;
+  logic [5:0]  status_event;
+  logic [5:0]  status_sticky;
   logic [15:0] overflow_count;
+  logic [7:0]  align_loss_count;
 
   always_comb begin
     parity_error = 1'b0;
@@ -374,13 +378,18 @@
     end
   end
 
-  assign status_event = {bad_packet, write_refused, parity_error, fifo_overflow, marker_mismatch};
+  // The top leaves the aligned state in the next cycle, on the same terms
+  // as the alignment control's restart
+  assign align_exit = aligned & (realign | ~&band_ready);
+
+  assign status_event = {align_exit, bad_packet, write_refused, parity_error, fifo_overflow, marker_mismatch};
 
   // An event in the cycle of a W1C write wins over the write
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_sticky <= '0;
       overflow_count <= '0;
+      align_loss_count <= '0;
     end else begin
       status_sticky <= (status_sticky & ~status_clear) | status_event;
       if (status_clear[1]) begin
@@ -388,6 +397,11 @@
       end else if (fifo_overflow && overflow_count != 16'hffff) begin
         overflow_count <= overflow_count + 16'd1;
       end
+      if (status_clear[5]) begin
+        align_loss_count <= 8'(align_exit);
+      end else if (align_exit && align_loss_count != 8'hff) begin
+        align_loss_count <= align_loss_count + 8'd1;
+      end
     end
   end
 
@@ -400,11 +414,13 @@
       end else if (packet_addr[7:3] == 5'd1) begin
         top_read_data = 32'(weight_active[packet_addr[2:0]]);
       end else if (packet_addr == ADDR_STATUS) begin
-        top_read_data = {8'd0, band_ready, 5'd0, band_error, commit_pending, aligned, 3'd0, status_sticky};
+        top_read_data = {8'd0, band_ready, 5'd0, band_error, commit_pending, aligned, 2'd0, status_sticky};
       end else if (packet_addr == ADDR_OVERFLOW_COUNT) begin
         top_read_data = 32'(overflow_count);
       end else if (packet_addr == ADDR_LO_PHASE) begin
         top_read_data = 32'(lo_phase);
+      end else if (packet_addr == ADDR_ALIGN_LOSS_COUNT) begin
+        top_read_data = 32'(align_loss_count);
       end
     end
   end
