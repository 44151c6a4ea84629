// Control word at a ring reset swept around the edge that takes it

`timescale 1ns / 1ps

module exu_control_sweep_tb;

  localparam real RING_PERIOD = 40.0;
  localparam int  EDGES = 28;
  localparam int  BEFORE = 3;
  localparam int  AFTER = 16;
  localparam int  SETTLE_EDGES = 24;
  localparam int  RESET_CYCLES = 12;
  localparam int  REGIONS = 4;
  localparam int  REGION_BUNDLES = 32;
  localparam logic [8:0] LOOP_BASE = 9'h000;
  localparam logic [8:0] LOOP_BRANCH = 9'h00c;
  localparam logic [8:0] START_BASE = 9'h155;

  // Run options
  real   core_period = 8.138;
  real   drive = 5.5;
  string points_file;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  s_axi_awid = '0;
  logic [15:0] s_axi_awaddr = '0;
  logic [7:0]  s_axi_awlen = '0;
  logic [2:0]  s_axi_awsize = '0;
  logic [1:0]  s_axi_awburst = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wlast = 1'b0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [3:0]  s_axi_bid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [3:0]  s_axi_arid = '0;
  logic [15:0] s_axi_araddr = '0;
  logic [7:0]  s_axi_arlen = '0;
  logic [2:0]  s_axi_arsize = '0;
  logic [1:0]  s_axi_arburst = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [3:0]  s_axi_rid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rlast;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_din = '0;
  wire  [7:0]  ring_dout;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  exu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rid     (s_axi_rid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_din),
    .ring_dout     (ring_dout),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Netlist probes, written by gls/control_sweep.py
  `include "control_sweep_probes.svh"

  // Clocks
  // The ring clock starts 13 ns late, off the core clock's grid. An align
  // request delays the next rising core_clk edge by less than one period so
  // that the edges fall on align_grid.
  bit      align_request = 1'b0;
  realtime align_grid;
  realtime core_rise;

  initial begin
    realtime next_rise;
    void'($value$plusargs("period_ns=%f", core_period));
    next_rise = core_period / 2;
    forever begin
      #(next_rise - $realtime) core_clk = 1'b1;
      core_rise = $realtime;
      #(core_period / 2) core_clk = 1'b0;
      next_rise = core_rise + core_period;
      if (align_request) begin
        real late;
        late = (align_grid - next_rise) - core_period * $floor((align_grid - next_rise) / core_period);
        next_rise = next_rise + late;
        align_request = 1'b0;
      end
    end
  end

  initial begin
    #13;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Step to the drive point after a core_clk edge
  task automatic core_step();
    @(posedge core_clk);
    #(drive);
  endtask

  function automatic longint in_ps(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // Program
  // A loop of 16 bundles at LOOP_BASE branches back from LOOP_BRANCH, and
  // every other bundle of four 32-bundle regions is a NOP but a HALT at
  // offset 0x1c. The regions hold each address that 0x155 gives with some
  // bits cleared, so a start at a wrong bundle never fetches an unwritten word.
  function automatic logic [8:0] region_base(int region);
    logic [8:0] bases [REGIONS] = '{9'h000, 9'h040, 9'h100, 9'h140};
    return bases[region];
  endfunction

  function automatic logic [31:0] slot_word(logic [8:0] bundle, int slot);
    if (slot != 3) return 32'h0;
    if (bundle == LOOP_BRANCH) return {6'h32, 5'd0, 1'b1, 5'd31, 5'd0, 1'b0, LOOP_BASE};
    if (bundle[4:0] == 5'h1c) return {6'h35, 5'd0, 1'b1, 20'd0};
    return 32'h0;
  endfunction

  // Write four bundles in one AXI burst
  task automatic axi_write_block(logic [8:0] base);
    bit accepted;
    core_step();
    s_axi_awid = 4'd3;
    s_axi_awaddr = 16'(base) << 4;
    s_axi_awlen = 8'd15;
    s_axi_awsize = 3'd2;
    s_axi_awburst = 2'd1;
    s_axi_awvalid = 1'b1;
    do begin
      accepted = s_axi_awready === 1'b1;
      core_step();
    end while (!accepted);
    s_axi_awvalid = 1'b0;
    for (int index = 0; index < 16; index++) begin
      s_axi_wdata = slot_word(base + 9'(index / 4), index % 4);
      s_axi_wstrb = 4'hf;
      s_axi_wlast = index == 15;
      s_axi_wvalid = 1'b1;
      do begin
        accepted = s_axi_wready === 1'b1;
        core_step();
      end while (!accepted);
    end
    s_axi_wvalid = 1'b0;
    s_axi_wlast = 1'b0;
    while (s_axi_bvalid !== 1'b1) core_step();
    if (s_axi_bresp !== 2'b00) $error("control-sweep: block at 0x%h written with answer %b", base, s_axi_bresp);
    core_step();
  endtask

  // Ring commands at the falling ring_clk edge
  // Shift a control word in, C3 first
  task automatic ring_shift_word(logic run, logic clear, logic [8:0] start);
    logic [7:0] bytes [4];
    bytes = '{8'h00, {7'd0, start[8]}, start[7:0], {6'd0, clear, run}};
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      ring_din = bytes[index];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_din = 8'h00;
  endtask

  // Load and send the shifted word
  task automatic ring_send_update();
    @(negedge ring_clk) ring_update = 1'b1;
    @(negedge ring_clk) ring_update = 1'b0;
  endtask

  // Shift and send a word
  task automatic ring_send(logic run, logic clear, logic [8:0] start);
    ring_shift_word(run, clear, start);
    ring_send_update();
  endtask

  // Pulse the ring reset
  // Each point's word is sent right after this pulse, so both ends of the
  // handshake see it as their first toggle after a reset, whatever came before.
  task automatic ring_reset_pulse();
    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (4) core_step();
  endtask

  // Pulse the core reset
  task automatic core_reset_pulse();
    @(posedge core_clk);
    #(drive - 0.5) core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(drive - 0.5) core_rst_n = 1'b1;
    repeat (4) core_step();
  endtask

  // Wait for running to reach a value
  task automatic await_running(logic value);
    for (int count = 0; count < SETTLE_EDGES && probe_running !== value; count++) core_step();
  endtask

  // Check the probes for unknown bits
  function automatic bit probes_unknown();
    return $isunknown({probe_valid, probe_run, probe_clear, probe_start, probe_running, probe_fetch, probe_address,
                       probe_pc});
  endfunction

  // Set the case's core state
  // A core left unknown by an earlier point is reset and then started once,
  // because the fetch address has no reset and only a start loads it.
  task automatic prepare(bit halted_case);
    if (probes_unknown()) begin
      $display("control-sweep: unknown core state at %t, resetting the core", $realtime);
      core_reset_pulse();
      ring_send(1'b1, 1'b0, LOOP_BASE);
      await_running(1'b1);
    end
    if (halted_case) begin
      await_running(1'b0);
      if (probe_running !== 1'b0) begin
        ring_send(1'b0, 1'b0, 9'h000);
        await_running(1'b0);
      end
    end else if (probe_running !== 1'b1) begin
      ring_send(1'b1, 1'b0, LOOP_BASE);
      await_running(1'b1);
    end
    repeat (4) core_step();
  endtask

  // Watch the word's valid flag, running and unknown values
  bit      watching = 1'b0;
  bit      valid_rose;
  bit      valid_fell;
  bit      running_rose;
  realtime valid_rise;
  realtime valid_fall;
  realtime running_edge;
  logic [7:0] unknown_seen;

  always @(posedge probe_valid) if (watching && !valid_rose) begin
    valid_rose = 1'b1;
    valid_rise = $realtime;
  end

  always @(negedge probe_valid) if (watching && valid_rose && !valid_fell) begin
    valid_fell = 1'b1;
    valid_fall = $realtime;
  end

  always @(posedge probe_running) if (watching && !running_rose) begin
    running_rose = 1'b1;
    running_edge = core_rise;
  end

  always @(probe_valid or probe_run or probe_clear or probe_start or probe_running or probe_fetch or probe_address
           or probe_pc) begin
    if (watching) begin
      unknown_seen |= {$isunknown(probe_pc), $isunknown(probe_address), $isunknown(probe_fetch),
                       $isunknown(probe_running), $isunknown(probe_start), $isunknown(probe_clear),
                       $isunknown(probe_run), $isunknown(probe_valid)};
    end
  end

  // Name the probes that went unknown
  function automatic string unknown_names(logic [7:0] seen);
    string names [8] = '{"ctrl_valid_q", "ctrl_run_q", "ctrl_clear_q", "ctrl_start_q", "running", "fetch_en_q",
                         "fetch_addr_q", "e1_pc"};
    string text = "";
    for (int index = 0; index < 8; index++) begin
      if (seen[index]) text = text == "" ? names[index] : {text, "+", names[index]};
    end
    return text == "" ? "none" : text;
  endfunction

  // Sample the core after each core_clk edge
  realtime    edge_time [EDGES];
  logic       running_sample [EDGES];
  logic       fetch_sample [EDGES];
  logic [8:0] address_sample [EDGES];
  logic [8:0] pc_sample [EDGES];

  task automatic sample_edges();
    for (int index = 0; index < EDGES; index++) begin
      @(posedge core_clk);
      edge_time[index] = $realtime;
      #(drive);
      running_sample[index] = probe_running;
      fetch_sample[index] = probe_fetch;
      address_sample[index] = probe_address;
      pc_sample[index] = probe_pc;
    end
  endtask

  // Watchdog
  realtime watchdog_us = 0;
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    if (watchdog_us > 0) begin
      #(watchdog_us * 1000.0);
      $display("control-sweep: watchdog expired at %t", $realtime);
      $display("CONTROL-SWEEP-RUN FAIL");
      $finish;
    end
  end

  // Fail the run
  function automatic void give_up(string reason);
    $display("control-sweep: %s", reason);
    $display("CONTROL-SWEEP-RUN FAIL");
    $finish;
  endfunction

  // E1 by case and phase, in core_clk periods after the grid point
  int e1_edges [int];

  // Run one point
  // A core_clk edge is put phase_ps before the ring edge that sends the word,
  // and ring_rst_n falls lead_ps before E1. A pilot sends the same word with
  // no reset until its samples are in, and takes E1 as the first core_clk
  // edge after ctrl_valid_q rises. In the halted case that edge must also be
  // the one that sets running, or the run fails.
  task automatic run_point(input int number, input bit halted_case, input int lead_ps, input int phase_ps,
                           input bit pilot, output string line);
    realtime window_start;
    realtime send;
    realtime grid;
    realtime e1;
    realtime fall;
    bit      fell;
    int      e1_index;
    int      key;
    string   void_reason;
    string   running_text;
    string   fetch_text;
    string   address_text;
    string   pc_text;

    // Prepare the core and the link
    key = halted_case * 1000000 + phase_ps;
    void_reason = "none";
    prepare(halted_case);
    ring_reset_pulse();
    window_start = $realtime;
    if (probes_unknown()) begin
      void_reason = "core_state_unknown";
    end else if (halted_case && !(probe_running === 1'b0 && probe_fetch === 1'b0 && probe_pc !== START_BASE)) begin
      void_reason = "core_not_halted";
    end else if (!halted_case && !(probe_running === 1'b1 && probe_fetch === 1'b1)) begin
      void_reason = "core_not_running";
    end

    // Shift the word and align core_clk
    ring_shift_word(1'b1, !halted_case, halted_case ? START_BASE : 9'h000);
    @(negedge ring_clk);
    send = $realtime + 1.5 * RING_PERIOD;
    grid = send - phase_ps / 1000.0;
    align_grid = grid;
    align_request = 1'b1;
    @(negedge ring_clk);

    // Send the word and drop ring_rst_n
    valid_rose = 1'b0;
    valid_fell = 1'b0;
    running_rose = 1'b0;
    unknown_seen = '0;
    watching = 1'b1;
    ring_update = 1'b1;
    e1 = pilot ? 0.0 : grid + e1_edges[key] * core_period;
    fall = pilot ? 0.0 : e1 - lead_ps / 1000.0;
    fell = 1'b0;
    fork
      @(negedge ring_clk) ring_update = 1'b0;
      sample_edges();
      if (!pilot) begin
        if (fall > $realtime) begin
          #(fall - $realtime) ring_rst_n = 1'b0;
          fell = 1'b1;
        end
      end
    join
    watching = 1'b0;

    // Find E1 in a pilot
    if (pilot) begin
      if (!valid_rose) begin
        give_up($sformatf("E1 not found for the %s case at phase %0d ps: ctrl_valid_q never rose after the update",
                          halted_case ? "halted" : "running", phase_ps));
      end
      e1 = 0.0;
      foreach (edge_time[index]) if (e1 == 0.0 && edge_time[index] > valid_rise) e1 = edge_time[index];
      if (e1 == 0.0) give_up("E1 not found: no core_clk edge sampled after ctrl_valid_q rose");
      if (halted_case && (!running_rose || in_ps(running_edge) != in_ps(e1))) begin
        give_up($sformatf("E1 unclear for the halted case at phase %0d ps: ctrl_valid_q gives %t, running rose %s",
                          phase_ps, e1, running_rose ? $sformatf("after the edge at %t", running_edge) : "never"));
      end
      e1_edges[key] = int'((e1 - grid) / core_period);
      if (in_ps(e1) != in_ps(grid + e1_edges[key] * core_period)) give_up("E1 lies off the core clock's grid");
      $display("control-sweep: E1 of the %s case at phase %0d ps is %0d core_clk periods after the %s, %0d ps %s",
               halted_case ? "halted" : "running", phase_ps, e1_edges[key], "grid point", in_ps(e1) - in_ps(send),
               "after the sending ring edge");
    end

    // Pick the samples around E1
    e1_index = -1;
    foreach (edge_time[index]) if (in_ps(edge_time[index]) == in_ps(e1)) e1_index = index;
    if (e1_index < BEFORE || e1_index + AFTER > EDGES) begin
      void_reason = "e1_outside_the_samples";
      e1_index = BEFORE;
    end
    if (!pilot && !fell) void_reason = "reset_not_placed";
    if (valid_rose && (in_ps(valid_rise) >= in_ps(e1) || in_ps(valid_rise) < in_ps(e1 - core_period))) begin
      void_reason = "e1_moved";
    end
    running_text = "";
    fetch_text = "";
    address_text = "";
    pc_text = "";
    for (int index = e1_index - BEFORE; index < e1_index + AFTER; index++) begin
      string comma = index == e1_index - BEFORE ? "" : ",";
      running_text = {running_text, $sformatf("%b", running_sample[index])};
      fetch_text = {fetch_text, $sformatf("%b", fetch_sample[index])};
      address_text = {address_text, comma, $sformatf("%h", address_sample[index])};
      pc_text = {pc_text, comma, $sformatf("%h", pc_sample[index])};
    end

    // Report the point
    line = $sformatf("point=%0d case=%s lead_ps=%0d phase_ps=%0d send=%0d e1=%0d e1_edges=%0d", number,
                     halted_case ? "halted" : "running", pilot ? 0 : lead_ps, phase_ps, in_ps(send), in_ps(e1),
                     e1_edges[key]);
    line = {line, $sformatf(" fall=%s valid_rise=%s valid_fall=%s", pilot ? "none" : $sformatf("%0d", in_ps(fall)),
                            valid_rose ? $sformatf("%0d", in_ps(valid_rise) - in_ps(e1)) : "none",
                            valid_fell ? $sformatf("%0d", in_ps(valid_fall) - in_ps(e1)) : "none")};
    line = {line, $sformatf(" unknown=%s running=%s fetch=%s address=%s pc=%s", unknown_names(unknown_seen),
                            running_text, fetch_text, address_text, pc_text)};

    // Release the ring reset
    if (pilot) @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    line = {line, $sformatf(" window=%0d:%0d void=%s", in_ps(window_start), in_ps($realtime), void_reason)};
  endtask

  initial begin
    int    file;
    int    points;
    int    lead_ps;
    int    phase_ps;
    int    status;
    int    key;
    bit    halted_case;
    string case_name;
    string line;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("drive_ns=%f", drive));
    if (!$value$plusargs("points=%s", points_file)) give_up("no +points given");
    file = $fopen(points_file, "r");
    if (file == 0) give_up($sformatf("cannot open %s", points_file));
    $display("control-sweep: core_clk %0.3f ns, ring_clk %0.1f ns, drive point %0.2f ns, points from %s", core_period,
             RING_PERIOD, drive, points_file);

    // Reset both domains
    repeat (16) core_step();
    repeat (4) @(posedge ring_clk);
    @(posedge core_clk);
    #(drive - 0.5) core_rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // Load the program
    $display("control-sweep: loading %0d regions of %0d bundles at %t", REGIONS, REGION_BUNDLES, $realtime);
    for (int region = 0; region < REGIONS; region++) begin
      for (int offset = 0; offset < REGION_BUNDLES; offset += 4) axi_write_block(region_base(region) + 9'(offset));
    end

    // Start the loop once
    $display("control-sweep: starting the loop at %t", $realtime);
    ring_send(1'b1, 1'b0, LOOP_BASE);
    await_running(1'b1);

    // Run the points, each case and phase after its pilot
    points = 0;
    while (!$feof(file)) begin
      status = $fscanf(file, "%s %d %d\n", case_name, lead_ps, phase_ps);
      if (status != 3) break;
      if (case_name != "running" && case_name != "halted") give_up($sformatf("unknown case %s", case_name));
      halted_case = case_name == "halted";
      key = halted_case * 1000000 + phase_ps;
      if (!e1_edges.exists(key)) begin
        $display("control-sweep: pilot of the %s case at phase %0d ps at %t", case_name, phase_ps, $realtime);
        run_point(0, halted_case, 0, phase_ps, 1'b1, line);
        $display("CONTROL-SWEEP-PILOT %s", line);
      end
      points++;
      run_point(points, halted_case, lead_ps, phase_ps, 1'b0, line);
      $display("CONTROL-SWEEP %s", line);
    end
    $fclose(file);
    $display("control-sweep: %0d points done at %t", points, $realtime);
    $display("CONTROL-SWEEP-RUN %s", points > 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
