Revision A2 reference model: status timing through the ring

--- a/tb/exu_model_pkg.sv
+++ b/tb/exu_model_pkg.sv
@@ -7,6 +7,13 @@
   localparam int MEM_IMEM = 0;
   localparam int MEM_X    = 1;
   localparam int MEM_Y    = 2;
+
+  // Status through the ring with both clocks at speed: the oldest status that a capture
+  // returns and the capture that shows an update's effect, in ring_clk cycles, and the
+  // ring_clk edge after the later reset port rises that loads the first word
+  localparam int RING_STATUS_AGE = 10;
+  localparam int RING_STATUS_AFTER_UPDATE = 14;
+  localparam int RING_STATUS_FIRST_EDGE = 7;
 
   // A value and whether the model knows it
   typedef struct {
