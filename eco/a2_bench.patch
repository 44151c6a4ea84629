Revision A2 testbench: status one ring cycle later, and the status resets of the a2_status test

--- a/tb/exu_tb.sv
+++ b/tb/exu_tb.sv
@@ -1094,7 +1094,7 @@
 
     task clear_sticky_bits();
       ring_write(0, 1, 0);
-      ring_idle(12);
+      ring_idle(RING_STATUS_AFTER_UPDATE);
     endtask
 
     // Marker and register set-up that every program starts with
@@ -1160,6 +1160,7 @@
 
     `include "exu_tb_tests.svh"
     `include "exu_tb_a1_tests.svh"
+    `include "exu_tb_a2_tests.svh"
 
   endclass
 
@@ -1225,6 +1226,7 @@
       "workload":   tb.test_workload();
       "a1_round":   tb.test_a1_round();
       "a1_flags":   tb.test_a1_flags();
+      "a2_status":  tb.test_a2_status();
       default:      fail($sformatf("unknown test %s", name));
     endcase
 
--- a/tb/exu_tb_tests.svh
+++ b/tb/exu_tb_tests.svh
@@ -1312,7 +1312,7 @@
         mark_output();
         ring_write(1, 0, 64);
         imem_running = 1;
-        ring_idle(12);
+        ring_idle(RING_STATUS_AFTER_UPDATE);
         ring_read(status);
         expect_equal("RUN_PENDING during the IMEM burst", status[2][2], 1);
         expect_equal("HALTED during the IMEM burst", status[0][0], 1);
@@ -1625,7 +1625,7 @@
       core_cycles(200);
       mark_loose(1);
       ring_write(0, 0, 0);
-      ring_idle(10);
+      ring_idle(RING_STATUS_AFTER_UPDATE);
       drain_output();
       core_cycles(10);
       ring_read(status);
--- a/tb/exu_tb_a1_tests.svh
+++ b/tb/exu_tb_a1_tests.svh
@@ -40,7 +40,7 @@
     // Write-one-to-clear through the ring with the core halted, then wait out the latency
     task clear_flags(bit [3:0] flags, bit clear = 0);
       ring_write(0, clear, 0, flags);
-      ring_idle(12);
+      ring_idle(RING_STATUS_AFTER_UPDATE);
     endtask
 
     // Round half to even
@@ -562,14 +562,14 @@
       end
     endtask
 
-    // A capture 12 ring cycles after the update that clears a flag sees it cleared, and a
-    // capture 8 ring cycles after a saturation sees the flag
+    // A capture RING_STATUS_AFTER_UPDATE ring cycles after the update that clears a flag sees it
+    // cleared, and a capture RING_STATUS_AGE ring cycles after a saturation sees the flag
     task a1_latency();
       program_image image;
       for (int n = 0; n < 8; n++) begin
         int s;
         s = n % 4;
-        begin_case($sformatf("a1_flags: capture 12 ring cycles after a clear of slot %0d", s));
+        begin_case($sformatf("a1_flags: capture %0d ring cycles after a clear of slot %0d", RING_STATUS_AFTER_UPDATE, s));
         load_program(sticky_program(0));
         mark_output();
         run_program(0);
@@ -580,8 +580,9 @@
         clear_flags(0, 1);
         ring_idle(rand_range(0, 5));
         ring_write(0, 0, 0, 4'b1 << s);
-        ring_idle(11);
-        expect_flags($sformatf("capture 12 ring cycles after a clear of slot %0d", s), 4'b1111 & ~(4'b1 << s));
+        ring_idle(RING_STATUS_AFTER_UPDATE - 1);
+        expect_flags($sformatf("capture %0d ring cycles after a clear of slot %0d", RING_STATUS_AFTER_UPDATE, s),
+                     4'b1111 & ~(4'b1 << s));
         clear_flags(4'b1111);
       end
 
@@ -589,7 +590,7 @@
         int event_offset, event_cycle;
         realtime event_time;
         bit [3:0] flags, sticky;
-        begin_case($sformatf("a1_flags: capture 8 ring cycles after a saturation in slot %0d", s));
+        begin_case($sformatf("a1_flags: capture %0d ring cycles after a saturation in slot %0d", RING_STATUS_AGE, s));
         image = coincident_program(0, s, event_offset);
         load_program(image);
         mark_output();
@@ -600,9 +601,9 @@
           #(DRIVE + 0.5);
         end
         event_time = trace_time[event_cycle + 1];
-        #(event_time + 7.5 * ring_period - $realtime);
+        #(event_time + (RING_STATUS_AGE - 0.5) * ring_period - $realtime);
         read_flags(flags, sticky);
-        expect_equal($sformatf("capture 8 ring cycles after a saturation in slot %0d", s), flags, 4'b1 << s);
+        expect_equal($sformatf("capture %0d ring cycles after a saturation in slot %0d", RING_STATUS_AGE, s), flags, 4'b1 << s);
         wait_halted(2000, 0);
         drain_output();
         clear_flags(4'b1111, 1);
@@ -670,7 +671,7 @@
       expect_flags("after a clear merged with a later word", 4'b0010);
       ring_write(0, 0, 0, 4'b0010);
       ring_write(0, 0, 0, 4'b0010);
-      ring_idle(12);
+      ring_idle(RING_STATUS_AFTER_UPDATE);
       expect_flags("after two clears", 0);
       clear_flags(4'b1111);
       check_status("after the merged clears");
--- /dev/null
+++ b/tb/exu_tb_a2_tests.svh
@@ -0,0 +1,328 @@
+// Revision A2 tests of the exu testbench
+
+    // Ring edges, counted from a reset port that rises 1 ns after a rising edge of ring_clk
+
+    realtime edge_mark = 0;
+
+    task mark_rise();
+      @(posedge ring_clk);
+      edge_mark = $realtime;
+      #1;
+    endtask
+
+    function realtime ring_edge(int n);
+      return edge_mark + n * ring_period;
+    endfunction
+
+    task wait_until(realtime at, string what);
+      if (at < $realtime) fail($sformatf("%s: %0.3f ns is already past", what, at));
+      else #(at - $realtime);
+    endtask
+
+    // Capture at the n-th rising edge after the mark and shift the status out
+    task read_at(int n, output bit [7:0] status[4]);
+      wait_until(ring_edge(n - 1) + 1.0, $sformatf("capture at ring edge %0d", n));
+      ring_read(status);
+    endtask
+
+    function bit [31:0] status_word(bit [7:0] status[4]);
+      return {status[3], status[2], status[1], status[0]};
+    endfunction
+
+    // Status of a core just out of reset: halted, with every sticky bit and flag clear. PC is not checked.
+    task expect_reset_status(string what, bit [7:0] status[4]);
+      expect_equal({what, ": C0"}, status[0], 8'h01);
+      expect_equal({what, ": C2 other than PC[8]"}, status[2][7:1], 0);
+      expect_equal({what, ": C3"}, status[3], 0);
+    endtask
+
+    // Run the sticky program, which halts with sticky bits and flags set, and keep its status word
+    task sticky_status(output bit [7:0] status[4]);
+      mark_output();
+      run_program(0);
+      sink_percent = 0;
+      wait_halted(2000, 0);
+      sink_percent = 100;
+      drain_output();
+      check_status("before the status resets");
+      ring_read(status);
+      if (status[0][7:1] == 0) fail("no sticky bit or flag is set ahead of the status resets");
+    endtask
+
+    // Offer an AXI write, an AXI read and, if asked, a stream word from the next core cycle on
+    task offer_accesses(bit stream, output axi_burst b, output axi_burst c);
+      bit [31:0] words[$];
+      words = '{rand32(), rand32()};
+      b = write_burst(16'h2f40, words);
+      c = read_burst(16'h4f40, 2);
+      write_queue.push_back(b);
+      read_queue.push_back(c);
+      if (stream) source_words.push_back({1'b0, rand32()});
+    endtask
+
+    // Places of reset B in the transfer of the first status word after reset A, as a ring_clk
+    // edge after A's release and an offset in ns
+    int place_edge[11] = '{0, 2, 3, 4, 5, 6, 7, 7, 7, 8, 9};
+    int place_offset[11] = '{11, 1, 1, 1, 1, 1, -1, 1, 30, 1, 1};
+
+    // Lead of core_rst_n before a ring_clk edge at the ports that keeps the last status word, from the
+    // interface's Resets in revision A2. A shorter lead, down to 0.85 ns, leaves the edge's load undefined.
+    localparam real STATUS_RESET_LEAD_NS = 4.5;
+
+    function string place_text(int place);
+      case (place)
+        0: return "before the toggle";
+        1: return "with the toggle sent and the ring end in reset";
+        2: return "after the ring end's release";
+        3: return "with the toggle in the first synchronizer flop";
+        4: return "with the toggle synchronized";
+        5: return "with the strobe set";
+        6: return "just before the load edge";
+        7: return "just after the load edge";
+        8: return "with the next toggle sent";
+        9: return "with the next toggle in the first synchronizer flop";
+        10: return "with the next toggle synchronized";
+        default: return "during a run";
+      endcase
+    endfunction
+
+    // Inside the undefined band each bit keeps the last word's value or takes that of the word in
+    // flight, which with the core halted is the reset status, known in C0, C2[7:1] and C3
+    task expect_last_or_flight(string what, bit [7:0] held[4], bit [7:0] old[4]);
+      bit [31:0] known, flight, word, last;
+      known = 32'hfffe_00ff;
+      flight = 32'h0000_0001;
+      word = status_word(held);
+      last = status_word(old);
+      checks++;
+      if (((word ^ last) & (word ^ flight) & known) != 0)
+        fail($sformatf("%s: 0x%0h has bits of neither the last word 0x%0h nor the word in flight", what, word, last));
+      $display("[%0t] note: %s: 0x%0h, last word 0x%0h", $time, what, word, last);
+    endtask
+
+    // Core reset A, then core reset B at edge n after A's release. The ring must keep the last
+    // word loaded before B through B and until edge RING_STATUS_FIRST_EDGE after B's release.
+    // The core halts with sticky bits set before A, so that this word tells whether the first
+    // word after A was loaded ahead of B.
+    task core_status_trial(int place, int n, int offset, int last, bit running);
+      bit [7:0] old[4], held[4], status[4];
+      axi_burst b, c;
+      string where;
+      where = $sformatf("core reset %s (ring edge %0d %0d ns), read at edge %0d", place_text(place), n, offset, last);
+      begin_case($sformatf("a2_status: %s", where));
+      if (!running) sticky_status(old);
+
+      // Reset A, with the old word kept
+      @(posedge core_clk);
+      #(DRIVE - 0.5);
+      core_rst_n = 0;
+      -> ports_written;
+      ring_read(status);
+      if (!running) expect_equal({where, ": status during the first reset"}, status_word(status), status_word(old));
+      mark_rise();
+      core_rst_n = 1;
+      -> ports_written;
+      imem_running = 0;
+      if (running) run_program(200);
+
+      // Reset B
+      wait_until(ring_edge(n) + offset, where);
+      core_rst_n = 0;
+      -> ports_written;
+      ring_read(held);
+      if (running) expect_equal({where, ": HALTED during the reset"}, held[0][0], 0);
+      else if (n < RING_STATUS_FIRST_EDGE || (n == RING_STATUS_FIRST_EDGE && -offset >= STATUS_RESET_LEAD_NS))
+        expect_equal({where, ": status during the reset, the word from before the first reset"}, status_word(held), status_word(old));
+      else if (n == RING_STATUS_FIRST_EDGE && offset < 0)
+        expect_last_or_flight({where, ": status during the reset, inside the lead band"}, held, old);
+      else expect_reset_status({where, ": status during the reset, the first word after the first reset"}, held);
+      ring_idle(2);
+      ring_read(status);
+      expect_equal({where, ": status late in the reset"}, status_word(status), status_word(held));
+
+      // Release, with a capture and core accesses in the first cycle after it
+      mark_rise();
+      core_rst_n = 1;
+      -> ports_written;
+      imem_running = 0;
+      offer_accesses(1, b, c);
+      read_at(1, status);
+      expect_equal({where, ": status in the first ring cycle after the release"}, status_word(status), status_word(held));
+      axi_wait(b);
+      axi_wait(c);
+
+      // First word after the release
+      read_at(last, status);
+      if (last <= RING_STATUS_FIRST_EDGE)
+        expect_equal({where, ": status ahead of the first word after the release"}, status_word(status), status_word(held));
+      else expect_reset_status({where, ": first word after the release"}, status);
+      model_sync();
+    endtask
+
+    // Ring reset A, then ring reset B at edge n after A's release. Status must read 0 until the
+    // first word after B, loaded at edge RING_STATUS_FIRST_EDGE after B's release.
+    task ring_status_trial(int place, int n, int offset, int last, bit [7:0] old[4], bit running);
+      bit [7:0] status[4];
+      axi_burst b, c;
+      string where;
+      where = $sformatf("ring reset %s (ring edge %0d %0d ns), read at edge %0d", place_text(place), n, offset, last);
+      begin_case($sformatf("a2_status: %s", where));
+      if (running) begin
+        mark_output();
+        run_program(200);
+      end
+
+      // Reset A
+      @(negedge ring_clk);
+      ring_rst_n = 0;
+      -> ports_written;
+      chain = '{0, 0, 0, 0};
+      repeat (3) @(posedge ring_clk);
+      mark_rise();
+      ring_rst_n = 1;
+      -> ports_written;
+
+      // Reset B, and AXI accesses in the first core cycle after it
+      wait_until(ring_edge(n) + offset, where);
+      ring_rst_n = 0;
+      -> ports_written;
+      chain = '{0, 0, 0, 0};
+      repeat (3) @(posedge ring_clk);
+      mark_rise();
+      ring_rst_n = 1;
+      -> ports_written;
+      offer_accesses(0, b, c);
+      read_at(last, status);
+      axi_wait(b);
+      axi_wait(c);
+
+      if (last <= RING_STATUS_FIRST_EDGE) expect_equal({where, ": status ahead of the first word after the release"}, status_word(status), 0);
+      else if (running) begin
+        expect_equal({where, ": HALTED in the first word after the release"}, status[0][0], 0);
+        expect_equal({where, ": C3 of the first word after the release"}, status[3], 0);
+      end else expect_equal({where, ": first word after the release"}, status_word(status), status_word(old));
+      if (running) begin
+        wait_halted();
+        drain_output();
+      end
+      model_sync();
+    endtask
+
+    // Ring reset A while the core runs, then core reset B at a lead before the edge that loads the
+    // running core's first word after A. A lead of STATUS_RESET_LEAD_NS or more keeps the 0 of the ring
+    // reset, a shorter one leaves the status undefined until the first word after B, and a reset
+    // after the edge keeps the running core's word that it loaded.
+    task late_reset_trial(real lead);
+      bit [7:0] held[4], status[4];
+      string where;
+      where = $sformatf("core reset %0g ns %s the edge that loads a running core's word", lead < 0 ? -lead : lead,
+                        lead < 0 ? "after" : "before");
+      begin_case($sformatf("a2_status: %s", where));
+      mark_output();
+      run_program(200);
+
+      // Ring reset A
+      @(negedge ring_clk);
+      ring_rst_n = 0;
+      -> ports_written;
+      chain = '{0, 0, 0, 0};
+      repeat (3) @(posedge ring_clk);
+      mark_rise();
+      ring_rst_n = 1;
+      -> ports_written;
+
+      // Core reset B
+      wait_until(ring_edge(RING_STATUS_FIRST_EDGE) - lead, where);
+      core_rst_n = 0;
+      -> ports_written;
+      ring_read(held);
+      if (lead >= STATUS_RESET_LEAD_NS)
+        expect_equal({where, ": status during the reset, the 0 of the ring reset"}, status_word(held), 0);
+      else if (lead < 0) begin
+        expect_equal({where, ": HALTED of the loaded word during the reset"}, held[0][0], 0);
+        if (status_word(held) == 0) fail({where, ": the edge loaded no word of the running core"});
+      end else $display("[%0t] note: %s: status during the reset 0x%0h, undefined by the interface", $time, where,
+                        status_word(held));
+      ring_idle(2);
+      ring_read(status);
+      expect_equal({where, ": status late in the reset"}, status_word(status), status_word(held));
+
+      // Release, and the first word after it
+      mark_rise();
+      core_rst_n = 1;
+      -> ports_written;
+      imem_running = 0;
+      read_at(1, status);
+      expect_equal({where, ": status in the first ring cycle after the release"}, status_word(status), status_word(held));
+      read_at(RING_STATUS_FIRST_EDGE + 1, status);
+      expect_reset_status({where, ": first word after the release"}, status);
+      model_sync();
+    endtask
+
+    // Both resets together, one port released two ring cycles after the other
+    task both_status_trial(bit ring_last, int last);
+      bit [7:0] status[4];
+      axi_burst b, c;
+      string where;
+      where = $sformatf("both resets, %s released last, read at edge %0d", ring_last ? "ring_rst_n" : "core_rst_n", last);
+      begin_case($sformatf("a2_status: %s", where));
+      @(negedge ring_clk);
+      core_rst_n = 0;
+      ring_rst_n = 0;
+      -> ports_written;
+      chain = '{0, 0, 0, 0};
+      repeat (3) @(posedge ring_clk);
+      mark_rise();
+      if (ring_last) core_rst_n = 1;
+      else ring_rst_n = 1;
+      -> ports_written;
+      imem_running = 0;
+      if (ring_last) offer_accesses(1, b, c);
+      @(posedge ring_clk);
+      mark_rise();
+      core_rst_n = 1;
+      ring_rst_n = 1;
+      -> ports_written;
+      if (!ring_last) offer_accesses(1, b, c);
+      read_at(last, status);
+      axi_wait(b);
+      axi_wait(c);
+      if (last <= RING_STATUS_FIRST_EDGE) expect_equal({where, ": status ahead of the first word after the release"}, status_word(status), 0);
+      else expect_reset_status({where, ": first word after the release"}, status);
+      model_sync();
+    endtask
+
+    task test_a2_status();
+      bit [7:0] old[4];
+
+      load_program(sticky_program(0));
+      load_program(long_program(200, 80));
+
+      // Each reset alone at each place in the transfer of one status word
+      for (int p = 0; p < 11; p++)
+        for (int last = RING_STATUS_FIRST_EDGE; last <= RING_STATUS_FIRST_EDGE + 1; last++)
+          core_status_trial(p, place_edge[p], place_offset[p], last, 0);
+      sticky_status(old);
+      for (int p = 0; p < 11; p++)
+        for (int last = RING_STATUS_FIRST_EDGE; last <= RING_STATUS_FIRST_EDGE + 1; last++)
+          ring_status_trial(p, place_edge[p], place_offset[p], last, old, 0);
+
+      // The same while the core runs, on each side of four ring edges in a row
+      for (int i = 0; i < 8; i++) begin
+        core_status_trial(-1, RING_STATUS_FIRST_EDGE + 13 + i / 2, i % 2 ? 1 : -1,
+                          RING_STATUS_FIRST_EDGE + i % 2, 1);
+        ring_status_trial(-1, RING_STATUS_FIRST_EDGE + 1 + i / 2, i % 2 ? 1 : -1,
+                          RING_STATUS_FIRST_EDGE + (i / 2) % 2, old, 1);
+      end
+
+      // A core reset at the interface's lead, inside the band at the slow and the fast corner, and
+      // after the edge, with a running core's word in flight
+      late_reset_trial(STATUS_RESET_LEAD_NS);
+      late_reset_trial(3.5);
+      late_reset_trial(1.3);
+      late_reset_trial(-1.0);
+
+      // Both resets, with either port released last
+      for (int i = 0; i < 4; i++) both_status_trial(i / 2, RING_STATUS_FIRST_EDGE + i % 2);
+      check_status("after the status resets");
+    endtask
