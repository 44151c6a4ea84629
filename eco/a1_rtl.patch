Revision A1 RTL: round half to even and the sticky saturation flags

--- a/rtl/exu.sv
+++ b/rtl/exu.sv
@@ -94,6 +94,7 @@
   logic       status_out_full;
   logic       status_run_pending;
   logic [8:0] status_pc;
+  logic [3:0] sat_flag_q;
 
   exu_ring u_ring (
     .ring_clk           (ring_clk),
@@ -118,7 +119,7 @@
     .status_out_full    (status_out_full),
     .status_run_pending (status_run_pending),
     .status_pc          (status_pc),
-    .status_spare       (4'd0)
+    .status_spare       (sat_flag_q)
   );
 
   // Fetch
@@ -229,6 +230,7 @@
   logic [3:0][31:0]  result_data;
   logic [3:0]        result_live;
   logic [3:0][4:0]   result_row;
+  logic [3:0]        sat_event;
 
   exu_bypass u_bypass (
     .clk          (core_clk),
@@ -259,7 +261,8 @@
       .result_data  (result_data[s]),
       .result_live  (result_live[s]),
       .result_row   (result_row[s]),
-      .collide      (collide[s])
+      .collide      (collide[s]),
+      .sat_event    (sat_event[s])
     );
   end
 
@@ -308,7 +311,8 @@
     .result_row     (result_row[2]),
     .collide        (collide[2]),
     .in_empty_event (),
-    .out_full_event ()
+    .out_full_event (),
+    .sat_event      (sat_event[2])
   );
 
   // Load/store slot 3 on Y, with streams, branches and loops
@@ -364,9 +368,25 @@
     .result_row     (result_row[3]),
     .collide        (collide[3]),
     .in_empty_event (in_empty_event),
-    .out_full_event (out_full_event)
+    .out_full_event (out_full_event),
+    .sat_event      (sat_event[3])
   );
 
+  // Saturation flags
+
+  logic [3:0] sat_clear;
+
+  assign sat_clear = {4{ctrl_valid}} & ctrl_spare;
+
+  // Hold each flag until the ring clears it, an event beating a clear
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      sat_flag_q <= '0;
+    end else begin
+      sat_flag_q <= (sat_flag_q & ~sat_clear) | sat_event;
+    end
+  end
+
   // AXI slave
 
   logic        imem_req;
--- a/rtl/exu_ls_slot.sv
+++ b/rtl/exu_ls_slot.sv
@@ -47,7 +47,8 @@
   output logic [4:0]       result_row,
   output logic             collide,
   output logic             in_empty_event,
-  output logic             out_full_event
+  output logic             out_full_event,
+  (* keep *) output logic  sat_event
 );
 
   logic [31:0] operand_a;
@@ -300,8 +301,6 @@
   assign collide      = long_valid[3] && op.alu;
 
   // Flag saturation of the result that enters B(s,0)
-  (* keep *) logic sat_event;
-
   assign sat_event = op.alu && !long_valid[3] && alu_saturated;
 
 endmodule
--- a/rtl/exu_mac_slot.sv
+++ b/rtl/exu_mac_slot.sv
@@ -15,7 +15,8 @@
   output logic [31:0]      result_data,
   output logic             result_live,
   output logic [4:0]       result_row,
-  output logic             collide
+  output logic             collide,
+  (* keep *) output logic  sat_event
 );
 
   localparam int WIDTH  = 56;
@@ -224,17 +225,19 @@
     end
   end
 
-  // Round half up at bit 23 in E3
+  // Round half to even at bit 23 in E3
 
   (* keep *) logic [21:0] round_sticky_in;
   (* keep *) logic        round_half;
   (* keep *) logic        round_lsb;
+  logic                   round_carry;
   logic [33:0]            rounded;
 
   assign round_sticky_in = e3_acc[21:0];
   assign round_half      = e3_acc[22];
   assign round_lsb       = e3_acc[23];
-  assign rounded         = {e3_acc[WIDTH-1], e3_acc[WIDTH-1:23]} + 34'(round_carry_in);
+  assign round_carry     = round_carry_in && (round_lsb || |round_sticky_in);
+  assign rounded         = {e3_acc[WIDTH-1], e3_acc[WIDTH-1:23]} + 34'(round_carry);
 
   // Register the rounded value into E4
 
@@ -283,8 +286,6 @@
   assign collide      = e4_valid && op.alu;
 
   // Flag saturation of the result that enters B(s,0)
-  (* keep *) logic sat_event;
-
   assign sat_event = e4_valid ? wb_saturated : (op.alu && alu_saturated);
 
 endmodule
