// Status word at a core reset swept across a ring_clk period

`timescale 1ns / 1ps

module exu_status_sweep_tb;

  localparam real RING_PERIOD = 40.0;
  localparam int  RESET_CYCLES = 12;
  localparam int  RELOADS = 6;
  localparam int  WORD_SEARCH_EDGES = 40;
  localparam int  BLOCKS = 8;
  localparam int  MIN_DIFFERENCE = 4;

  // Run options
  real   core_period = 8.138;
  real   drive = 5.5;
  string points_file;
  bit    strobe_low = 1'b0;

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

  // Probes into the netlist, written for it by gls/status_sweep.py: the ring
  // and holding words, the strobe and its next value, the status flops'
  // clock pins, and the strobe's net for the bad input
  `include "status_sweep_probes.svh"

  // Clocks, the ring clock started 13 ns late, off the core clock's grid.
  // A request moves the core clock's next rising edge later, by less than
  // one period, onto a grid of the bench's choice.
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

  // Drive and read point after a core_clk edge, past the clock tree's delay
  task automatic core_step();
    @(posedge core_clk);
    #(drive);
  endtask

  function automatic longint in_ps(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // Watch the strobe's rise, and each status flop's clock pin from the
  // falling ring_clk edge ahead of the loading edge
  bit              watching = 1'b0;
  realtime         clock_watch_from;
  bit              strobe_rose;
  logic [WORD-1:0] clocked;
  logic [WORD-1:0] clock_last;

  always @(posedge probe_strobe) if (watching) strobe_rose = 1'b1;

  always @(probe_clock) begin
    if (watching && $realtime >= clock_watch_from) clocked |= probe_clock & ~clock_last;
    clock_last = probe_clock;
  end

  // Program: eight blocks of four bundles, each block branching to the
  // next at its first bundle. The block addresses are words of a code with
  // distance 4 in PC[8:2], so that status words of different blocks differ
  // in at least four bits.
  function automatic logic [8:0] block_base(int block);
    logic [6:0] code [BLOCKS] = '{7'h00, 7'h33, 7'h55, 7'h66, 7'h0f, 7'h3c, 7'h5a, 7'h69};
    return {code[block % BLOCKS], 2'b00};
  endfunction

  function automatic logic [31:0] branch_to(logic [8:0] target);
    return {6'h32, 5'd0, 1'b1, 5'd31, 5'd0, 1'b0, target};
  endfunction

  // Write each block in one AXI burst, one beat a cycle when the slave is ready
  task automatic axi_write_block(int block);
    bit accepted;
    core_step();
    s_axi_awid = 4'd3;
    s_axi_awaddr = 16'(block_base(block)) << 4;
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
      s_axi_wdata = index == 3 ? branch_to(block_base(block + 1)) : 32'h0;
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
    if (s_axi_bresp !== 2'b00) $error("status-sweep: block %0d write answered %b", block, s_axi_bresp);
    core_step();
  endtask

  // Ring commands, driven at the falling edge of ring_clk
  // Shift the control word for RUN = 1, START = 0, one byte an edge, C3 first
  task automatic ring_shift_run();
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      ring_din = index == 3 ? 8'h01 : 8'h00;
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_din = 8'h00;
  endtask

  task automatic ring_send_update();
    @(negedge ring_clk) ring_update = 1'b1;
    @(negedge ring_clk) ring_update = 1'b0;
  endtask

  // Watchdog
  realtime watchdog_us = 0;
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    if (watchdog_us > 0) begin
      #(watchdog_us * 1000.0);
      $display("status-sweep: watchdog expired at %t", $realtime);
      $display("STATUS-SWEEP-RUN FAIL");
      $finish;
    end
  end

  // Find a ring edge whose next value of the strobe is 1, where both the
  // ring's word and the word in flight come from the running core and differ
  // in at least MIN_DIFFERENCE bits. The strobe is set at that edge, and the
  // edge after it loads the word. Returns the loading edge's time at the port.
  task automatic await_word(output bit found, output realtime ring_edge);
    found = 1'b0;
    for (int count = 0; count < WORD_SEARCH_EDGES && !found; count++) begin
      @(negedge ring_clk);
      found = probe_strobe_next === 1'b1 && probe_hold[0] === 1'b0 && probe_status[0] === 1'b0
              && !$isunknown(probe_hold) && !$isunknown(probe_status)
              && $countones(probe_hold ^ probe_status) >= MIN_DIFFERENCE;
    end
    ring_edge = $realtime + RING_PERIOD / 2 + RING_PERIOD;
  endtask

  initial begin
    int              file;
    int              points;
    int              lead_ps;
    int              phase_ps;
    int              status;
    bit              found;
    realtime         ring_edge;
    realtime         fall;
    realtime         check;
    realtime         window_start;
    realtime         reload_time [RELOADS];
    logic [WORD-1:0] reload_word [RELOADS];
    logic [WORD-1:0] flight;
    logic [WORD-1:0] held;
    logic [WORD-1:0] flight_late;
    logic [WORD-1:0] held_late;
    logic [WORD-1:0] flight_edge;
    logic [WORD-1:0] flight_after;
    logic [WORD-1:0] result;
    logic [WORD-1:0] clocks_seen;
    bit              strobe_set;
    string           line;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("drive_ns=%f", drive));
    strobe_low = $test$plusargs("strobe_low");
    if (!$value$plusargs("points=%s", points_file)) begin
      $display("status-sweep: no +points given");
      $display("STATUS-SWEEP-RUN FAIL");
      $finish;
    end
    file = $fopen(points_file, "r");
    if (file == 0) begin
      $display("status-sweep: cannot open %s", points_file);
      $display("STATUS-SWEEP-RUN FAIL");
      $finish;
    end
    $display("status-sweep: core_clk %0.3f ns, ring_clk %0.1f ns, drive point %0.2f ns, points from %s%s",
             core_period, RING_PERIOD, drive, points_file, strobe_low ? ", strobe held low" : "");

    // Reset both domains, then release them
    repeat (16) core_step();
    repeat (4) @(posedge ring_clk);
    @(posedge core_clk);
    #(drive - 0.5) core_rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // Load the program and start the core
    $display("status-sweep: loading %0d blocks at %t", BLOCKS, $realtime);
    for (int block = 0; block < BLOCKS; block++) axi_write_block(block);
    $display("status-sweep: starting the core at %t", $realtime);
    ring_shift_run();
    ring_send_update();

    // Hold the strobe low throughout, for the bad input
    if (strobe_low) force `STATUS_SWEEP_STROBE = 1'b0;

    points = 0;
    while (!$feof(file)) begin
      status = $fscanf(file, "%d %d\n", lead_ps, phase_ps);
      if (status != 2) break;
      points++;
      window_start = $realtime;

      // Take the next word that a ring edge will strobe, and put the core
      // clock's edges phase_ps ahead of the edge that loads it
      await_word(found, ring_edge);
      if (!found) begin
        $display("STATUS-SWEEP point=%0d lead_ps=%0d phase_ps=%0d void=no_word_in_flight", points, lead_ps,
                 phase_ps);
        continue;
      end
      flight = probe_hold;
      held = probe_status;
      align_grid = ring_edge - phase_ps / 1000.0;
      align_request = 1'b1;
      fall = ring_edge - lead_ps / 1000.0;
      if (fall < ring_edge - RING_PERIOD) begin
        $display("STATUS-SWEEP point=%0d lead_ps=%0d phase_ps=%0d void=lead_beyond_the_strobe_edge", points,
                 lead_ps, phase_ps);
        continue;
      end

      strobe_rose = 1'b0;
      clocked = '0;
      clock_last = probe_clock;
      clock_watch_from = ring_edge - RING_PERIOD / 2;
      watching = 1'b1;

      // Read the words again before the reset or the edge can move them
      check = fall < ring_edge ? fall : ring_edge;
      #(check - $realtime);
      flight_late = probe_hold;
      held_late = probe_status;
      #(fall - $realtime);
      core_rst_n = 1'b0;

      // The holding word after each core_clk edge from the fall, read half a
      // period after the edge, and the ring's word half a ring period after
      // the edge
      fork
        for (int index = 0; index < RELOADS; index++) begin
          @(posedge core_clk);
          reload_time[index] = $realtime;
          #(core_period / 2);
          reload_word[index] = probe_hold;
        end
        begin
          flight_edge = flight_late;
          if (ring_edge > $realtime) begin
            #(ring_edge - $realtime);
            flight_edge = probe_hold;
          end
          #(ring_edge + RING_PERIOD / 2 - $realtime);
          result = probe_status;
          flight_after = probe_hold;
          strobe_set = strobe_rose;
          clocks_seen = clocked;
          watching = 1'b0;
        end
      join

      line = $sformatf("STATUS-SWEEP point=%0d lead_ps=%0d phase_ps=%0d ring_edge=%0d fall=%0d", points, lead_ps,
                       phase_ps, in_ps(ring_edge), in_ps(fall));
      line = {line, $sformatf(" strobe=%b flight=%b held=%b", strobe_set, flight, held)};
      line = {line, $sformatf(" flight_late=%b held_late=%b flight_edge=%b flight_after=%b", flight_late, held_late,
                              flight_edge, flight_after)};
      line = {line, $sformatf(" result=%b clocked=%b", result, clocks_seen)};
      for (int index = 0; index < RELOADS; index++) begin
        line = {line, $sformatf(" core%0d=%0d reload%0d=%b", index + 1, in_ps(reload_time[index]) - in_ps(ring_edge),
                                index + 1, reload_word[index])};
      end

      // Hold the reset, shift the next control word meanwhile, release it
      // at the drive point and start the core again
      fork
        begin
          while (reload_time[RELOADS - 1] + core_period * (RESET_CYCLES - RELOADS) > $realtime) @(posedge core_clk);
          #(drive - 0.5) core_rst_n = 1'b1;
        end
        ring_shift_run();
      join
      repeat (4) @(posedge ring_clk);
      ring_send_update();
      line = {line, $sformatf(" window=%0d:%0d void=none", in_ps(window_start), in_ps($realtime))};
      $display("%s", line);
    end
    $fclose(file);
    $display("status-sweep: %0d points done at %t", points, $realtime);
    $display("STATUS-SWEEP-RUN %s", points > 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
