Revision A2 RTL: the ring side loads status from a registered strobe

--- a/rtl/exu_ring.sv
+++ b/rtl/exu_ring.sv
@@ -73,8 +73,9 @@
   logic                    status_req_q;
   logic                    status_ack_sync;
   logic                    status_req_sync;
+  logic                    status_taken_q;
+  logic                    status_strobe_q;
   logic                    status_seen_q;
-  logic                    status_new;
 
   // Ring domain reset
   exu_reset_sync #(.SYNC_ASSERT(1'b0)) u_ring_reset (
@@ -239,13 +240,19 @@
     .q     (status_req_sync)
   );
 
-  assign status_new = status_req_sync != status_seen_q;
-
+  // Take the toggle, then strobe the load from a register, so that reset skew
+  // between the flops of the compare can never load a word. The strobe clears
+  // to the value that holds the status word. The acknowledge leaves at the
+  // edge that loads the word, two ring edges after the toggle is synchronized.
   always_ff @(posedge ring_clk or negedge ring_link_reset_n) begin
     if (!ring_link_reset_n) begin
-      status_seen_q <= 1'b0;
+      status_taken_q  <= 1'b0;
+      status_strobe_q <= 1'b0;
+      status_seen_q   <= 1'b0;
     end else begin
-      status_seen_q <= status_req_sync;
+      status_taken_q  <= status_req_sync;
+      status_strobe_q <= status_req_sync != status_taken_q;
+      status_seen_q   <= status_taken_q;
     end
   end
 
@@ -256,7 +263,7 @@
     if (!ring_reset_n) begin
       ring_status_spare_q <= '0;
       ring_status_q       <= '0;
-    end else if (status_new) begin
+    end else if (status_strobe_q) begin
       ring_status_spare_q <= status_hold_spare_q;
       ring_status_q       <= status_hold_q;
     end
