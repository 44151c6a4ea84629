// Control word at a ring reset

`timescale 1ns / 1ps

module exu_control_window_tb;

  import exu_isa_pkg::*;

  localparam real CORE_PERIOD = 8.68;
  localparam real RING_PERIOD = 40.0;
  // The late clear trails the others by 0.6 ns, about half of the 1.12 ns
  // between the first and the last clear of the core end at the slow corner
  localparam real CLEAR_LAG = 0.6;
  // The leads span one core_clk period, from 1.02 ns after E0 to 0.99 ns
  // after E1. The grid stays 10 ps off the edge and off the end of the late
  // clear, because the simulator may order a fall and an edge at the same
  // time either way.
  localparam real FIRST_LEAD = 7.66;
  localparam real LEAD_STEP = 0.025;
  localparam int  LEADS = 347;
  localparam int  LOOP_BRANCH = 12;
  localparam int  LOOP_BUNDLES = LOOP_BRANCH + 4;
  localparam int  START_BUNDLE = 'h155;
  localparam int  START_BUNDLES = 6;
  localparam int  RING_RESET_CYCLES = 3;
  localparam int  RELEASE_EDGES = 3;
  localparam int  MASTER_WAIT_CYCLES = 4;
  localparam int  WORD_WAIT_EDGES = 60;
  localparam int  STATE_WAIT_CYCLES = 40;
  localparam int  IDLE_CYCLES = 6;

  localparam int  LATE_VALID = 1;
  localparam int  LATE_RUN = 2;
  localparam int  SETS = 3;
  localparam int  LATE_SETS [SETS] = '{LATE_VALID, LATE_RUN, LATE_VALID | LATE_RUN};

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
  // The ring clock starts 13 ns late so that its edges wander against the core's.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #13;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  realtime core_edge_time;

  always @(posedge core_clk) core_edge_time = $realtime;

  // Late clear of the core end
  // Watch the reset pin of the core end's request synchronizer. Its net also
  // clears control_seen_q and the ctrl_*_q registers, core_link_reset_n in the
  // released RTL and core_control_reset_n in the mended one, so one name fits
  // both. Each clear checks below that the net did clear those registers.
  wire control_reset_n = dut.u_ring.u_control_req_sync.rst_n;

  int      late_mask;
  bit      clear_armed;
  bit      clear_pending;
  int      clears_seen;
  int      clears_at_edge;
  int      clears_between_edges;
  realtime fall_seen_time = -1;
  realtime late_clear_time = -1;
  string   model_error;

  always @(negedge control_reset_n) begin
    if (clear_armed) delay_clear();
  end

  // Hold the late registers at their old value, then clear them as the reset does
  // The registers' own clear runs as a nonblocking assignment, so the force,
  // taken in the same step, keeps the value from before the clear.
  task automatic delay_clear();
    logic       valid;
    logic       run;
    logic [3:0] others;

    valid = dut.u_ring.ctrl_valid_q;
    run = dut.u_ring.ctrl_run_q;
    fall_seen_time = $realtime;
    clears_seen++;
    if ($realtime == core_edge_time) clears_at_edge++;
    else clears_between_edges++;
    clear_pending = 1'b1;

    if (late_mask & LATE_VALID) begin
      if (valid === 1'b1) force dut.u_ring.ctrl_valid_q = 1'b1;
      else force dut.u_ring.ctrl_valid_q = 1'b0;
    end
    if (late_mask & LATE_RUN) begin
      if (run === 1'b1) force dut.u_ring.ctrl_run_q = 1'b1;
      else force dut.u_ring.ctrl_run_q = 1'b0;
    end

    // Check the clear of the other registers
    #(CLEAR_LAG / 2);
    others = {dut.u_ring.u_control_req_sync.meta, dut.u_ring.u_control_req_sync.stable,
              dut.u_ring.control_seen_q, dut.u_ring.ctrl_clear_q};
    if (others !== '0 || dut.u_ring.ctrl_start_q !== '0 || dut.u_ring.ctrl_spare_q !== '0
        || ((late_mask & LATE_VALID) ? dut.u_ring.ctrl_valid_q !== valid : dut.u_ring.ctrl_valid_q !== 1'b0)
        || ((late_mask & LATE_RUN) ? dut.u_ring.ctrl_run_q !== run : dut.u_ring.ctrl_run_q !== 1'b0)) begin
      if (model_error == "") begin
        model_error = $sformatf({"the reset at u_control_req_sync.rst_n did not clear the core end as modelled,",
                                 " sync %b%b seen %b valid %b run %b clear %b start 0x%03h spare %b"},
                                others[3], others[2], others[1], dut.u_ring.ctrl_valid_q, dut.u_ring.ctrl_run_q,
                                others[0], dut.u_ring.ctrl_start_q, dut.u_ring.ctrl_spare_q);
      end
    end

    // Clear the late registers
    #(CLEAR_LAG / 2);
    if (control_reset_n !== 1'b0 && model_error == "") begin
      model_error = $sformatf("the reset rose again within %0.2f ns of its fall", CLEAR_LAG);
    end
    late_clear_time = $realtime;
    if (late_mask & LATE_VALID) begin
      force dut.u_ring.ctrl_valid_q = 1'b0;
      release dut.u_ring.ctrl_valid_q;
    end
    if (late_mask & LATE_RUN) begin
      force dut.u_ring.ctrl_run_q = 1'b0;
      release dut.u_ring.ctrl_run_q;
    end
    clear_pending = 1'b0;
  endtask

  // Catch a clear of the core end by another net
  // Apart from the late clear, these registers change only at a core_clk edge
  // or as the watched reset falls. A change at any other time means that the
  // model holds the wrong registers back.
  always @(dut.u_ring.control_seen_q, dut.u_ring.ctrl_valid_q, dut.u_ring.ctrl_run_q, dut.u_ring.ctrl_clear_q,
           dut.u_ring.ctrl_start_q, dut.u_ring.ctrl_spare_q) begin
    if (clear_armed && $realtime != core_edge_time && $realtime != fall_seen_time && $realtime != late_clear_time
        && model_error == "") begin
      model_error = $sformatf("the core end's registers changed at %0t, off a core_clk edge and off the reset's fall",
                              $realtime);
    end
  end

  // Bundles issued and the run state
  bit      recording;
  bit      must_run;
  int      issued [$];
  realtime halt_time;

  always @(posedge core_clk) begin
    if (recording) begin
      if (dut.u_fetch.issue === 1'b1) issued.push_back(int'(dut.u_fetch.d_pc));
      if (must_run && dut.u_fetch.running !== 1'b1 && halt_time < 0) halt_time = $realtime;
    end
  end

  // Word that fetch sees at E1
  realtime    first_edge_time;
  logic       first_edge_valid;
  logic       first_edge_run;
  logic [8:0] first_edge_start;
  bit         first_edge_pending;

  task automatic watch_first_edge();
    @(posedge core_clk);
    first_edge_time = $realtime;
    first_edge_valid = dut.u_fetch.ctrl_valid;
    first_edge_run = dut.u_fetch.ctrl_run;
    first_edge_start = dut.u_fetch.ctrl_start;
    first_edge_pending = clear_pending;
  endtask

  // AXI write burst
  task automatic axi_write(logic [15:0] address, logic [31:0] words [$]);
    @(negedge core_clk);
    s_axi_awid = 4'd2;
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
    if (s_axi_bresp !== 2'b00) begin
      model_error = $sformatf("the program write at 0x%04h was answered %b", address, s_axi_bresp);
    end
  endtask

  task automatic write_image(program_image image, int first, int last);
    logic [31:0] words [$];
    for (int address = first; address <= last; address++) begin
      for (int slot = 0; slot < 4; slot++) words.push_back(image.words[address][32 * slot +: 32]);
    end
    axi_write(16'(16 * first), words);
  endtask

  // Load the loop at bundle 0 and the halting bundles at START_BUNDLE
  task automatic load_programs();
    program_image image;
    image = new(0);
    image.fill(LOOP_BRANCH);
    void'(image.put(nop(), nop(), nop(), br(C_ALWAYS, 0)));
    image.fill(3);
    image.org(START_BUNDLE);
    image.fill(2);
    void'(image.put(nop(), nop(), nop(), halt()));
    image.fill(3);
    write_image(image, 0, LOOP_BUNDLES - 1);
    write_image(image, START_BUNDLE, START_BUNDLE + START_BUNDLES - 1);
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

  task automatic ring_idle(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Shift C3 first, so that C0 ends next to ring_din
  task automatic ring_shift_word(logic run, logic clear, int start);
    logic [7:0] bytes [4];
    bytes = '{{6'd0, clear, run}, 8'(start), {7'd0, 1'(start >> 8)}, 8'd0};
    for (int index = 3; index >= 0; index--) ring_command(bytes[index], 1'b1, 1'b0, 1'b0);
  endtask

  task automatic ring_write(logic run, logic clear, int start);
    ring_shift_word(run, clear, start);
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

  // Bring the core to the state of the case
  task automatic prepare_core(bit running_case, output string problem);
    problem = "";
    if (running_case && dut.u_fetch.running !== 1'b1) ring_write(1'b1, 1'b0, 0);
    if (!running_case && dut.u_fetch.running !== 1'b0) ring_write(1'b0, 1'b0, 0);
    for (int cycle = 0; cycle < STATE_WAIT_CYCLES && dut.u_fetch.running !== running_case; cycle++) begin
      @(negedge ring_clk);
    end
    if (dut.u_fetch.running !== running_case) begin
      problem = $sformatf("the core was not %s before the word", running_case ? "running" : "halted");
    end

    // Let the handshake go idle, so that the word is sent at its update
    ring_idle(IDLE_CYCLES);
  endtask

  // Results
  typedef struct {
    int points;
    int failed;
    int voided;
    int pending;
    int kept;
    int started;
    real highest_failing;
    real lowest_failing;
  } tally_t;

  tally_t tallies [SETS][2];
  string  first_failure [SETS][2];
  int     total_points;
  int     total_failed;
  int     total_void;

  function automatic string late_name(int mask);
    case (mask)
      LATE_VALID: return "ctrl_valid_q";
      LATE_RUN:   return "ctrl_run_q";
      default:    return "ctrl_valid_q and ctrl_run_q";
    endcase
  endfunction

  function automatic string case_name(bit running_case);
    return running_case ? "running core" : "halted core";
  endfunction

  // Run one point, with ring_rst_n falling lead ns before E1
  task automatic run_point(int set_index, bit running_case, real lead);
    string       where;
    string       problem;
    string       failure;
    string       outcome;
    bit          found;
    realtime     e0_time;
    realtime     fall_time;
    realtime     edge_error;
    int          issued_at_rise;
    int          clears_before;
    logic [31:0] status;

    where = $sformatf("%s, %s late, lead %0.3f ns", case_name(running_case), late_name(LATE_SETS[set_index]), lead);
    failure = "";
    outcome = "";
    model_error = "";
    late_mask = LATE_SETS[set_index];

    prepare_core(running_case, problem);

    // Send RUN=1 with START at the start bundle, and CLEAR on a running core
    ring_shift_word(1'b1, running_case, START_BUNDLE);
    issued.delete();
    halt_time = -1;
    must_run = running_case;
    recording = 1'b1;
    first_edge_time = -1;
    clears_before = clears_seen;

    // Update by hand, since the word reaches the core before the command's second ring edge
    @(negedge ring_clk) ring_update = 1'b1;
    fork
      @(negedge ring_clk) ring_update = 1'b0;
    join_none

    // Wait for ctrl_valid_q, which rises at E0
    found = 1'b0;
    fork
      begin
        fork
          begin
            @(posedge dut.u_ring.ctrl_valid_q);
            found = 1'b1;
          end
          repeat (WORD_WAIT_EDGES) @(posedge core_clk);
        join_any
        disable fork;
      end
    join
    e0_time = $realtime;
    if (!found && problem == "") problem = $sformatf("ctrl_valid_q did not rise within %0d core edges", WORD_WAIT_EDGES);
    if (found && e0_time != core_edge_time && problem == "") problem = "ctrl_valid_q rose off a core_clk edge";

    // Assert the ring reset lead ns before E1
    fork
      watch_first_edge();
    join_none
    fall_time = e0_time + CORE_PERIOD - lead;
    #(fall_time - $realtime);
    ring_rst_n = 1'b0;

    // Hold it for its minimum length, then rise 1 ns after a ring edge
    #(RING_RESET_CYCLES * RING_PERIOD);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    issued_at_rise = issued.size();

    // Wait out the release and the ring master's 4 cycles, then read the first word after it
    repeat (RELEASE_EDGES + MASTER_WAIT_CYCLES) @(posedge ring_clk);
    ring_read(status);
    recording = 1'b0;

    // Judge the model
    if (problem == "" && model_error != "") problem = model_error;
    if (problem == "" && clears_seen - clears_before != 1) begin
      problem = $sformatf("the core end was cleared %0d times, not once", clears_seen - clears_before);
    end
    edge_error = first_edge_time - e0_time - CORE_PERIOD;
    if (problem == "" && (edge_error > 0.001 || edge_error < -0.001)) begin
      problem = $sformatf("E1 came at %0t, not one core_clk period after E0 at %0t", first_edge_time, e0_time);
    end

    // Judge the core
    if (^status === 1'bx) failure = $sformatf("the status read 0x%08h has unknown bits", status);
    if (running_case) begin
      foreach (issued[index]) begin
        if (issued[index] >= LOOP_BUNDLES && failure == "") begin
          failure = $sformatf("bundle 0x%03h issued, outside the loop", issued[index]);
        end
      end
      if (halt_time >= 0 && failure == "") failure = $sformatf("the core halted at %0t", halt_time);
      if (issued.size() == issued_at_rise && failure == "") failure = "no bundle issued after the release";
      if (status[0] !== 1'b0 && failure == "") failure = $sformatf("the ring read HALTED in 0x%08h", status);
      outcome = halt_time < 0 ? "kept running" : "halted";
    end else begin
      if (issued.size() == 0) begin
        outcome = "kept halted";
      end else begin
        outcome = $sformatf("started at 0x%03h", issued[0]);
        if (issued[0] != START_BUNDLE && failure == "") failure = $sformatf("the core started at 0x%03h", issued[0]);
        foreach (issued[index]) begin
          if ((issued[index] < START_BUNDLE || issued[index] >= START_BUNDLE + START_BUNDLES) && failure == "") begin
            failure = $sformatf("bundle 0x%03h issued after the start", issued[index]);
          end
        end
      end
      if (dut.u_fetch.running !== 1'b0 && failure == "") failure = "the core was still running at the read";
      if (status[0] !== 1'b1 && failure == "") failure = $sformatf("the ring read no HALTED in 0x%08h", status);
    end

    // Count and report
    tallies[set_index][running_case].points++;
    total_points++;
    if (first_edge_pending) tallies[set_index][running_case].pending++;
    $display("control-window: %s: E1 saw valid %b run %b start 0x%03h%s, %0d bundles issued, %s%s",
             where, first_edge_valid, first_edge_run, first_edge_start,
             first_edge_pending ? " with a late clear pending" : "", issued.size(), outcome,
             problem != "" ? {", VOID (", problem, ")"} : failure != "" ? {", FAIL (", failure, ")"} : "");
    if (problem != "") begin
      tallies[set_index][running_case].voided++;
      total_void++;
      if (first_failure[set_index][running_case] == "") begin
        first_failure[set_index][running_case] = {where, ": void, ", problem};
      end
    end else if (failure != "") begin
      if (tallies[set_index][running_case].failed == 0) tallies[set_index][running_case].highest_failing = lead;
      tallies[set_index][running_case].lowest_failing = lead;
      tallies[set_index][running_case].failed++;
      total_failed++;
      if (first_failure[set_index][running_case] == "") begin
        first_failure[set_index][running_case] = {where, ": ", failure};
      end
    end else if (outcome == "kept halted" || running_case) begin
      tallies[set_index][running_case].kept++;
    end else begin
      tallies[set_index][running_case].started++;
    end
  endtask

  // List the first failing point of each set and case
  function automatic string first_failures();
    string text;
    for (int set_index = 0; set_index < SETS; set_index++) begin
      for (int running_case = 1; running_case >= 0; running_case--) begin
        if (first_failure[set_index][running_case] == "") continue;
        text = {text, text == "" ? "" : "; ", first_failure[set_index][running_case]};
      end
    end
    return text;
  endfunction

  // Watchdog
  initial begin
    #10ms;
    $error("control-window: watchdog expired at %t", $realtime);
    $display("CONTROL-WINDOW FAIL (watchdog expired at %0t after %0d points)", $realtime, total_points);
    $finish;
  end

  initial begin
    int    kept_running;
    int    kept_halted;
    int    started;
    int    pending;
    string counts;

    $timeformat(-9, 3, " ns", 0);
    $display("control-window: core end watched at u_control_req_sync.rst_n, late clear %0.2f ns", CLEAR_LAG);

    // Reset both domains after time zero
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    repeat (4) @(posedge ring_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    $display("control-window: loading a loop of %0d bundles at 0 and a halt at 0x%03h", LOOP_BUNDLES, START_BUNDLE + 2);
    load_programs();
    if (model_error != "") begin
      $display("CONTROL-WINDOW FAIL (%s)", model_error);
      $finish;
    end

    // Sweep each late set on a running and on a halted core
    clear_armed = 1'b1;
    for (int set_index = 0; set_index < SETS; set_index++) begin
      for (int running_case = 1; running_case >= 0; running_case--) begin
        tally_t tally;
        string  failed_leads;
        $display("control-window: %s, %s late, leads %0.3f ns down to %0.3f ns", case_name(running_case),
                 late_name(LATE_SETS[set_index]), FIRST_LEAD, FIRST_LEAD - (LEADS - 1) * LEAD_STEP);
        for (int index = 0; index < LEADS; index++) run_point(set_index, running_case, FIRST_LEAD - index * LEAD_STEP);
        tally = tallies[set_index][running_case];
        failed_leads = tally.failed == 0 ? "" :
                       $sformatf(" at leads %0.3f ns down to %0.3f ns", tally.highest_failing, tally.lowest_failing);
        $display("control-window: %s, %s late: %0d points, %0d failed%s, %0d void, %s %0d%s, late clear pending at E1 in %0d",
                 case_name(running_case), late_name(LATE_SETS[set_index]), tally.points, tally.failed, failed_leads,
                 tally.voided, running_case ? "kept running" : "kept halted", tally.kept,
                 running_case ? "" : $sformatf(", started at 0x%03h %0d", START_BUNDLE, tally.started), tally.pending);
        kept_running += running_case ? tally.kept : 0;
        kept_halted += running_case ? 0 : tally.kept;
        started += tally.started;
        pending += tally.pending;
      end
    end
    clear_armed = 1'b0;
    $display("control-window: sweep ended at %t", $realtime);

    // Verdict
    counts = $sformatf({"%0d points, running core kept running at %0d, halted core kept halted at %0d and started",
                        " at 0x%03h at %0d, late clear pending at E1 in %0d, core end cleared at a core_clk edge",
                        " %0d times and between edges %0d times"},
                       total_points, kept_running, kept_halted, START_BUNDLE, started, pending,
                       clears_at_edge, clears_between_edges);
    if (total_points == 0) begin
      $error("control-window: no point judged");
      $display("CONTROL-WINDOW FAIL (no point judged)");
    end else if (total_failed != 0 || total_void != 0) begin
      $error("control-window: %0d failed and %0d void of %0d points", total_failed, total_void, total_points);
      $display("CONTROL-WINDOW FAIL (%0d failed and %0d void of %s. First of each: %s)", total_failed, total_void,
               counts, first_failures());
    end else begin
      $display("CONTROL-WINDOW PASS (%s)", counts);
    end
    $finish;
  end

endmodule
