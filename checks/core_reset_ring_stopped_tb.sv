// Core reset with ring_clk stopped or slow

`timescale 1ns / 1ps

module exu_core_reset_ring_stopped_tb;

  import exu_isa_pkg::*;

  localparam real CORE_PERIOD = 8.68;
  localparam real RING_PERIOD = 40.0;
  localparam real SLOW_RING_PERIOD = 200.0;

  // Programs
  localparam int          HALT_START = 0;
  localparam int          HALT_LAST = HALT_START + 4;
  localparam int          LOOP_START = 'h20;
  localparam int          SETUP_START = 'h40;
  localparam int          PROBE_BUNDLE = 'h1f0;
  localparam int          HALT_REG = 5;
  localparam int          LOOP_REG = 6;
  localparam logic [31:0] HALT_WORD = 32'h77;
  localparam logic [31:0] LOOP_WORD = 32'h5a5;

  // Timing of a point
  localparam int CLEAN_RESET_CYCLES = 16;
  localparam int CLEAN_RESET_RING_EDGES = 2;
  localparam int SETTLE_RING_CYCLES = 12;
  localparam int WORD_WAIT_CYCLES = 400;
  localparam int LOOP_WORDS = 8;
  localparam int STATUS_AGE_RING_CYCLES = 12;
  localparam int WINDOW_CYCLES = 240;
  localparam int PROBE_GAP_CYCLES = 16;
  localparam int AXI_WAIT_CYCLES = 64;

  // Points
  localparam int CASE_HALTED = 0;
  localparam int CASE_RUNNING = 1;
  localparam int CASE_SLOW = 2;
  localparam int STARTS [3] = '{5, 13, 25};
  localparam int LENGTHS [3] = '{8, 11, 16};
  localparam int MIN_LENGTH = 8;
  localparam real SLOW_OFFSETS [3] = '{1.0, 3.1, 6.2};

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
  // ring_clk starts 13 ns late, so that its edges wander against core_clk's.
  // Clearing ring_enable stops it low after the cycle under way.
  real     ring_period = RING_PERIOD;
  bit      ring_enable = 1'b1;
  bit      ring_parked;
  int      ring_edges;
  realtime ring_edge_time;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #13;
    forever begin
      if (!ring_enable) begin
        ring_parked = 1'b1;
        wait (ring_enable);
        ring_parked = 1'b0;
      end
      #(ring_period / 2) ring_clk = 1'b1;
      #(ring_period / 2) ring_clk = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_edge_time = $realtime;
  end

  task automatic stop_ring_clk();
    ring_enable = 1'b0;
    wait (ring_parked);
  endtask

  task automatic start_ring_clk();
    ring_enable = 1'b1;
    wait (!ring_parked);
  endtask

  // core_clk edges, the stream and the watch windows
  int          core_edges;
  int          release_edge;
  logic [31:0] words_out [$];
  bit          watching;
  int          valid_cycles;
  int          first_valid_edge;
  logic [31:0] first_valid_data;

  always @(posedge core_clk) begin
    core_edges++;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) words_out.push_back(m_axis_tdata);
    if (watching && m_axis_tvalid !== 1'b0) begin
      if (valid_cycles == 0) begin
        first_valid_edge = core_edges - release_edge;
        first_valid_data = m_axis_tdata;
      end
      valid_cycles++;
    end
  end

  // Results of the point under way
  string failures [$];
  bit    failed_before;
  bit    failed_after;
  string where;

  function automatic void fail_before(string what);
    failed_before = 1'b1;
    failures.push_back({"before the reset: ", what});
    $display("core-reset-ring-stopped: %s: FAIL before the reset at %t: %s", where, $realtime, what);
  endfunction

  function automatic void fail_after(string what);
    failed_after = 1'b1;
    failures.push_back(what);
    $display("core-reset-ring-stopped: %s: FAIL at %t: %s", where, $realtime, what);
  endfunction

  // AXI write burst, with a limit on every wait
  task automatic axi_write(logic [15:0] address, logic [31:0] words [$], output logic [1:0] resp, output string problem);
    int waited;
    problem = "";
    resp = 2'bxx;
    @(negedge core_clk);
    s_axi_awid = 4'd3;
    s_axi_awaddr = address;
    s_axi_awlen = 8'(words.size() - 1);
    s_axi_awsize = 3'd2;
    s_axi_awburst = 2'd1;
    s_axi_awvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < AXI_WAIT_CYCLES);
    @(negedge core_clk) s_axi_awvalid = 1'b0;
    if (waited >= AXI_WAIT_CYCLES) begin
      problem = $sformatf("the write address at 0x%04h was not taken within %0d core_clk cycles", address, waited);
      return;
    end
    foreach (words[index]) begin
      s_axi_wdata = words[index];
      s_axi_wstrb = 4'hf;
      s_axi_wlast = index == words.size() - 1;
      s_axi_wvalid = 1'b1;
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (s_axi_wready !== 1'b1 && waited < AXI_WAIT_CYCLES);
      @(negedge core_clk);
      if (waited >= AXI_WAIT_CYCLES) begin
        s_axi_wvalid = 1'b0;
        s_axi_wlast = 1'b0;
        problem = $sformatf("write beat %0d at 0x%04h was not taken within %0d core_clk cycles", index, address, waited);
        return;
      end
    end
    s_axi_wvalid = 1'b0;
    s_axi_wlast = 1'b0;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < AXI_WAIT_CYCLES);
    if (waited >= AXI_WAIT_CYCLES) begin
      problem = $sformatf("the write at 0x%04h got no response within %0d core_clk cycles", address, waited);
      return;
    end
    resp = s_axi_bresp;
  endtask

  // AXI read of one word
  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] resp, output string problem);
    int waited;
    problem = "";
    resp = 2'bxx;
    data = 'x;
    @(negedge core_clk);
    s_axi_arid = 4'd5;
    s_axi_araddr = address;
    s_axi_arlen = 8'd0;
    s_axi_arsize = 3'd2;
    s_axi_arburst = 2'd1;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_WAIT_CYCLES);
    @(negedge core_clk) s_axi_arvalid = 1'b0;
    if (waited >= AXI_WAIT_CYCLES) begin
      problem = $sformatf("the read address at 0x%04h was not taken within %0d core_clk cycles", address, waited);
      return;
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < AXI_WAIT_CYCLES);
    if (waited >= AXI_WAIT_CYCLES) begin
      problem = $sformatf("the read at 0x%04h got no data within %0d core_clk cycles", address, waited);
      return;
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
  endtask

  // Ring commands, driven at the falling edge and taken at the rising edge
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

  task automatic ring_idle(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Shift in C3 first, so that C0 ends next to ring_din, then update
  task automatic ring_write(logic run, logic clear, int start);
    logic [7:0] bytes [4];
    bytes = '{{6'd0, clear, run}, 8'(start), {7'd0, 1'(start >> 8)}, 8'd0};
    for (int index = 3; index >= 0; index--) ring_command(bytes[index], 1'b1, 1'b0, 1'b0);
    ring_command(8'd0, 1'b0, 1'b0, 1'b1);
  endtask

  // Capture, then read C3 and shift C2, C1 and C0 out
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
  endtask

  function automatic int status_pc(logic [31:0] status);
    return int'(status[16:8]);
  endfunction

  // Programs
  // SETUP_START loads the two registers that the other programs send. The
  // register file keeps its contents through a core reset.
  program_image image;

  function automatic void build_programs();
    image = new(HALT_START);
    void'(image.put(nop(), nop(), nop(), out_word(r(HALT_REG))));
    void'(image.put(nop(), nop(), nop(), halt()));
    image.fill(3);

    image.org(LOOP_START);
    void'(image.put(nop(), nop(), nop(), out_word(r(LOOP_REG))));
    void'(image.put(nop(), nop(), nop(), br(C_ALWAYS, LOOP_START)));
    image.fill(3);

    image.org(SETUP_START);
    void'(image.put(movi(HALT_REG, int'(HALT_WORD)), movi(LOOP_REG, int'(LOOP_WORD)), nop(), nop()));
    void'(image.put(nop(), nop(), nop(), halt()));
    image.fill(3);

    image.org(PROBE_BUNDLE);
    image.fill(1);
  endfunction

  task automatic load_bundles(int first, int last, output string problem);
    logic [31:0] words [$];
    logic [1:0]  resp;
    for (int address = first; address <= last; address++) begin
      for (int slot = 0; slot < 4; slot++) words.push_back(image.words[address][32 * slot +: 32]);
    end
    axi_write(16'(16 * first), words, resp, problem);
    if (problem == "" && resp !== 2'b00) problem = $sformatf("the program write at 0x%04h was answered %b", 16 * first, resp);
  endtask

  // Core reset with both clocks at speed, long before the point
  task automatic clean_reset();
    int ring_start;
    @(negedge core_clk) core_rst_n = 1'b0;
    ring_start = ring_edges;
    repeat (CLEAN_RESET_CYCLES) @(posedge core_clk);
    while (ring_edges - ring_start < CLEAN_RESET_RING_EDGES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    ring_idle(SETTLE_RING_CYCLES);
  endtask

  // Watch one window after the release
  // m_axis_tvalid must stay low, and IMEM writes over AXI, offered one after
  // another, must be answered OKAY. The last word written must read back.
  int probe_count;

  task automatic watch_window(string label, int cycles);
    int          window_start;
    int          probes;
    int          slverr_probes;
    string       first_bad_probe;
    logic [31:0] probe_word;
    logic [31:0] read_word;
    logic [1:0]  resp;
    string       problem;
    logic [15:0] probe_address;

    window_start = core_edges;
    valid_cycles = 0;
    watching = 1'b1;
    probes = 0;
    slverr_probes = 0;
    first_bad_probe = "";
    probe_address = 16'(16 * PROBE_BUNDLE);
    probe_word = 'x;
    while (core_edges - window_start < cycles) begin
      logic [31:0] word;
      logic [31:0] burst [$];
      // Slot words of the probe bundle keep opcode 0, NOP
      probe_count++;
      word = {6'd0, 26'(32'h0ab_0000 + probe_count)};
      burst = {word};
      axi_write(probe_address, burst, resp, problem);
      probes++;
      if (problem != "" || resp !== 2'b00) begin
        slverr_probes++;
        if (first_bad_probe == "") begin
          first_bad_probe = problem != "" ? problem
                                          : $sformatf("answered %b at %0d core_clk edges after the release",
                                                      resp, core_edges - release_edge);
        end
        if (problem != "") break;
      end else begin
        probe_word = word;
      end
      repeat (PROBE_GAP_CYCLES) @(posedge core_clk);
    end
    watching = 1'b0;

    if (valid_cycles != 0) begin
      fail_after($sformatf({"%s: m_axis_tvalid rose with 0x%08h at %0d core_clk edges after the release,",
                            " high in %0d cycles of the window"}, label, first_valid_data, first_valid_edge, valid_cycles));
    end
    if (slverr_probes != 0) begin
      fail_after($sformatf("%s: %0d of %0d AXI writes to IMEM bundle 0x%03h not answered OKAY, first %s",
                           label, slverr_probes, probes, PROBE_BUNDLE, first_bad_probe));
    end
    if (probe_word !== 'x) begin
      axi_read(probe_address, read_word, resp, problem);
      if (problem != "") begin
        fail_after($sformatf("%s: AXI read of IMEM: %s", label, problem));
      end else if (resp !== 2'b00 || read_word !== probe_word) begin
        fail_after($sformatf("%s: AXI read of IMEM bundle 0x%03h answered %b with 0x%08h, not OKAY with 0x%08h",
                             label, PROBE_BUNDLE, resp, read_word, probe_word));
      end
    end
    $display({"core-reset-ring-stopped: %s: %s: %0d core_clk cycles, m_axis_tvalid high in %0d,",
              " %0d AXI writes to IMEM, %0d not OKAY"},
             where, label, core_edges - window_start, valid_cycles, probes, slverr_probes);
  endtask

  // Bring the core to the state of the case by a word with RUN = 1
  task automatic start_program(int case_kind);
    int          start;
    int          waited;
    int          wanted;
    logic [31:0] status;
    logic [31:0] word;

    start = case_kind == CASE_RUNNING ? LOOP_START : HALT_START;
    word = case_kind == CASE_RUNNING ? LOOP_WORD : HALT_WORD;
    wanted = case_kind == CASE_RUNNING ? LOOP_WORDS : 1;
    words_out.delete();
    ring_write(1'b1, 1'b0, start);
    waited = 0;
    while (words_out.size() < wanted && waited < WORD_WAIT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    ring_idle(STATUS_AGE_RING_CYCLES);
    ring_read(status);

    if (words_out.size() < wanted) begin
      fail_before($sformatf("%0d m_axis words within %0d core_clk cycles of the word with RUN = 1, not %0d",
                            words_out.size(), waited, wanted));
    end
    foreach (words_out[index]) begin
      if (words_out[index] !== word) begin
        fail_before($sformatf("m_axis word %0d is 0x%08h, not 0x%08h", index, words_out[index], word));
        break;
      end
    end
    if (case_kind == CASE_RUNNING) begin
      if (status[0] !== 1'b0) fail_before($sformatf("status 0x%08h shows the loop HALTED", status));
    end else begin
      if (words_out.size() > 1) fail_before($sformatf("%0d m_axis words, not one", words_out.size()));
      if (status[0] !== 1'b1 || status_pc(status) != HALT_LAST) begin
        fail_before($sformatf("status 0x%08h, not HALTED with PC %0d", status, HALT_LAST));
      end
    end
    $display("core-reset-ring-stopped: %s: started at bundle 0x%03h, %0d m_axis words, status 0x%08h",
             where, start, words_out.size(), status);
  endtask

  // Run one point
  // Each point starts from a core reset with both clocks at speed and writes
  // one control word after it, so that it does not depend on earlier points.
  int points;
  int failed_points;
  int failed_after_points;
  int failed_before_points;
  int case_points [3];
  int case_failed [3];
  string first_failure;

  function automatic string case_name(int case_kind);
    case (case_kind)
      CASE_HALTED:  return "halted core";
      CASE_RUNNING: return "running core";
      default:      return "slow ring_clk";
    endcase
  endfunction

  task automatic run_point(int case_kind, int start_cycles, int length_cycles, real offset);
    logic [31:0] status;
    realtime     stop_time;
    realtime     fall_time;
    realtime     rise_time;
    int          ring_at_fall;

    if (case_kind == CASE_SLOW) begin
      where = $sformatf("%s, reset %0d cycles from %0.1f ns after a ring_clk edge", case_name(case_kind),
                        length_cycles, offset);
    end else begin
      where = $sformatf("%s, reset %0d cycles from %0d cycles after ring_clk stopped", case_name(case_kind), length_cycles,
                        start_cycles);
    end
    failures.delete();
    failed_before = 1'b0;
    failed_after = 1'b0;
    $display("core-reset-ring-stopped: %s", where);

    clean_reset();
    start_program(case_kind);

    // The core reset
    if (case_kind == CASE_SLOW) begin
      @(posedge ring_clk);
      #(offset);
      fall_time = $realtime;
      ring_at_fall = ring_edges;
      core_rst_n = 1'b0;
      #(length_cycles * CORE_PERIOD);
      core_rst_n = 1'b1;
      release_edge = core_edges;
      rise_time = $realtime;
      if (ring_edges != ring_at_fall) fail_before("a ring_clk edge came inside the core reset");
      $display("core-reset-ring-stopped: %s: core_rst_n low from %t to %t, ring_clk edges at %t and %t",
               where, fall_time, rise_time, fall_time - offset, fall_time - offset + ring_period);
    end else begin
      stop_ring_clk();
      stop_time = $realtime;
      repeat (start_cycles) @(posedge core_clk);
      @(negedge core_clk) core_rst_n = 1'b0;
      fall_time = $realtime;
      repeat (length_cycles) @(posedge core_clk);
      @(negedge core_clk) core_rst_n = 1'b1;
      release_edge = core_edges;
      rise_time = $realtime;
      $display({"core-reset-ring-stopped: %s: ring_clk stopped low at %t,",
                " core_rst_n low from %t (%0.2f core_clk cycles later) to %t"},
               where, stop_time, fall_time, (fall_time - stop_time) / CORE_PERIOD, rise_time);
    end

    // After the release
    if (case_kind == CASE_SLOW) begin
      watch_window("after the release", WINDOW_CYCLES);
      watch_window("later", WINDOW_CYCLES);
    end else begin
      watch_window("after the release, ring_clk stopped", WINDOW_CYCLES);
      start_ring_clk();
      $display("core-reset-ring-stopped: %s: ring_clk restarted at %t", where, $realtime);
      watch_window("after ring_clk restarted", WINDOW_CYCLES);
    end
    ring_idle(STATUS_AGE_RING_CYCLES);
    ring_read(status);
    if (status[0] !== 1'b1 || status_pc(status) != 0) begin
      fail_after($sformatf("status 0x%08h at %0d core_clk edges after the release, not HALTED with PC 0",
                           status, core_edges - release_edge));
    end

    // Count and report
    points++;
    case_points[case_kind]++;
    if (failures.size() != 0) begin
      failed_points++;
      case_failed[case_kind]++;
      if (failed_after) failed_after_points++;
      if (failed_before) failed_before_points++;
      if (first_failure == "") first_failure = {where, ": ", failures[0]};
      $display("core-reset-ring-stopped: %s: point FAIL, %0d findings, status 0x%08h", where, failures.size(), status);
    end else begin
      $display("core-reset-ring-stopped: %s: point PASS, status 0x%08h", where, status);
    end
  endtask

  // Watchdog
  initial begin
    #5ms;
    $error("core-reset-ring-stopped: watchdog expired at %t", $realtime);
    $display("CORE-RESET-RING-STOPPED FAIL (watchdog expired at %0t after %0d points)", $realtime, points);
    $finish;
  end

  initial begin
    string       problem;
    logic [31:0] status;

    $timeformat(-9, 3, " ns", 0);
    build_programs();

    // Reset both domains after time zero
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    repeat (4) @(posedge ring_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // Load the programs and the two registers
    $display("core-reset-ring-stopped: loading bundles 0x%03h, 0x%03h and 0x%03h, and registers r%0d = 0x%0h, r%0d = 0x%0h",
             HALT_START, LOOP_START, SETUP_START, HALT_REG, HALT_WORD, LOOP_REG, LOOP_WORD);
    load_bundles(HALT_START, HALT_LAST, problem);
    if (problem == "") load_bundles(LOOP_START, LOOP_START + 4, problem);
    if (problem == "") load_bundles(SETUP_START, SETUP_START + 4, problem);
    if (problem == "") load_bundles(PROBE_BUNDLE, PROBE_BUNDLE, problem);
    if (problem == "") begin
      ring_write(1'b1, 1'b0, SETUP_START);
      ring_idle(STATUS_AGE_RING_CYCLES);
      ring_read(status);
      if (status[0] !== 1'b1 || status_pc(status) != SETUP_START + 4) begin
        problem = $sformatf("the setup program left status 0x%08h, not HALTED with PC %0d", status, SETUP_START + 4);
      end
    end
    if (problem != "") begin
      $display("CORE-RESET-RING-STOPPED FAIL (setup: %s)", problem);
      $finish;
    end

    // Halted core, ring_clk stopped
    foreach (STARTS[start_index]) begin
      foreach (LENGTHS[length_index]) run_point(CASE_HALTED, STARTS[start_index], LENGTHS[length_index], 0.0);
    end

    // Running core, ring_clk stopped, reset of the minimum length
    foreach (STARTS[start_index]) run_point(CASE_RUNNING, STARTS[start_index], MIN_LENGTH, 0.0);

    // Slow ring_clk, reset between two of its edges
    @(negedge ring_clk) ring_period = SLOW_RING_PERIOD;
    foreach (SLOW_OFFSETS[offset_index]) run_point(CASE_SLOW, 0, MIN_LENGTH, SLOW_OFFSETS[offset_index]);

    // Verdict
    $display({"core-reset-ring-stopped: %0d points at %t: halted core %0d of %0d failed,",
              " running core %0d of %0d, slow ring_clk %0d of %0d"},
             points, $realtime, case_failed[CASE_HALTED], case_points[CASE_HALTED], case_failed[CASE_RUNNING],
             case_points[CASE_RUNNING], case_failed[CASE_SLOW], case_points[CASE_SLOW]);
    if (points == 0) begin
      $display("CORE-RESET-RING-STOPPED FAIL (no point judged)");
    end else if (failed_points != 0) begin
      $error("core-reset-ring-stopped: %0d of %0d points failed", failed_points, points);
      $display("CORE-RESET-RING-STOPPED FAIL %0d of %0d points (%0d after the release, %0d before the reset; first: %s)",
               failed_points, points, failed_after_points, failed_before_points, first_failure);
    end else begin
      $display("CORE-RESET-RING-STOPPED PASS %0d of %0d points (halted core %0d, running core %0d, slow ring_clk %0d)",
               points, points, case_points[CASE_HALTED], case_points[CASE_RUNNING], case_points[CASE_SLOW]);
    end
    $finish;
  end

endmodule
