Revision A1 testbench: the a1_round and a1_flags tests, and a second test in one run

--- a/tb/exu_tb.sv
+++ b/tb/exu_tb.sv
@@ -245,13 +245,17 @@
 
   // Ring clock at a random phase to the core clock
   realtime ring_phase = 0;
+  bit ring_stopped = 0;
 
+  // Start again with a new phase after the bench has stopped it between two tests
   initial begin
-    wait (ring_phase > 0);
-    #(ring_phase);
     forever begin
-      #(ring_period / 2.0) ring_clk = 1;
-      #(ring_period / 2.0) ring_clk = 0;
+      wait (ring_phase > 0 && !ring_stopped);
+      #(ring_phase);
+      while (!ring_stopped) begin
+        #(ring_period / 2.0) ring_clk = 1;
+        #(ring_period / 2.0) ring_clk = 0;
+      end
     end
   end
 
@@ -277,6 +281,7 @@
   } update_t;
 
   trace_t  trace[$];
+  realtime trace_time[$];
   update_t updates[$];
   int      resyncs[$];
   bit      loose_mode = 0;
@@ -496,6 +501,7 @@
     axi_drive();
 
     trace.push_back(entry);
+    trace_time.push_back($realtime - DRIVE);
     last_entry = entry;
   endtask
 
@@ -905,10 +911,10 @@
     endtask
 
     // Shift in a control word, C3 first, and update
-    task ring_write(bit run, bit clear = 0, int start = 0);
+    task ring_write(bit run, bit clear = 0, int start = 0, bit [3:0] sat_clear = 0);
       bit [7:0] bytes[4];
       bit [7:0] dout;
-      bytes[0] = {6'b0, clear, run};
+      bytes[0] = {sat_clear, 2'b0, clear, run};
       bytes[1] = start[7:0];
       bytes[2] = {7'b0, start[8]};
       bytes[3] = 0;
@@ -1153,6 +1159,7 @@
     endtask
 
     `include "exu_tb_tests.svh"
+    `include "exu_tb_a1_tests.svh"
 
   endclass
 
@@ -1174,18 +1181,10 @@
 
   // Main sequence
 
-  initial begin
-    real period;
-    if ($value$plusargs("test=%s", test_name)) ;
-    if ($value$plusargs("seed=%d", seed)) ;
-    verbose = $test$plusargs("verbose");
-    if ($value$plusargs("max_errors=%d", max_errors)) ;
-    if ($value$plusargs("period_ns=%f", period)) core_period = period;
-    ring_phase = ring_phase_for(seed);
-    $display("[%0t] test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns, ring phase %0.2f ns", $time, test_name, seed,
-             core_period, ring_period, ring_phase);
+  realtime test_start = 0;
 
-    // Hold both resets while both clocks run
+  // Hold both resets while both clocks run
+  task automatic start_design();
     core_rst_n = 0;
     -> ports_written;
     ring_rst_n = 0;
@@ -1207,9 +1206,11 @@
     join
     repeat (8) @(posedge ring_clk);
     tb.core_cycles(4);
+  endtask
 
-    seed_case(test_name);
-    case (test_name)
+  task automatic run_test(string name);
+    seed_case(name);
+    case (name)
       "latency":    tb.test_latency();
       "conflicts":  tb.test_conflicts();
       "alu":        tb.test_alu();
@@ -1222,24 +1223,112 @@
       "reset_ring": tb.test_reset_ring();
       "reset_both": tb.test_reset_both();
       "workload":   tb.test_workload();
-      default:      fail($sformatf("unknown test %s", test_name));
+      "a1_round":   tb.test_a1_round();
+      "a1_flags":   tb.test_a1_flags();
+      default:      fail($sformatf("unknown test %s", name));
     endcase
 
     tb.core_cycles(20);
     tb.model_sync();
     if (tb.start_pending && !tb.start_maybe) fail("a start that the bench asked for never happened");
+  endtask
+
+  // Reset the design for the second test of a run. Both clocks stop low with both resets asserted
+  // and start again as at time 0, with the ring phase and random numbers of the second test's seed,
+  // so that it drives the same stimulus as in a run of its own.
+  task automatic restart_design(int unsigned next_seed);
+    real period;
+    @(posedge core_clk);
+    #(DRIVE - 0.5);
+    core_rst_n = 0;
+    -> ports_written;
+    @(negedge ring_clk);
+    ring_rst_n = 0;
+    -> ports_written;
+    tb.chain = '{0, 0, 0, 0};
+    repeat (12) @(posedge core_clk);
+    repeat (4) @(posedge ring_clk);
+
+    // Stop both clocks
+    core_stopped = 1;
+    @(negedge core_clk);
+    ring_stopped = 1;
+    @(negedge ring_clk);
+    #(ring_period);
+
+    // Put back the settings that tests change
+    loose_mode = 0;
+    source_percent = 100;
+    source_held = 0;
+    sink_percent = 100;
+    axi_valid_percent = 100;
+    axi_ready_percent = 100;
+    axi_idle_noise = 0;
+    tb.update_maybe = 0;
+    scan_mode = 0;
+    -> ports_written;
+    core_period = 8.68;
+    if ($value$plusargs("period_ns=%f", period)) core_period = period;
+
+    ring_phase = ring_phase_for(next_seed);
+    test_start = $realtime;
+    core_stopped = 0;
+    ring_stopped = 0;
+  endtask
+
+  initial begin
+    real period;
+    string then_name;
+    int unsigned then_seed;
+    int first_checks, second_checks, checks_before, errors_before;
+
+    if ($value$plusargs("test=%s", test_name)) ;
+    if ($value$plusargs("seed=%d", seed)) ;
+    then_name = "";
+    if ($value$plusargs("then=%s", then_name)) ;
+    then_seed = seed;
+    if ($value$plusargs("then_seed=%d", then_seed)) ;
+    verbose = $test$plusargs("verbose");
+    if ($value$plusargs("max_errors=%d", max_errors)) ;
+    if ($value$plusargs("period_ns=%f", period)) core_period = period;
+    ring_phase = ring_phase_for(seed);
+    $display("[%0t] test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns, ring phase %0.2f ns", $time, test_name, seed,
+             core_period, ring_period, ring_phase);
+
+    start_design();
+    run_test(test_name);
+    first_checks = checks;
+    second_checks = 1;
+    $display("[%0t] test %s: %0d checks, %0d errors", $time, test_name, checks, errors);
+
+    // Second test, after a reset of the design
+    if (then_name != "") begin
+      checks_before = checks;
+      errors_before = errors;
+      restart_design(then_seed);
+      test_name = then_name;
+      seed = then_seed;
+      $display("[%0t] test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns, ring phase %0.2f ns", $time, test_name, seed,
+               core_period, ring_period, ring_phase);
+      start_design();
+      run_test(test_name);
+      second_checks = checks - checks_before;
+      $display("[%0t] test %s: %0d checks, %0d errors", $time, test_name, second_checks, errors - errors_before);
+    end
+
     $display("[%0t] %0d checks, %0d errors, %0d core cycles traced", $time, checks, errors, trace.size());
-    if (errors == 0 && checks > 0) $display("BENCH PASS");
+    if (errors == 0 && first_checks > 0 && second_checks > 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
   end
 
-  // Watchdog
+  // Watchdog, started again for the second test of a run
   initial begin
     int limit_us;
     limit_us = 20000;
     if ($value$plusargs("watchdog_us=%d", limit_us)) ;
-    #(limit_us * 1000.0);
+    do #(test_start + limit_us * 1000.0 - $realtime);
+    while ($realtime < test_start + limit_us * 1000.0 - 1.0);
     $display("[%0t] watchdog: the test did not finish in %0d us", $time, limit_us);
     $display("BENCH FAIL");
     $finish;
--- /dev/null
+++ b/tb/exu_tb_a1_tests.svh
@@ -0,0 +1,677 @@
+// Revision A1 tests of the exu testbench
+
+    // Common pieces
+
+    // Load constants into file registers, three live writes to a bundle pair
+    function void load_constants(program_image image, int regs[$], bit [31:0] values[$]);
+      for (int first = 0; first < regs.size(); first += 3) begin
+        bit [31:0] high[4];
+        bit [31:0] low[4];
+        high = '{default: 0};
+        low = '{default: 0};
+        for (int s = 0; s < 3 && first + s < regs.size(); s++) begin
+          bit [31:0] value;
+          value = values[first + s];
+          high[s] = movhi(0, value, 1);
+          low[s] = alui(OP_ORI, regs[first + s], bp(s, 0), value[14:0]);
+        end
+        void'(image.put(high[0], high[1], high[2], high[3]));
+        void'(image.put(low[0], low[1], low[2], low[3]));
+      end
+      image.fill(2);
+    endfunction
+
+    // Status read by hand: the four flags, and the other sticky bits as {OUT_FULL, IN_EMPTY, WPORT, COLLIDE}
+    task read_flags(output bit [3:0] flags, output bit [3:0] sticky);
+      bit [7:0] status[4];
+      ring_read(status);
+      flags = status[0][7:4];
+      sticky = {status[2][1], status[0][3:1]};
+      if (verbose) $display("[%0t] status %02h %02h %02h %02h", $time, status[3], status[2], status[1], status[0]);
+    endtask
+
+    task expect_flags(string what, bit [3:0] flags, bit [3:0] sticky = 0);
+      bit [3:0] seen_flags, seen_sticky;
+      read_flags(seen_flags, seen_sticky);
+      expect_equal({what, ": SAT[3:0]"}, seen_flags, flags);
+      expect_equal({what, ": OUT_FULL, IN_EMPTY, WPORT, COLLIDE"}, seen_sticky, sticky);
+    endtask
+
+    // Write-one-to-clear through the ring with the core halted, then wait out the latency
+    task clear_flags(bit [3:0] flags, bit clear = 0);
+      ring_write(0, clear, 0, flags);
+      ring_idle(12);
+    endtask
+
+    // Round half to even
+
+    localparam bit [31:0] HALF = 32'h0040_0000;
+    localparam bit [31:0] MOST_NEGATIVE = 32'h0080_0000;
+
+    typedef struct {
+      string     name;
+      int        steps;
+      bit [5:0]  op[3];
+      int        ra[3];
+      int        rb[3];
+      bit [31:0] result;
+      bit        clipped;
+    } round_case_t;
+
+    // Operand registers r1 to r14 of the rounding programs
+    bit [31:0] round_values[15] = '{0, HALF, 1, 3, 5, 7, -1, -3, -5, -7, 32'h0020_0000, MOST_NEGATIVE,
+                                    32'h007f_ffff, 32'h001f_ffff, 32'h001f_fffd};
+
+    function round_case_t round_case(string name, bit [31:0] result, bit clipped,
+                                     bit [5:0] op0, int a0, int b0,
+                                     bit [5:0] op1 = OP_NOP, int a1 = 0, int b1 = 0,
+                                     bit [5:0] op2 = OP_NOP, int a2 = 0, int b2 = 0);
+      round_case_t c;
+      c.name = name;
+      c.result = result;
+      c.clipped = clipped;
+      c.op = '{op0, op1, op2};
+      c.ra = '{a0, a1, a2};
+      c.rb = '{b0, b1, b2};
+      c.steps = op2 != OP_NOP ? 3 : (op1 != OP_NOP ? 2 : 1);
+      return c;
+    endfunction
+
+    // Accumulator of a case, worked out from the register values
+    function longint case_accumulator(round_case_t c);
+      longint acc;
+      acc = 0;
+      for (int k = 0; k < c.steps; k++) begin
+        longint p;
+        p = reference_product(round_values[c.ra[k]], round_values[c.rb[k]]);
+        case (c.op[k])
+          OP_MPY: acc = p;
+          OP_MAC: acc += p;
+          OP_MSU: acc -= p;
+          default: ;
+        endcase
+      end
+      return acc;
+    endfunction
+
+    // Emit the steps of a case in one MAC slot, or in both when slot is -1
+    function void emit_case(program_image image, round_case_t c, int slot, int acc);
+      for (int k = 0; k < c.steps; k++) begin
+        bit [31:0] ops[4];
+        ops = '{default: 0};
+        for (int s = 0; s < 2; s++)
+          if (slot < 0 || slot == s) ops[s] = mac(c.op[k], 0, r(c.ra[k]), r(c.rb[k]), (acc + s) % 4, 1);
+        void'(image.put(ops[0], ops[1], ops[2], ops[3]));
+      end
+      image.fill(3);
+    endfunction
+
+    task test_a1_round();
+      program_image image;
+      round_case_t cases[$];
+      round_case_t clipping[$];
+      bit [31:0] wanted[$];
+      int regs[$];
+      bit [31:0] values[$];
+
+      for (int i = 1; i < 15; i++) begin
+        regs.push_back(i);
+        values.push_back(round_values[i]);
+      end
+
+      // r1 = 2^22, so r1 x n is n / 2 in units of the kept bit
+      cases.push_back(round_case("+0.5, tie on an even kept bit", 0, 0, OP_MPY, 1, 2));
+      cases.push_back(round_case("+1.5, tie on an odd kept bit", 2, 0, OP_MPY, 1, 3));
+      cases.push_back(round_case("+2.5, tie on an even kept bit", 2, 0, OP_MPY, 1, 4));
+      cases.push_back(round_case("+3.5, tie on an odd kept bit", 4, 0, OP_MPY, 1, 5));
+      cases.push_back(round_case("-0.5, tie on an odd kept bit", 0, 0, OP_MPY, 1, 6));
+      cases.push_back(round_case("-1.5, tie on an even kept bit", -2, 0, OP_MPY, 1, 7));
+      cases.push_back(round_case("-2.5, tie on an odd kept bit", -2, 0, OP_MPY, 1, 8));
+      cases.push_back(round_case("-3.5, tie on an even kept bit", -4, 0, OP_MPY, 1, 9));
+      cases.push_back(round_case("just above the tie +2.5", 3, 0, OP_MPY, 1, 4, OP_MAC, 2, 2));
+      cases.push_back(round_case("just below the tie +2.5", 2, 0, OP_MPY, 1, 4, OP_MSU, 2, 2));
+      cases.push_back(round_case("just below the tie +3.5", 3, 0, OP_MPY, 1, 5, OP_MSU, 2, 2));
+      cases.push_back(round_case("just above the tie +3.5", 4, 0, OP_MPY, 1, 5, OP_MAC, 2, 2));
+      cases.push_back(round_case("just above the tie -3.5", -3, 0, OP_MPY, 1, 9, OP_MAC, 2, 2));
+      cases.push_back(round_case("just below the tie -3.5", -4, 0, OP_MPY, 1, 9, OP_MSU, 2, 2));
+      cases.push_back(round_case("just below the tie -2.5", -3, 0, OP_MPY, 1, 8, OP_MSU, 2, 2));
+      cases.push_back(round_case("just above the tie -2.5", -2, 0, OP_MPY, 1, 8, OP_MAC, 2, 2));
+      cases.push_back(round_case("+2.75, sticky bit 21 alone", 3, 0, OP_MPY, 1, 4, OP_MAC, 10, 2));
+      cases.push_back(round_case("+0x0fffff.5, carry through 20 bits", 32'h0010_0000, 0, OP_MPY, 1, 13));
+      cases.push_back(round_case("+0x0ffffe.5, tie kept even", 32'h000f_fffe, 0, OP_MPY, 1, 14));
+      cases.push_back(round_case("+0x7ffffe.5, tie below the limit", 32'h007f_fffe, 0, OP_MPY, 1, 7, OP_MAC, 11, 11));
+      cases.push_back(round_case("-0x800000.5, tie that rounds to the limit", 32'hff80_0000, 0, OP_MPY, 1, 7, OP_MAC, 11, 12));
+      cases.push_back(round_case("MOVA of +2.5", 2, 0, OP_MPY, 1, 4, OP_MOVA, 0, 0));
+      cases.push_back(round_case("+1.5 accumulated to +2.5", 2, 0, OP_MPY, 1, 3, OP_MAC, 1, 2, OP_MAC, 1, 2));
+      clipping.push_back(round_case("+0x7fffff.5, tie that saturates", 32'h007f_ffff, 1, OP_MPY, 1, 6, OP_MAC, 11, 11));
+      clipping.push_back(round_case("-0x800001.5, tie that saturates", 32'hff80_0000, 1, OP_MPY, 1, 8, OP_MAC, 11, 12));
+
+      // Check the table against the independent reference
+      foreach (cases[i]) expect_equal({"table: ", cases[i].name}, reference_round(case_accumulator(cases[i])), cases[i].result);
+      foreach (clipping[i]) expect_equal({"table: ", clipping[i].name}, reference_round(case_accumulator(clipping[i])), clipping[i].result);
+
+      // Every case in both MAC slots at once, then both results out
+      begin_case($sformatf("a1_round: %0d directed cases in slots 0 and 1", cases.size()));
+      image = new(0);
+      program_start(image);
+      load_constants(image, regs, values);
+      foreach (cases[i]) begin
+        emit_case(image, cases[i], -1, i);
+        void'(image.put(0, 0, 0, out_word(bp(0, 0))));
+        void'(image.put(0, 0, 0, out_word(bp(1, 0))));
+        wanted.push_back(cases[i].result);
+        wanted.push_back(cases[i].result);
+      end
+      program_end(image);
+      load_program(image);
+      run_and_halt(0);
+      expect_words("directed rounding cases", wanted);
+      expect_flags("after rounding that never saturates", 0);
+
+      // Ties that saturate, one slot at a time, each with its flag
+      foreach (clipping[i])
+        for (int s = 0; s < 2; s++) begin
+          begin_case($sformatf("a1_round: %s in slot %0d", clipping[i].name, s));
+          image = new(256);
+          program_start(image);
+          load_constants(image, regs, values);
+          emit_case(image, clipping[i], s, i);
+          void'(image.put(0, 0, 0, out_word(bp(s, 0))));
+          program_end(image);
+          load_program(image);
+          run_and_halt(256);
+          wanted = '{clipping[i].result};
+          expect_words(clipping[i].name, wanted);
+          expect_flags({clipping[i].name, ": flag"}, 4'b1 << s);
+          clear_flags(4'b1 << s);
+          check_status({clipping[i].name, ": after its flag was cleared"});
+        end
+
+      // Random ties, just above and just below, against the reference and the model
+      for (int s = 0; s < 2; s++) begin
+        begin_case($sformatf("a1_round: random ties in slot %0d", s));
+        wanted.delete();
+        image = new(0);
+        program_start(image);
+        load_constants(image, '{2}, '{1});
+        repeat (24) begin
+          bit [31:0] a, b, ops[4];
+          longint acc;
+          int shift, nudge;
+          shift = rand_range(0, 22);
+          b = 32'(1) << shift;
+          if (chance(50)) b = -b;
+          a = ((rand32() << (23 - shift)) | (32'(1) << (22 - shift))) & 32'h00ff_ffff;
+          nudge = rand_range(-1, 1);
+          load_constants(image, '{15, 16}, '{a, b});
+          ops = '{default: 0};
+          ops[s] = mac(OP_MPY, 0, r(15), r(16), 1, 1);
+          void'(image.put(ops[0], ops[1], ops[2], ops[3]));
+          acc = reference_product(a, b);
+          if (nudge != 0) begin
+            ops[s] = mac(nudge > 0 ? OP_MAC : OP_MSU, 0, r(2), r(2), 1, 1);
+            void'(image.put(ops[0], ops[1], ops[2], ops[3]));
+            acc += nudge;
+          end
+          image.fill(3);
+          void'(image.put(0, 0, 0, out_word(bp(s, 0))));
+          wanted.push_back(reference_round(acc));
+        end
+        program_end(image);
+        load_program(image);
+        run_and_halt(0);
+        expect_words($sformatf("random ties in slot %0d", s), wanted);
+      end
+      clear_flags(4'b0011);
+      check_status("after the random ties");
+    endtask
+
+    // Saturation flags
+
+    // One saturating operation in one slot, its result sent out
+    function program_image saturate_program(int at, int slot, int kind, output bit [31:0] result);
+      program_image image;
+      bit [31:0] ops[4];
+      image = new(at);
+      ops = '{default: 0};
+
+      // MOVA of accumulator 3, which the MPY kind left at 2^46. The usual start would clear it.
+      if (kind == 8) begin
+        void'(image.put(0, 0, 0, out_word(ZERO)));
+        image.fill(3);
+        ops[slot] = mac(OP_MOVA, 0, 0, 0, 3, 1);
+        void'(image.put(ops[0], ops[1], ops[2], ops[3]));
+        image.fill(3);
+        void'(image.put(0, 0, 0, out_word(bp(slot, 0))));
+        program_end(image);
+        result = 32'h007f_ffff;
+        return image;
+      end
+
+      program_start(image);
+      load_constants(image, '{1, 2, 3, 4, 5, 6}, '{32'h7fff_ffff, 1, 32'h8000_0000, 32'h7fff_fff0, 32'h0080_0000,
+                                                   32'hff7f_ffff});
+      load_constants(image, '{7, 8, 9}, '{MOST_NEGATIVE, 32'h007f_ffff, HALF});
+      case (kind)
+        0: begin
+          ops[slot] = alu(OP_ADDS, 10, r(1), slot < 2 ? r(2) : bp(slot, 1));
+          result = 32'h7fff_ffff;
+        end
+        1: begin
+          ops[slot] = alu(OP_SUBS, 10, r(3), slot < 2 ? r(2) : bp(slot, 1), 1);
+          result = 32'h8000_0000;
+        end
+        2: begin
+          ops[slot] = alui(OP_ADDSI, 20, r(4), 32'h20);
+          result = 32'h7fff_ffff;
+        end
+        3: begin
+          ops[slot] = alui(OP_SUBSI, 11, r(3), 32'h10);
+          result = 32'h8000_0000;
+        end
+        4: begin
+          ops[slot] = alu(OP_SAT24, 10, r(5), 0, 1);
+          result = 32'h007f_ffff;
+        end
+        5: begin
+          ops[slot] = alu(OP_SAT24, 10, r(6), 0);
+          result = 32'hff80_0000;
+        end
+        6: begin
+          ops[slot] = mac(OP_MPY, 0, r(7), r(8), 2, 1);
+          void'(image.put(ops[0], ops[1], ops[2], ops[3]));
+          ops[slot] = mac(OP_MSU, 0, r(9), r(9), 2, 1);
+          result = 32'hff80_0000;
+        end
+        default: begin
+          ops[slot] = mac(OP_MPY, 12, r(7), r(7), 3);
+          result = 32'h007f_ffff;
+        end
+      endcase
+      // Slots 2 and 3 read operand B from B(s,1), which holds 1 here
+      if (slot >= 2 && kind < 2) begin
+        bit [31:0] setup[4];
+        setup = '{default: 0};
+        setup[slot] = movi(0, 1, 1);
+        void'(image.put(setup[0], setup[1], setup[2], setup[3]));
+        void'(image.put());
+      end
+      void'(image.put(ops[0], ops[1], ops[2], ops[3]));
+      image.fill(kind >= 6 ? 3 : 0);
+      void'(image.put(0, 0, 0, out_word(bp(slot, 0))));
+      program_end(image);
+      return image;
+    endfunction
+
+    function string kind_name(int kind);
+      case (kind)
+        0: return "ADDS";
+        1: return "SUBS, dead";
+        2: return "ADDSI past the file";
+        3: return "SUBSI";
+        4: return "SAT24 positive, dead";
+        5: return "SAT24 negative";
+        6: return "MSU";
+        7: return "MPY";
+        default: return "MOVA";
+      endcase
+    endfunction
+
+    // Saturating and nearly saturating operations in every slot that sets no flag
+    function program_image quiet_program(int at);
+      program_image image;
+      image = new(at);
+      program_start(image);
+      load_constants(image, '{1, 2, 3, 4, 5, 6}, '{32'h7fff_fffe, 1, 32'h7fff_ffff, 32'h007f_ffff, 32'h8000_0001,
+                                                   32'hff80_0000});
+      load_constants(image, '{7, 8}, '{32'h8000_0010, 32'h7fff_ffef});
+      void'(image.put(0, 0, 0, movi(0, 1, 1)));
+      void'(image.put(alu(OP_ADDS, 10, r(1), r(2)), alu(OP_ADD, 11, r(3), r(2)), alu(OP_SAT24, 12, r(4), 0),
+                      alu(OP_SUBS, 0, r(5), bp(3, 0), 1)));
+      void'(image.put(alu(OP_SAT24, 14, r(6), 0), mac(OP_MPY, 15, r(4), r(4), 0), alui(OP_SUBSI, 16, r(7), 32'h10),
+                      out_word(bp(3, 0))));
+      void'(image.put(0, 0, 0, alui(OP_ADDSI, 0, r(8), 32'h10, 1)));
+      void'(image.put(0, 0, 0, out_word(bp(3, 0))));
+      output_registers(image, '{10, 11, 12, 14, 16, 15});
+      program_end(image);
+      return image;
+    endfunction
+
+    // A 1-cycle result that saturates, discarded for a 4-cycle one in the same slot
+    function program_image collide_program(int at, bit mac_clips);
+      program_image image;
+      image = new(at);
+      program_start(image);
+      load_constants(image, '{1, 2, 3, 4}, '{32'h7fff_ffff, 1, mac_clips ? MOST_NEGATIVE : HALF, 32'h0030_0000});
+      set_pointer(image, 2, 0, 0, 0, 5);
+      set_pointer(image, 3, 0, 0, 0, 6);
+      if (mac_clips) begin
+        // A clipped MAC result wins over a plain ALU result in slots 0 and 1
+        void'(image.put(mac(OP_MPY, 0, r(3), r(3), 0, 1), mac(OP_MPY, 0, r(3), r(3), 0, 1)));
+        image.fill(2);
+        void'(image.put(movi(0, 5, 1), movi(0, 6, 1)));
+      end else begin
+        void'(image.put(mac(OP_MPY, 0, r(3), r(4), 0, 1), mac(OP_MPY, 0, r(3), r(4), 0, 1), ld(0, 0, 0, 1), ld(0, 0, 0, 1)));
+        void'(image.put());
+        void'(image.put(movi(0, 1, 1)));
+        void'(image.put(alu(OP_ADDS, 0, r(1), r(2), 1), alu(OP_ADDS, 0, r(1), r(2), 1),
+                        alu(OP_ADDS, 0, r(1), bp(0, 0), 1), alu(OP_ADDS, 0, r(1), bp(0, 0), 1)));
+        void'(image.put(0, 0, 0, out_word(bp(0, 0))));
+        void'(image.put(0, 0, 0, out_word(bp(2, 0))));
+        void'(image.put(0, 0, 0, out_word(bp(3, 0))));
+        void'(image.put(0, 0, 0, in_word(0, 1)));
+        image.fill(2);
+        void'(image.put(0, 0, 0, alu(OP_ADDS, 0, r(1), bp(0, 0), 1)));
+      end
+      image.fill(3);
+      program_end(image);
+      return image;
+    endfunction
+
+    // Every sticky bit and every flag: IN on an empty FIFO, four live writes, a collision,
+    // a saturation in each slot and five words into a full output FIFO
+    function program_image sticky_program(int at);
+      program_image image;
+      image = new(at);
+      program_start(image);
+      load_constants(image, '{1, 2}, '{32'h7fff_ffff, 1});
+      void'(image.put(0, 0, 0, in_word(0, 1)));
+      void'(image.put(movi(3, 1), movi(4, 2), movi(5, 3), movi(6, 4)));
+      void'(image.put(mac(OP_MPY, 0, ZERO, ZERO, 0, 1)));
+      image.fill(2);
+      void'(image.put(movi(0, 0, 1), 0, movi(0, 1, 1), movi(0, 1, 1)));
+      void'(image.put(alu(OP_ADDS, 0, r(1), r(2), 1), alu(OP_ADDS, 0, r(1), r(2), 1),
+                      alu(OP_ADDS, 0, r(1), bp(2, 0), 1), alu(OP_ADDS, 0, r(1), bp(3, 0), 1)));
+      image.fill(16);
+      repeat (5) void'(image.put(0, 0, 0, out_word(ZERO)));
+      program_end(image);
+      return image;
+    endfunction
+
+    // One saturation in a slot and a collision in the same cycle, with room before and after
+    function program_image coincident_program(int at, int slot, output int event_offset);
+      program_image image;
+      int first;
+      image = new(at);
+      first = image.here;
+      program_start(image);
+      load_constants(image, '{1, 2, 3}, '{32'h7fff_ffff, 1, MOST_NEGATIVE});
+      image.fill(20);
+      if (slot < 2) begin
+        bit [31:0] ops[4];
+        ops = '{default: 0};
+        ops[slot] = mac(OP_MPY, 0, r(3), r(3), 1, 1);
+        event_offset = image.here - first + 3;
+        void'(image.put(ops[0], ops[1], ops[2], ops[3]));
+        image.fill(2);
+        ops[slot] = movi(0, 9, 1);
+        void'(image.put(ops[0], ops[1], ops[2], ops[3]));
+      end else begin
+        void'(image.put(mac(OP_MPY, 0, ZERO, ZERO, 1, 1)));
+        void'(image.put());
+        void'(image.put(0, movi(0, 1, 1)));
+        event_offset = image.here - first;
+        void'(image.put(movi(0, 9, 1), 0, slot == 2 ? alu(OP_ADDS, 0, r(1), bp(1, 0), 1) : 0,
+                        slot == 3 ? alu(OP_ADDS, 0, r(1), bp(1, 0), 1) : 0));
+      end
+      image.fill(40);
+      program_end(image);
+      return image;
+    endfunction
+
+    // Wait for the end of a given trace entry and stop core_clk before its next edge
+    task stop_core_at(int entry);
+      while (trace.size() < entry + 1) begin
+        @(posedge core_clk);
+        #(DRIVE + 0.5);
+      end
+      core_stopped = 1;
+      if (trace.size() != entry + 1) fail($sformatf("core_clk stopped after entry %0d instead of %0d", trace.size() - 1, entry));
+    endtask
+
+    task test_a1_flags();
+      program_image image;
+      bit [31:0] result;
+      bit [31:0] wanted[$];
+      bit [3:0] flags, sticky;
+
+      fill_memory(MEM_X, 0, 16);
+      fill_memory(MEM_Y, 0, 16);
+      expect_flags("after reset", 0);
+
+      // Each saturating operation in each slot sets that slot's flag alone
+      for (int s = 0; s < 4; s++)
+        for (int kind = 0; kind < (s < 2 ? 9 : 6); kind++) begin
+          begin_case($sformatf("a1_flags: %s in slot %0d", kind_name(kind), s));
+          image = saturate_program(0, s, kind, result);
+          load_program(image);
+          run_and_halt(0);
+          wanted = '{result};
+          expect_words({kind_name(kind), " result"}, wanted);
+          expect_flags($sformatf("%s in slot %0d", kind_name(kind), s), 4'b1 << s);
+
+          // Held across a run without saturation and a wait, then cleared
+          if (kind == 0) begin
+            load_program(marker_program(300, 32'h5a));
+            run_and_halt(300);
+            ring_idle(100);
+            expect_flags($sformatf("slot %0d flag held", s), 4'b1 << s);
+          end
+          clear_flags(4'b1 << s);
+          expect_flags($sformatf("slot %0d flag cleared", s), 0);
+        end
+
+      // Results that do not saturate, and clipped 1-cycle results that a collision discards
+      begin_case("a1_flags: results that set no flag");
+      load_program(quiet_program(0));
+      run_and_halt(0);
+      wanted = '{32'h8000_0000, 32'h7fff_ffff, 32'h7fff_ffff, 32'h8000_0000, 32'h007f_ffff, 32'hff80_0000,
+                 32'h8000_0000, 32'h007f_fffe};
+      expect_words("results that do not saturate", wanted);
+      expect_flags("results that do not saturate", 0);
+
+      begin_case("a1_flags: clipped 1-cycle results discarded in a collision");
+      load_program(collide_program(0, 0));
+      run_and_halt(0);
+      wanted = '{reference_round(reference_product(HALF, 32'h0030_0000)), model.mem_v[MEM_X][5], model.mem_v[MEM_Y][6]};
+      expect_words("4-cycle results that win a collision", wanted);
+      expect_flags("clipped 1-cycle results discarded", 0, 4'b0101);
+      clear_flags(0, 1);
+
+      begin_case("a1_flags: a clipped MAC result wins a collision");
+      load_program(collide_program(0, 1));
+      run_and_halt(0);
+      expect_flags("clipped MAC results in a collision", 4'b0011, 4'b0001);
+
+      // Bits 7:4 clear only the flags, CLEAR only the other sticky bits
+      begin_case("a1_flags: flag clears and CLEAR leave each other's bits");
+      clear_flags(4'b1111);
+      expect_flags("after the flags alone were cleared", 0, 4'b0001);
+      clear_flags(0, 1);
+      image = sticky_program(0);
+      load_program(image);
+      mark_output();
+      run_program(0);
+      sink_percent = 0;
+      wait_halted(2000, 0);
+      sink_percent = 100;
+      drain_output();
+      check_status("after every sticky event");
+      expect_flags("after every sticky event", 4'b1111, 4'b1111);
+      clear_flags(4'b1111);
+      expect_flags("after a clear of all four flags", 0, 4'b1111);
+      load_program(image);
+      mark_output();
+      run_program(0);
+      sink_percent = 0;
+      wait_halted(2000, 0);
+      sink_percent = 100;
+      drain_output();
+      clear_flags(0, 1);
+      expect_flags("after CLEAR", 4'b1111, 0);
+      for (int s = 0; s < 4; s++) begin
+        clear_flags(4'b1 << s);
+        expect_flags($sformatf("after a clear of slot %0d alone", s), 4'b1111 << (s + 1), 0);
+      end
+      check_status("after the flags were cleared one by one");
+
+      a1_coincident_clear();
+      a1_latency();
+      a1_resets();
+      a1_merged_clear();
+    endtask
+
+    // A clear in the cycle of a saturation. The same word clears COLLIDE, whose event falls in the
+    // same cycle, so each trial must show the two bits alike. Stopping core_clk while the word is
+    // sent fixes its arrival to a number of edges after the restart, and the stop point is stepped
+    // one cycle at a time until the last trial in which COLLIDE survives, which is the trial whose
+    // clear arrives in the cycle of the events.
+    task a1_coincident_clear();
+      for (int s = 0; s < 4; s++) begin
+        program_image image;
+        int event_offset, event_cycle, kept_last, cleared_first;
+        bit [3:0] flags, sticky;
+        begin_case($sformatf("a1_flags: clear in the cycle of a saturation in slot %0d", s));
+        image = coincident_program(0, s, event_offset);
+        load_program(image);
+        kept_last = -1;
+        cleared_first = -1;
+        for (int lead = 0; lead < 8; lead++) begin
+          clear_flags(4'b1111, 1);
+          mark_output();
+          run_program(0);
+          event_cycle = last_rise - 1 + event_offset;
+          stop_core_at(event_cycle - lead);
+          ring_write(1, 1, 0, 4'b1 << s);
+          ring_idle(4);
+          core_stopped = 0;
+          wait_halted(2000, 0);
+          drain_output();
+          read_flags(flags, sticky);
+          if (verbose) $display("[%0t] stop %0d cycles before the events: COLLIDE %b, SAT %b", $time, lead, sticky[0], flags[s]);
+          expect_equal($sformatf("slot %0d, stop %0d cycles before the events: SAT against COLLIDE", s, lead), flags[s], sticky[0]);
+          expect_equal($sformatf("slot %0d, stop %0d cycles before the events: other flags", s, lead), flags & ~(4'b1 << s), 0);
+          if (sticky[0]) kept_last = lead;
+          else if (kept_last < 0) cleared_first = lead;
+          else fail($sformatf("slot %0d: COLLIDE was cleared when the stop came %0d cycles before the events, after it was kept", s, lead));
+        end
+        if (kept_last < 0 || cleared_first < 0)
+          fail($sformatf("slot %0d: no trial put the clear in the cycle of the events", s));
+        clear_flags(4'b1111, 1);
+        check_status($sformatf("after the clears in the cycle of a saturation in slot %0d", s));
+      end
+    endtask
+
+    // A capture 12 ring cycles after the update that clears a flag sees it cleared, and a
+    // capture 8 ring cycles after a saturation sees the flag
+    task a1_latency();
+      program_image image;
+      for (int n = 0; n < 8; n++) begin
+        int s;
+        s = n % 4;
+        begin_case($sformatf("a1_flags: capture 12 ring cycles after a clear of slot %0d", s));
+        load_program(sticky_program(0));
+        mark_output();
+        run_program(0);
+        sink_percent = 0;
+        wait_halted(2000, 0);
+        sink_percent = 100;
+        drain_output();
+        clear_flags(0, 1);
+        ring_idle(rand_range(0, 5));
+        ring_write(0, 0, 0, 4'b1 << s);
+        ring_idle(11);
+        expect_flags($sformatf("capture 12 ring cycles after a clear of slot %0d", s), 4'b1111 & ~(4'b1 << s));
+        clear_flags(4'b1111);
+      end
+
+      for (int s = 0; s < 4; s++) begin
+        int event_offset, event_cycle;
+        realtime event_time;
+        bit [3:0] flags, sticky;
+        begin_case($sformatf("a1_flags: capture 8 ring cycles after a saturation in slot %0d", s));
+        image = coincident_program(0, s, event_offset);
+        load_program(image);
+        mark_output();
+        run_program(0);
+        event_cycle = last_rise - 1 + event_offset;
+        while (trace.size() < event_cycle + 2) begin
+          @(posedge core_clk);
+          #(DRIVE + 0.5);
+        end
+        event_time = trace_time[event_cycle + 1];
+        #(event_time + 7.5 * ring_period - $realtime);
+        read_flags(flags, sticky);
+        expect_equal($sformatf("capture 8 ring cycles after a saturation in slot %0d", s), flags, 4'b1 << s);
+        wait_halted(2000, 0);
+        drain_output();
+        clear_flags(4'b1111, 1);
+      end
+      check_status("after the latency checks");
+    endtask
+
+    // A core reset clears the flags, a ring reset keeps them
+    task a1_resets();
+      bit [3:0] during;
+      bit [3:0] sticky;
+
+      begin_case("a1_flags: core reset alone");
+      load_program(sticky_program(0));
+      mark_output();
+      run_program(0);
+      sink_percent = 0;
+      wait_halted(2000, 0);
+      sink_percent = 100;
+      drain_output();
+      fork
+        core_reset_pulse(80);
+        begin
+          ring_idle(6);
+          read_flags(during, sticky);
+        end
+      join
+      expect_equal("flags read during a core reset, from the last word", during, 4'b1111);
+      ring_idle(12);
+      expect_flags("after a core reset", 0);
+      check_status("after a core reset");
+
+      begin_case("a1_flags: ring reset alone");
+      for (int kind = 0; kind < 2; kind++) begin
+        bit [31:0] result;
+        load_program(saturate_program(0, 2 * kind, 0, result));
+        run_and_halt(0);
+      end
+      expect_flags("before a ring reset", 4'b0101);
+      ring_reset_pulse(3);
+      expect_flags("after a ring reset", 4'b0101);
+      check_status("after a ring reset");
+      clear_flags(4'b0100);
+      expect_flags("a clear after a ring reset", 4'b0001);
+      clear_flags(4'b1111);
+    endtask
+
+    // A clear merged behind a word in transit with a later word that writes 0 is lost
+    task a1_merged_clear();
+      bit [31:0] result;
+      begin_case("a1_flags: a clear merged with a later word");
+      load_program(saturate_program(0, 1, 0, result));
+      run_and_halt(0);
+      @(negedge core_clk);
+      core_stopped = 1;
+      ring_write(0, 0, 0, 0);
+      ring_write(0, 0, 0, 4'b0010);
+      ring_write(0, 0, 0, 0);
+      ring_idle(6);
+      core_stopped = 0;
+      core_cycles(40);
+      model_sync();
+      model.forget_saturation();
+      ring_idle(12);
+      expect_flags("after a clear merged with a later word", 4'b0010);
+      ring_write(0, 0, 0, 4'b0010);
+      ring_write(0, 0, 0, 4'b0010);
+      ring_idle(12);
+      expect_flags("after two clears", 0);
+      clear_flags(4'b1111);
+      check_status("after the merged clears");
+    endtask
--- a/tb/run_bench.py
+++ b/tb/run_bench.py
@@ -24,10 +24,10 @@
     return models + [ROOT / "tb/sg13g2_slgcp_1.v"]
 
 
-def build(design, folder, jobs):
+def build(design, root, folder, jobs):
     bench = design["bench"]
-    files = kit_models() + [ROOT / name for name in design["files"] + bench["files"]]
-    include = [f"-I{ROOT / name}" for name in design.get("inc", []) + bench.get("inc", [])]
+    files = kit_models() + [root / name for name in design["files"] + bench["files"]]
+    include = [f"-I{root / name}" for name in design.get("inc", []) + bench.get("inc", [])]
     command = ["verilator", "--main", "--exe", "--build", "--timing", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs), "--top-module", bench["top"],
@@ -36,7 +36,7 @@
     started = time.time()
     log = folder / "build.log"
     with open(log, "w") as out:
-        done = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
+        done = subprocess.run(command, cwd=root, stdout=out, stderr=subprocess.STDOUT)
     if done.returncode:
         print(log.read_text()[-4000:])
         sys.exit(f"bench: build failed, see {log}")
@@ -44,11 +44,11 @@
     return folder / "obj" / "bench"
 
 
-def run(program, name, words, folder):
+def run(program, name, words, root, folder):
     log = folder / f"run.{name}.log"
     started = time.time()
     with open(log, "w") as out:
-        done = subprocess.run([str(program), "+verilator+seed+1", *words], cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
+        done = subprocess.run([str(program), "+verilator+seed+1", *words], cwd=root, stdout=out, stderr=subprocess.STDOUT)
     lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
     verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
     passed = done.returncode == 0 and verdicts[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in verdicts
@@ -62,12 +62,18 @@
     parser.add_argument("--only", action="append", default=[], help="run names that contain this text")
     parser.add_argument("--extra", default="", help="plusargs added to every run")
     parser.add_argument("--no-build", action="store_true")
+    parser.add_argument("--design", help="another design file, whose paths are taken from the current folder, where the runs start")
     options = parser.parse_args()
 
-    design = json.loads((ROOT / "design.json").read_text())
-    folder = (ROOT / options.out).resolve()
+    # Take paths from the current folder when another design file is named, as sign-off does
+    root = Path.cwd() if options.design else ROOT
+    design_file = Path(options.design) if options.design else ROOT / "design.json"
+    if not design_file.is_file():
+        sys.exit(f"bench: design file {design_file} not found")
+    design = json.loads(design_file.read_text())
+    folder = (root / options.out).resolve()
     folder.mkdir(parents=True, exist_ok=True)
-    program = folder / "obj" / "bench" if options.no_build else build(design, folder, options.jobs)
+    program = folder / "obj" / "bench" if options.no_build else build(design, root, folder, options.jobs)
 
     period = design["clocks"][0]["period_ns"]
     runs = []
@@ -79,9 +85,9 @@
 
     failed = 0
     with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
-        for name, passed, seconds, log in pool.map(lambda job: run(program, job[0], job[1], folder), runs):
+        for name, passed, seconds, log in pool.map(lambda job: run(program, job[0], job[1], root, folder), runs):
             failed += not passed
-            print(f"bench: {name:28s} {'PASS' if passed else 'FAIL'} in {seconds:5.1f} s ({log.relative_to(ROOT) if log.is_relative_to(ROOT) else log})", flush=True)
+            print(f"bench: {name:28s} {'PASS' if passed else 'FAIL'} in {seconds:5.1f} s ({log.relative_to(root) if log.is_relative_to(root) else log})", flush=True)
     print(f"{len(runs) - failed} passed, {failed} failed")
     sys.exit(1 if failed or not runs else 0)
 
