Revision A1 reference model: round half to even and the saturation flags in the status

--- a/tb/exu_model_pkg.sv
+++ b/tb/exu_model_pkg.sv
@@ -19,6 +19,8 @@
     word_t value;
     int    rd;
     bit    dead;
+    bit    sat;
+    bit    sat_k;
   } result_t;
 
   typedef struct {
@@ -70,6 +72,8 @@
     bit wport;
     bit in_empty;
     bit out_full;
+    bit sat_v[4];
+    bit sat_k[4];
     int last_pc;
     bit pc_known;
 
@@ -159,6 +163,10 @@
       wport = 0;
       in_empty = 0;
       out_full = 0;
+      for (int s = 0; s < 4; s++) begin
+        sat_v[s] = 0;
+        sat_k[s] = 1;
+      end
       pc_known = 0;
       {f0_v, f1_v, d_v, e1_v} = 0;
       cancel_left = 0;
@@ -193,6 +201,30 @@
       out_full = 0;
     endfunction
 
+    // Clear the saturation flags whose bits are set, or make them unknown
+    function void clear_saturation(bit [3:0] bits, bit maybe = 0);
+      for (int s = 0; s < 4; s++)
+        if (bits[s]) begin
+          if (maybe && sat_v[s]) sat_k[s] = 0;
+          else begin
+            sat_v[s] = 0;
+            sat_k[s] = !maybe || sat_k[s];
+          end
+        end
+    endfunction
+
+    function void forget_saturation();
+      for (int s = 0; s < 4; s++) sat_k[s] = 0;
+    endfunction
+
+    // Set a slot's flag from a result that enters B(s,0)
+    function void note_saturation(int s, bit event_v, bit event_k);
+      bit now_k;
+      now_k = (sat_k[s] && sat_v[s]) || (event_k && event_v) || (sat_k[s] && event_k);
+      sat_v[s] = sat_v[s] || (event_k && event_v);
+      sat_k[s] = now_k;
+    endfunction
+
     // Memory access from AXI or the bench
     function void poke(int mem, int addr, bit [31:0] value, bit [3:0] strobe = 4'hf);
       int key;
@@ -296,12 +328,28 @@
       endcase
     endfunction
 
-    function bit [31:0] round_saturate(bit [55:0] acc);
+    // Whether an ALU operation clips its result
+    function bit alu_saturates(bit [5:0] op, bit [31:0] a, bit [31:0] b);
+      longint value;
+      case (op)
+        OP_ADDS:  value = longint'($signed(a)) + longint'($signed(b));
+        OP_SUBS:  value = longint'($signed(a)) - longint'($signed(b));
+        OP_SAT24: return $signed(a) > 32'sh007fffff || $signed(a) < -32'sh00800000;
+        default:  return 0;
+      endcase
+      return value > 64'sh7fffffff || value < -64'sh80000000;
+    endfunction
+
+    // Round half to even at bit 23, then saturate to 24 bits
+    function bit [31:0] round_saturate(bit [55:0] acc, output bit clipped);
       longint value;
-      value = longint'($signed(acc));
-      value = (value + 64'sd4194304) >>> 23;
+      bit up;
+      up = acc[22] && (acc[23] || acc[21:0] != 0);
+      value = (longint'($signed(acc)) >>> 23) + longint'(up);
+      clipped = 1;
       if (value > 64'sd8388607) value = 64'sd8388607;
-      if (value < -64'sd8388608) value = -64'sd8388608;
+      else if (value < -64'sd8388608) value = -64'sd8388608;
+      else clipped = 0;
       return value[31:0];
     endfunction
 
@@ -352,6 +400,8 @@
       word_t      next_file[4][2];
       bit         short_v[4];
       word_t      short_value[4];
+      bit         short_sat[4];
+      bit         short_sat_k[4];
       int         short_rd[4];
       bit         short_dead[4];
       bit         taken, halting, cancelled, in_pop, out_push, loop_set;
@@ -384,6 +434,7 @@
           mac_stage_t m;
           result_t res;
           bit known;
+          bit clipped;
           m = mac_e2[s];
           known = m.a.k && m.b.k;
           case (m.op)
@@ -402,7 +453,9 @@
             default: ;
           endcase
           res.due = cycle + 2;
-          res.value = '{v: round_saturate(acc_v[s][m.acc]), k: acc_k[s][m.acc]};
+          res.value = '{v: round_saturate(acc_v[s][m.acc], clipped), k: acc_k[s][m.acc]};
+          res.sat = clipped;
+          res.sat_k = acc_k[s][m.acc];
           res.rd = m.rd;
           res.dead = m.dead;
           long_results[s].push_back(res);
@@ -447,11 +500,13 @@
             end
             short_v[s] = 1;
             short_value[s].v = alu_result(base_op, a.v, bb.v, w);
+            short_sat[s] = alu_saturates(base_op, a.v, bb.v);
             case (base_op)
               OP_MOVHI, OP_MOVI: short_value[s].k = 1;
               OP_SAT24: short_value[s].k = a.k;
               default: short_value[s].k = a.k && bb.k;
             endcase
+            short_sat_k[s] = !(base_op inside {OP_ADDS, OP_SUBS, OP_SAT24}) || short_value[s].k;
             short_rd[s] = rd;
             short_dead[s] = dead;
           end
@@ -471,6 +526,8 @@
                 result_t res;
                 res.due = cycle + 3;
                 res.value = '{v: mem_v[mem][addr], k: settled(mem, addr)};
+                res.sat = 0;
+                res.sat_k = 1;
                 res.rd = rd;
                 res.dead = dead;
                 long_results[s].push_back(res);
@@ -485,6 +542,8 @@
               OP_GETP: begin
                 short_v[s] = 1;
                 short_value[s] = '{v: {21'b0, ptr_addr[i][p]}, k: 1};
+                short_sat[s] = 0;
+                short_sat_k[s] = 1;
                 short_rd[s] = rd;
                 short_dead[s] = dead;
               end
@@ -509,6 +568,8 @@
             res.due = cycle + 3;
             res.rd = rd;
             res.dead = dead;
+            res.sat = 0;
+            res.sat_k = 1;
             if (in_count != 0) begin
               res.value = '{v: in_head[31:0], k: 1};
               in_pop = 1;
@@ -594,6 +655,7 @@
         word_t value;
         int rd;
         bit dead;
+        bit sat, sat_known;
         done = 0;
         if (long_results[s].size() != 0 && long_results[s][0].due == cycle) begin
           result_t res;
@@ -602,16 +664,21 @@
           value = res.value;
           rd = res.rd;
           dead = res.dead;
+          sat = res.sat;
+          sat_known = res.sat_k;
           if (short_v[s]) collide = 1;
         end else if (short_v[s]) begin
           done = 1;
           value = short_value[s];
           rd = short_rd[s];
           dead = short_dead[s];
+          sat = short_sat[s];
+          sat_known = short_sat_k[s];
         end
         byp[s][1] = byp[s][0];
         pending_write[s].valid = 0;
         if (done) begin
+          note_saturation(s, sat, sat_known);
           byp[s][0] = value;
           if (!dead) pending_write[s] = '{valid: 1, rd: rd, value: value};
         end
--- a/tb/exu_tb.sv
+++ b/tb/exu_tb.sv
@@ -688,6 +688,7 @@
         model.clear_sticky();
         sticky_known = 1;
       end
+      if (u.word[7:4] != 0) model.clear_saturation(u.word[7:4], u.maybe);
       if (!run && start_pending) start_pending = 0;
       if (run && !model.fetching()) begin
         start_pending = 1;
@@ -746,6 +747,7 @@
           model.mac_e2[1].valid = 0;
           model.forget_registers();
           model.out_fifo.delete();
+          model.forget_saturation();
           sticky_known = 0;
           resync_position++;
         end
@@ -1035,7 +1037,8 @@
       end
       if (model.pc_known && expect_halted) expect_equal({when, ": PC"}, {status[2][0], status[1]}, model.last_pc);
       expect_equal({when, ": RUN_PENDING"}, status[2][2], 0);
-      expect_equal({when, ": status C0 reserved bits"}, status[0][7:4], 0);
+      for (int s = 0; s < 4; s++)
+        if (model.sat_k[s]) expect_equal($sformatf("%s: SAT[%0d]", when, s), status[0][4 + s], model.sat_v[s]);
       expect_equal({when, ": status C2 reserved bits"}, status[2][7:3], 0);
       expect_equal({when, ": status C3"}, status[3], 0);
     endtask
--- a/tb/exu_tb_tests.svh
+++ b/tb/exu_tb_tests.svh
@@ -24,10 +24,12 @@
       drain_output();
     endtask
 
-    // Independent reference for the MAC writeback
+    // Independent reference for the MAC writeback, rounding half to even
     function bit [31:0] reference_round(longint acc);
-      longint value;
-      value = (acc + 4194304) >>> 23;
+      longint value, rest;
+      value = acc >>> 23;
+      rest = acc - value * 8388608;
+      if (rest > 4194304 || (rest == 4194304 && value % 2 != 0)) value++;
       if (value > 8388607) value = 8388607;
       if (value < -8388608) value = -8388608;
       return value[31:0];
