// Status at core and ring resets

`timescale 1ns / 1ps

module exu_status_reset_tb;

  import exu_isa_pkg::*;

  localparam real CORE_PERIOD = 8.68;
  localparam real RING_PERIOD = 40.0;
  localparam real KEEP_LEAD = 4.5;
  localparam int  STICKY_START = 'h20;
  localparam int  STICKY_HALT = 'h30;
  localparam int  FIRST_WORD_EDGE = 7;
  localparam int  POLL_READS = 60;
  localparam logic [31:0] STICKY_STATUS = 32'h0000_331d;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [3:0]  s_axi_awid = '0;
  logic [15:0] s_axi_awaddr = '0;
  logic [7:0]  s_axi_awlen = '0;
  logic [2:0]  s_axi_awsize = '0;
  logic [1:0]  s_axi_awburst = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wlast = 1'b0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [3:0]  s_axi_bid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [3:0]  s_axi_arid = '0;
  logic [15:0] s_axi_araddr = '0;
  logic [7:0]  s_axi_arlen = '0;
  logic [2:0]  s_axi_arsize = '0;
  logic [1:0]  s_axi_arburst = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [3:0]  s_axi_rid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rlast;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_din = '0;
  logic [7:0]  ring_dout;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  exu dut (.*);

  // Clocks
  // The core clock stops only while low, so that a restart begins with a rising edge.
  realtime core_period = CORE_PERIOD;
  bit      core_stop;

  initial begin
    forever begin
      #(core_period / 2);
      if (core_clk || !core_stop) core_clk = ~core_clk;
    end
  end

  initial begin
    #13;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  task automatic stop_core_clock();
    core_stop = 1'b1;
    wait (core_clk === 1'b0);
    $display("status-reset: core_clk stopped at %t", $realtime);
  endtask

  task automatic start_core_clock();
    core_stop = 1'b0;
    $display("status-reset: core_clk restarted at %t, period %0.2f ns", $realtime, core_period);
  endtask

  // Stream words out, one for each run of the program
  int words_out;
  int runs;

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) words_out++;
  end

  // Results
  int    checks;
  int    errors;
  string first_error;

  function automatic void expect_that(bit ok, string what);
    checks++;
    if (ok) return;
    errors++;
    if (errors == 1) first_error = what;
    $display("status-reset: MISMATCH at %t: %s", $realtime, what);
  endfunction

  // AXI write burst
  task automatic axi_write(logic [15:0] address, logic [31:0] words [$]);
    @(negedge core_clk);
    s_axi_awid = 4'd1;
    s_axi_awaddr = address;
    s_axi_awlen = 8'(words.size() - 1);
    s_axi_awsize = 3'd2;
    s_axi_awburst = 2'd1;
    s_axi_awvalid = 1'b1;
    do @(posedge core_clk); while (s_axi_awready !== 1'b1);
    @(negedge core_clk) s_axi_awvalid = 1'b0;
    foreach (words[index]) begin
      s_axi_wdata = words[index];
      s_axi_wstrb = 4'hf;
      s_axi_wlast = index == words.size() - 1;
      s_axi_wvalid = 1'b1;
      do @(posedge core_clk); while (s_axi_wready !== 1'b1);
      @(negedge core_clk);
    end
    s_axi_wvalid = 1'b0;
    s_axi_wlast = 1'b0;
    do @(posedge core_clk); while (s_axi_bvalid !== 1'b1);
    expect_that(s_axi_bresp === 2'b00, $sformatf("AXI write at 0x%04h answered %b", address, s_axi_bresp));
  endtask

  // Ring commands
  task automatic ring_command(logic [7:0] din, logic shift, logic capture, logic update);
    @(negedge ring_clk);
    ring_din = din;
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
  endtask

  // Shift in C3 first, then update
  task automatic ring_write(logic run, int start);
    logic [7:0] bytes [4];
    bytes = '{{7'd0, run}, 8'(start), {7'd0, 1'(start >> 8)}, 8'd0};
    for (int index = 3; index >= 0; index--) ring_command(bytes[index], 1'b1, 1'b0, 1'b0);
    ring_command(8'd0, 1'b0, 1'b0, 1'b1);
  endtask

  // Capture at the next ring edge, then read C3 and shift C2, C1 and C0 out
  task automatic ring_read(output logic [31:0] word);
    logic [7:0] bytes [4];
    @(negedge ring_clk) ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    bytes[3] = ring_dout;
    for (int index = 2; index >= 0; index--) begin
      @(negedge ring_clk) bytes[index] = ring_dout;
    end
    ring_shift = 1'b0;
    word = {bytes[3], bytes[2], bytes[1], bytes[0]};
    expect_that(^word !== 1'bx, $sformatf("status read 0x%08h has unknown bits", word));
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Ring edges counted from a reset port that rises 1 ns after a rising edge
  realtime edge_mark;

  task automatic mark_rise();
    @(posedge ring_clk);
    edge_mark = $realtime;
    #1;
  endtask

  function automatic realtime ring_edge(int n);
    return edge_mark + n * RING_PERIOD;
  endfunction

  task automatic wait_until(realtime at, string what);
    if (at < $realtime) expect_that(1'b0, $sformatf("%s: %0.3f ns is already past", what, at));
    else #(at - $realtime);
  endtask

  // Capture at the n-th rising edge after the mark
  task automatic read_at(int n, output logic [31:0] word);
    wait_until(ring_edge(n - 1) + 1.0, $sformatf("capture at ring edge %0d", n));
    ring_read(word);
  endtask

  // Status of a core just out of reset: halted, sticky bits and flags clear
  function automatic bit reset_like(logic [31:0] word);
    return word[7:0] === 8'h01 && word[23:17] === 7'd0 && word[31:24] === 8'd0;
  endfunction

  task automatic hold_core_reset(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Program: set IN_EMPTY, WPORT and SAT[0], send one stream word, halt at STICKY_HALT
  task automatic load_program();
    program_image image;
    logic [31:0] words [$];
    image = new(STICKY_START);
    void'(image.put(movhi(0, 32'h7fff_8000, 1'b1), nop(), nop(), in_word(0, 1'b1)));
    void'(image.put(alu(OP_ADDS, 0, bp(0, 0), bp(0, 0), 1'b1)));
    void'(image.put(alui(OP_ADDI, 0, ZERO, 1), alui(OP_ADDI, 1, ZERO, 2), alui(OP_ADDI, 2, ZERO, 3),
                    alui(OP_ADDI, 3, ZERO, 4)));
    void'(image.put(movi(0, 'h5a5, 1'b1)));
    void'(image.put(nop(), nop(), nop(), out_word(bp(0, 0), 1'b1)));
    image.fill(STICKY_HALT - image.here);
    void'(image.put(nop(), nop(), nop(), halt()));
    image.fill(3);
    for (int address = STICKY_START; address < image.here; address++) begin
      for (int slot = 0; slot < 4; slot++) words.push_back(image.words[address][32 * slot +: 32]);
    end
    axi_write(16'(16 * STICKY_START), words);
  endtask

  // Run the program, wait until the ring shows it halted, and return its status
  task automatic sticky_status(output logic [31:0] word);
    int count_before;
    count_before = words_out;
    ring_write(1'b1, STICKY_START);
    runs++;
    for (int cycle = 0; cycle < 4000 && words_out == count_before; cycle++) @(negedge ring_clk);
    expect_that(words_out == count_before + 1, $sformatf("the program sent %0d stream words, not 1", words_out - count_before));
    ring_idle(12);
    for (int poll = 0; poll < POLL_READS; poll++) begin
      ring_read(word);
      if (word[0] === 1'b1 && word[15:8] === 8'(STICKY_HALT + 3)) break;
    end
    expect_that(word === STICKY_STATUS, $sformatf("status after the program 0x%08h, not 0x%08h", word, STICKY_STATUS));
  endtask

  // Core reset A, then core reset B at ring edge n after A's release, plus an offset
  task automatic core_reset_trial(int n, real offset);
    logic [31:0] old;
    logic [31:0] held;
    logic [31:0] word;
    logic [31:0] after;
    realtime     lead;
    string       where;

    where = $sformatf("core reset at ring edge %0d %+0.2f ns after a core reset's release", n, offset);
    $display("status-reset: %s, core_clk %0.2f ns", where, core_period);
    sticky_status(old);

    // Reset A, during which the ring keeps the program's status
    @(negedge core_clk) core_rst_n = 1'b0;
    ring_read(word);
    expect_that(word === old, $sformatf("%s: read 0x%08h during the first reset, not 0x%08h", where, word, old));
    hold_core_reset(8);
    mark_rise();
    core_rst_n = 1'b1;

    // Reset B
    wait_until(ring_edge(n) + offset, where);
    core_rst_n = 1'b0;
    lead = ring_edge(FIRST_WORD_EDGE) - $realtime;
    ring_read(held);
    ring_idle(2);
    ring_read(word);
    expect_that(word === held, $sformatf("%s: read 0x%08h late in the reset, then 0x%08h", where, held, word));
    hold_core_reset(8);

    // Release, then the first word after it
    mark_rise();
    core_rst_n = 1'b1;
    read_at(1, word);
    expect_that(word === held, $sformatf("%s: read 0x%08h in the first ring cycle after the release, not 0x%08h",
                                         where, word, held));
    read_at(FIRST_WORD_EDGE + 1, after);
    expect_that(reset_like(after), $sformatf("%s: first word after the release 0x%08h", where, after));

    // Judge the word held through the reset by the lead before the load edge
    if (lead >= KEEP_LEAD) begin
      expect_that(held === old, $sformatf("%s: held 0x%08h with a lead of %0.2f ns, not the last word 0x%08h",
                                          where, held, lead, old));
    end else if (lead < 0) begin
      expect_that(held === after, $sformatf("%s: held 0x%08h after the load edge, not the loaded word 0x%08h",
                                            where, held, after));
    end else begin
      expect_that(held === old || held === after,
                  $sformatf("%s: held 0x%08h with a lead of %0.2f ns, neither the last word 0x%08h nor the word in flight 0x%08h",
                            where, held, lead, old, after));
    end
    $display("status-reset: %s: lead %0.2f ns, held 0x%08h (last word 0x%08h, word in flight 0x%08h)",
             where, lead, held, old, after);
  endtask

  // Core reset A and B with core_clk slow. B keeps the last word at least until
  // A's release reaches the core end, three core edges after the port rises.
  task automatic slow_core_reset_trial(int n);
    logic [31:0] old;
    logic [31:0] held;
    logic [31:0] word;
    logic [31:0] after;
    realtime     reset_time;
    realtime     core_end_time;
    string       where;

    where = $sformatf("core reset at ring edge %0d +1 ns after a core reset's release", n);
    $display("status-reset: %s, core_clk %0.2f ns", where, core_period);
    sticky_status(old);

    @(negedge core_clk) core_rst_n = 1'b0;
    ring_read(word);
    expect_that(word === old, $sformatf("%s: read 0x%08h during the first reset, not 0x%08h", where, word, old));
    hold_core_reset(8);
    mark_rise();
    core_rst_n = 1'b1;
    core_end_time = 0;
    fork
      begin
        repeat (3) @(posedge core_clk);
        core_end_time = $realtime;
      end
    join_none

    wait_until(ring_edge(n) + 1.0, where);
    core_rst_n = 1'b0;
    reset_time = $realtime;
    ring_read(held);
    if (core_end_time == 0 || reset_time < core_end_time) begin
      expect_that(held === old, $sformatf("%s: held 0x%08h before the core end's release, not 0x%08h", where, held, old));
    end
    hold_core_reset(8);
    ring_read(word);
    expect_that(word === held, $sformatf("%s: read 0x%08h late in the reset, then 0x%08h", where, held, word));

    mark_rise();
    core_rst_n = 1'b1;
    after = held;
    for (int poll = 0; poll < POLL_READS && !reset_like(after); poll++) ring_read(after);
    expect_that(reset_like(after), $sformatf("%s: no word of a core out of reset after the release, last 0x%08h",
                                             where, after));
    expect_that(held === old || held === after,
                $sformatf("%s: held 0x%08h, neither the last word 0x%08h nor the word in flight 0x%08h",
                          where, held, old, after));
    $display("status-reset: %s: held 0x%08h (last word 0x%08h, word in flight 0x%08h)", where, held, old, after);
  endtask

  // Core reset asserted with core_clk stopped, and an update written during it
  task automatic stopped_core_reset_trial(real lead);
    logic [31:0] old;
    logic [31:0] word;
    int          count_before;
    string       where;

    where = $sformatf("core reset %0.2f ns before a ring edge with core_clk stopped", lead);
    $display("status-reset: %s", where);
    sticky_status(old);
    stop_core_clock();
    ring_idle(3);
    @(posedge ring_clk);
    #(RING_PERIOD - lead);
    core_rst_n = 1'b0;

    for (int read = 0; read < 3; read++) begin
      ring_read(word);
      expect_that(word === old, $sformatf("%s: read 0x%08h during the reset, not the last word 0x%08h", where, word, old));
    end
    count_before = words_out;
    ring_write(1'b1, STICKY_START);
    ring_idle(4);

    start_core_clock();
    hold_core_reset(10);
    mark_rise();
    core_rst_n = 1'b1;
    read_at(1, word);
    expect_that(word === old, $sformatf("%s: read 0x%08h just after the release, not 0x%08h", where, word, old));
    read_at(FIRST_WORD_EDGE + 1, word);
    expect_that(reset_like(word), $sformatf("%s: first word after the release 0x%08h", where, word));
    ring_idle(40);
    ring_read(word);
    expect_that(reset_like(word), $sformatf("%s: status 0x%08h after the release, not a halted core", where, word));
    expect_that(words_out == count_before,
                $sformatf("%s: the core ran after the release, %0d stream words, on an update written in reset",
                          where, words_out - count_before));
  endtask

  // Ring reset of three ring cycles while the core is halted, with core_clk
  // stopped, slow or at speed. The core must not run its last control word again.
  task automatic ring_reset_trial(bit stopped);
    logic [31:0] old;
    logic [31:0] word;
    int          count_before;
    string       where;

    where = $sformatf("ring reset with core_clk %s", stopped ? "stopped" : $sformatf("at %0.2f ns", core_period));
    $display("status-reset: %s", where);
    sticky_status(old);
    count_before = words_out;
    if (stopped) stop_core_clock();
    ring_idle(2);

    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    mark_rise();
    ring_rst_n = 1'b1;

    if (stopped) begin
      for (int read = 0; read < 3; read++) begin
        ring_read(word);
        expect_that(word === 32'd0, $sformatf("%s: read 0x%08h with core_clk stopped, not 0", where, word));
      end
      start_core_clock();
    end else begin
      read_at(FIRST_WORD_EDGE, word);
      expect_that(word === 32'd0, $sformatf("%s: read 0x%08h at edge %0d, not 0", where, word, FIRST_WORD_EDGE));
    end

    word = 32'd0;
    for (int poll = 0; poll < POLL_READS && word === 32'd0; poll++) ring_read(word);
    expect_that(word === old, $sformatf("%s: first word after the release 0x%08h, not the halted core's 0x%08h",
                                        where, word, old));
    ring_idle(40);
    ring_read(word);
    expect_that(word === old, $sformatf("%s: status 0x%08h later, not the halted core's 0x%08h", where, word, old));
    expect_that(words_out == count_before,
                $sformatf("%s: the core ran its last control word again, %0d stream words", where, words_out - count_before));
  endtask

  // Watchdog
  initial begin
    #3ms;
    $error("status-reset: watchdog expired at %t", $realtime);
    $display("STATUS-RESET FAIL (watchdog expired at %0t, %0d of %0d checks failed)", $realtime, errors, checks);
    $finish;
  end

  // Edges and offsets of the second core reset, R9-1's case at edge 6 +1 ns
  int  place_edge [] = '{0, 2, 3, 4, 5, 6, 7, 7, 7, 8, 9};
  real place_offset [] = '{11.0, 1.0, 1.0, 1.0, 1.0, 1.0, -1.0, 1.0, 30.0, 1.0, 1.0};
  real band_lead [] = '{20.0, 10.0, 5.0, 4.5, 4.4, 3.0, 2.0, 0.85, 0.5, 0.1};
  real stopped_lead [] = '{0.5, 4.5, 20.0};
  real slow_period [] = '{10 * CORE_PERIOD, 3 * CORE_PERIOD};
  int  slow_edge [] = '{2, 4, 6, 8, 10, 12, 14, 16, 20, 24};

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Reset both domains after time zero
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    repeat (4) @(posedge ring_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    load_program();

    // Core resets with core_clk at speed
    foreach (place_edge[index]) core_reset_trial(place_edge[index], place_offset[index]);
    foreach (band_lead[index]) core_reset_trial(FIRST_WORD_EDGE, -band_lead[index]);

    // Resets with core_clk stopped
    foreach (stopped_lead[index]) stopped_core_reset_trial(stopped_lead[index]);
    ring_reset_trial(1'b1);
    ring_reset_trial(1'b0);

    // Resets with core_clk slow
    foreach (slow_period[index]) begin
      core_period = slow_period[index];
      foreach (slow_edge[edge_index]) slow_core_reset_trial(slow_edge[edge_index]);
      ring_reset_trial(1'b0);
      ring_reset_trial(1'b1);
    end
    core_period = CORE_PERIOD;

    expect_that(words_out == runs, $sformatf("%0d stream words in all, for %0d runs", words_out, runs));
    if (errors != 0) begin
      $error("status-reset: %0d of %0d checks failed", errors, checks);
      $display("STATUS-RESET FAIL (%0d of %0d checks failed, first: %s)", errors, checks, first_error);
    end else begin
      $display("STATUS-RESET PASS (%0d checks, %0d runs of the program)", checks, runs);
    end
    $finish;
  end

endmodule
