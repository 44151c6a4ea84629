// Status skew window check

`timescale 1ns / 1ps

module exu_skew_window_tb;

  localparam string SYNC_NAME = "u_status_req_sync.stable";
  localparam string PAIR_NAME = "status_taken_q";
  localparam string STROBE_NAME = "status_strobe_q";

  localparam real CORE_PERIOD = 8.68;
  localparam real RING_PERIOD = 40.0;
  // The two clears land 0.2 ns apart, inside the skew of the link reset's
  // clears at the slow corner (0.23 ns)
  localparam real FORCE_LEAD = 0.1;
  localparam real RESET_LAG = 0.1;
  localparam int  RESET_CYCLES = 8;
  localparam int  TRIALS = 3;
  localparam int  WORD_SEARCH_EDGES = 40;
  localparam int  FIRST_WORD_EDGES = 16;
  localparam int  PROGRAM_BUNDLES = 64;
  localparam int  BRANCH_BUNDLE = 28;
  localparam logic [31:0] BRANCH_TO_ZERO = {6'h32, 5'd0, 1'b0, 5'd31, 15'd0};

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

  // Ring side of the status handshake
  wire [14:0] ring_status = dut.u_ring.ring_status_q;
  wire [14:0] status_hold = dut.u_ring.status_hold_q;
  wire        acknowledge = dut.u_ring.status_seen_q;
  wire        sync_flop   = dut.u_ring.u_status_req_sync.stable;
  wire        pair_flop   = dut.u_ring.status_taken_q;
  wire        strobe      = dut.u_ring.status_strobe_q;

  // Time of the last change of ring_status_q
  realtime status_change_time;

  always @(ring_status) status_change_time = $realtime;

  // Options for runs on a bad input
  bit keep_halted;
  int wanted_toggle = 1;

  // Outcome of each trial
  typedef enum {TRIAL_PASS, TRIAL_FAIL, TRIAL_VOID} verdict_t;

  typedef struct {
    string       forced;
    verdict_t    verdict;
    string       reason;
    realtime     edge_time;
    realtime     release_time;
    logic [14:0] word;
    logic [14:0] next_word;
    logic [14:0] held;
    realtime     changed_time;
    logic [14:0] port_word;
    logic [14:0] first_word;
    int          first_word_edge;
    realtime     first_word_time;
    int          samples;
  } trial_t;

  trial_t trials [TRIALS];

  function automatic void mark(ref trial_t trial, input verdict_t verdict, input string reason);
    if (trial.verdict == TRIAL_VOID) return;
    if (verdict == TRIAL_FAIL && trial.verdict == TRIAL_FAIL) return;
    trial.verdict = verdict;
    trial.reason = reason;
  endfunction

  // Program: NOP bundles with a branch back to bundle 0
  function automatic logic [31:0] program_word(int index);
    return (index == 4 * BRANCH_BUNDLE + 3) ? BRANCH_TO_ZERO : 32'h0;
  endfunction

  // AXI and ring helpers
  task automatic axi_write_program();
    @(negedge core_clk);
    s_axi_awid = 4'd3;
    s_axi_awaddr = 16'h0000;
    s_axi_awlen = 8'(4 * PROGRAM_BUNDLES - 1);
    s_axi_awsize = 3'd2;
    s_axi_awburst = 2'd1;
    s_axi_awvalid = 1'b1;
    do @(posedge core_clk); while (s_axi_awready !== 1'b1);
    @(negedge core_clk) s_axi_awvalid = 1'b0;
    for (int index = 0; index < 4 * PROGRAM_BUNDLES; index++) begin
      s_axi_wdata = program_word(index);
      s_axi_wstrb = 4'hf;
      s_axi_wlast = index == 4 * PROGRAM_BUNDLES - 1;
      s_axi_wvalid = 1'b1;
      do @(posedge core_clk); while (s_axi_wready !== 1'b1);
      @(negedge core_clk);
    end
    s_axi_wvalid = 1'b0;
    s_axi_wlast = 1'b0;
    do @(posedge core_clk); while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== 2'b00) $error("skew-window: program write answered %b", s_axi_bresp);
  endtask

  task automatic ring_command(input logic [7:0] din, input logic shift, input logic capture, input logic update);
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

  task automatic start_core();
    for (int index = 0; index < 4; index++) ring_command(index == 3 ? 8'h01 : 8'h00, 1'b1, 1'b0, 1'b0);
    ring_command(8'h00, 1'b0, 1'b0, 1'b1);
  endtask

  // Capture at the next ring edge, then shift C3, C2, C1 and C0 out
  task automatic ring_read_status(output logic [14:0] word, output realtime capture_time);
    logic [7:0] bytes [4];
    @(negedge ring_clk) ring_capture = 1'b1;
    @(posedge ring_clk) capture_time = $realtime;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    bytes[3] = ring_dout;
    for (int index = 2; index >= 0; index--) begin
      @(negedge ring_clk) bytes[index] = ring_dout;
    end
    ring_shift = 1'b0;
    word = {bytes[2][2:0], bytes[1], bytes[0][3:0]};
  endtask

  // Watchdog
  initial begin
    #200us;
    $error("skew-window: watchdog expired at %t", $realtime);
    $display("SKEW-WINDOW FAIL (watchdog expired at %0t)", $realtime);
    $finish;
  end

  // One trial: find the word, force one flop ahead of the edge, reset behind it
  // Trials 1 and 2 force a flop of the compare low, as a clear that arrives
  // early. Trial 3 makes the strobe unknown across the edge that loads the
  // word in flight, as a clear that reaches the bits at different times.
  task automatic run_trial(int index, ref trial_t trial);
    bit          found = 1'b0;
    bit          at_load;
    logic        toggle;
    logic [1:0]  flops;
    realtime     force_time;
    realtime     capture_time;
    bit          released = 1'b0;
    int          edges_after = 0;

    at_load = index == 2;
    trial.forced = index == 0 ? SYNC_NAME : index == 1 ? PAIR_NAME : STROBE_NAME;
    trial.verdict = TRIAL_PASS;
    trial.first_word_edge = -1;

    if (keep_halted) begin
      $display("skew-window: trial %0d, core left halted", index + 1);
    end else begin
      $display("skew-window: trial %0d, starting the core at bundle 0", index + 1);
      start_core();
    end

    // Wait for a word loaded and acknowledged with the wanted toggle
    for (int edge_count = 0; edge_count < WORD_SEARCH_EDGES && !found; edge_count++) begin
      logic previous;
      previous = acknowledge;
      @(negedge ring_clk);
      if (acknowledge === previous) continue;
      toggle = acknowledge;
      trial.word = ring_status;
      $display("skew-window: word 0x%04h loaded and acknowledged at %t, toggle %b",
               trial.word, $realtime - RING_PERIOD / 2, toggle);
      if (!keep_halted && trial.word[0] !== 1'b0) continue;
      found = toggle === 1'(wanted_toggle);
    end
    if (!found) begin
      mark(trial, TRIAL_VOID, $sformatf("no word from the running core with toggle %0d in %0d ring edges",
                                        wanted_toggle, WORD_SEARCH_EDGES));
      return;
    end

    // Wait for the strobe of the next word, which loads at the edge after it
    if (at_load) begin
      found = 1'b0;
      for (int edge_count = 0; edge_count < WORD_SEARCH_EDGES && !found; edge_count++) begin
        @(negedge ring_clk);
        found = strobe === 1'b1;
      end
      if (!found) begin
        mark(trial, TRIAL_VOID, $sformatf("%s was not set in %0d ring edges after W", STROBE_NAME, WORD_SEARCH_EDGES));
        return;
      end
    end

    // Force ahead of the next ring edge
    #(RING_PERIOD / 2 - FORCE_LEAD);
    force_time = $realtime;
    flops = {sync_flop, pair_flop};
    trial.next_word = status_hold;
    if (at_load && strobe !== 1'b1) begin
      mark(trial, TRIAL_VOID, $sformatf("%s held %b at the forced edge, not 1", STROBE_NAME, strobe));
    end
    if (!at_load && flops !== 2'b11) begin
      mark(trial, TRIAL_VOID, $sformatf("%s and %s held %b/%b at the forced edge, not 1/1",
                                        SYNC_NAME, PAIR_NAME, flops[1], flops[0]));
    end
    if (trial.next_word === trial.word) begin
      mark(trial, TRIAL_VOID, $sformatf("the next word W' equals W (0x%04h), so a load could not be seen",
                                        trial.word));
    end
    $display("skew-window: forcing %s %s at %t, flops %b/%b, W 0x%04h, W' 0x%04h in status_hold_q",
             trial.forced, at_load ? "unknown" : "low", force_time, flops[1], flops[0], trial.word, trial.next_word);
    case (index)
      0: force dut.u_ring.u_status_req_sync.stable = 1'b0;
      1: force dut.u_ring.status_taken_q = 1'b0;
      default: force dut.u_ring.status_strobe_q = 1'bx;
    endcase

    @(posedge ring_clk);
    trial.edge_time = $realtime;
    if (trial.edge_time - force_time > 2 * FORCE_LEAD) begin
      mark(trial, TRIAL_VOID, $sformatf("the ring edge came %0.3f ns after the force, not %0.3f ns",
                                        trial.edge_time - force_time, FORCE_LEAD));
    end
    if (status_hold !== trial.next_word) begin
      mark(trial, TRIAL_VOID, $sformatf("status_hold_q changed to 0x%04h inside the window", status_hold));
    end

    // Assert the core reset just behind the edge, then let the reset hold the flops
    #RESET_LAG;
    core_rst_n = 1'b0;
    $display("skew-window: ring edge at %t, core_rst_n asserted at %t", trial.edge_time, $realtime);
    #RESET_LAG;
    release dut.u_ring.u_status_req_sync.stable;
    release dut.u_ring.status_taken_q;

    // Leave the strobe at its cleared value, since the reset's edge has passed
    if (at_load) begin
      force dut.u_ring.status_strobe_q = 1'b0;
      release dut.u_ring.status_strobe_q;
    end

    // The unknown strobe may keep W or load W', but only whole
    trial.held = ring_status;
    if (at_load) begin
      if (^ring_status === 1'bx) begin
        mark(trial, TRIAL_FAIL, $sformatf("ring_status_q took unknown bits, %b", ring_status));
      end else if (ring_status !== trial.word && ring_status !== trial.next_word) begin
        mark(trial, TRIAL_FAIL, $sformatf("ring_status_q took 0x%04h, a mix of W and W'", ring_status));
      end
      $display("skew-window: ring_status_q holds 0x%04h after the edge (%s)", ring_status,
               ring_status === trial.word ? "W kept" : ring_status === trial.next_word ? "W' loaded" : "neither");
    end else if (ring_status !== trial.word) begin
      mark(trial, TRIAL_FAIL, $sformatf("ring_status_q loaded 0x%04h at the edge", ring_status));
    end
    trial.changed_time = -1;
    trial.samples = 0;
    fork

      // Hold the reset for its minimum length, then release it
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
        trial.release_time = $realtime;
        released = 1'b1;
        $display("skew-window: core_rst_n released at %t", trial.release_time);
      end

      // Read the status through the ring, captured during the reset
      begin
        ring_read_status(trial.port_word, capture_time);
        $display("skew-window: ring capture at %t read 0x%04h", capture_time, trial.port_word);
      end

      // Compare ring_status_q with the word after the edge at every ring cycle until the next word is loaded
      begin
        forever begin
          @(negedge ring_clk);
          if (released && acknowledge === 1'b1) begin
            trial.first_word = ring_status;
            trial.first_word_edge = edges_after;
            trial.first_word_time = $realtime - RING_PERIOD / 2;
            break;
          end
          trial.samples++;
          if (ring_status !== trial.held && trial.changed_time < 0) begin
            trial.held = ring_status;
            trial.changed_time = status_change_time;
          end
          if (edges_after >= FIRST_WORD_EDGES) break;
          @(posedge ring_clk);
          if (released) edges_after++;
        end
      end

    join

    if (capture_time > trial.release_time) begin
      mark(trial, TRIAL_FAIL, $sformatf("the capture at %0t came after the reset's release", capture_time));
    end
    if (trial.changed_time >= 0) begin
      mark(trial, TRIAL_FAIL, $sformatf("ring_status_q loaded 0x%04h at %0t", trial.held, trial.changed_time));
      $display("skew-window: ring_status_q loaded 0x%04h at %t during the reset", trial.held, trial.changed_time);
    end
    if (trial.port_word !== trial.held) begin
      mark(trial, TRIAL_FAIL, $sformatf("the ring read 0x%04h", trial.port_word));
    end
    if (trial.first_word_edge < 0) begin
      mark(trial, TRIAL_FAIL, $sformatf("no word loaded within %0d ring edges of the release", FIRST_WORD_EDGES));
      return;
    end
    if (trial.changed_time < 0) begin
      $display("skew-window: ring_status_q held 0x%04h in all %0d samples up to the first word after the release",
               trial.held, trial.samples);
    end
    $display("skew-window: first word after the release, 0x%04h, loaded at %t, ring edge %0d after core_rst_n rose",
             trial.first_word, trial.first_word_time, trial.first_word_edge);
  endtask

  function automatic string summary(trial_t trial);
    string text;
    text = $sformatf("%s forced at %0t, ring edge at %0t, reset until %0t: W 0x%04h, W' 0x%04h, ring_status_q held 0x%04h, ring read 0x%04h",
                     trial.forced, trial.edge_time - FORCE_LEAD, trial.edge_time, trial.release_time,
                     trial.word, trial.next_word, trial.held, trial.port_word);
    if (trial.first_word_edge >= 0) begin
      text = {text, $sformatf(", next word at %0t", trial.first_word_time)};
    end
    if (trial.verdict != TRIAL_PASS) text = {text, " (", trial.reason, ")"};
    return text;
  endfunction

  initial begin
    int    failed;
    int    void_trials;
    string details;

    $timeformat(-9, 3, " ns", 0);
    keep_halted = $test$plusargs("keep_halted");
    void'($value$plusargs("toggle=%d", wanted_toggle));
    $display("skew-window: compare flops %s and %s, strobe %s", SYNC_NAME, PAIR_NAME, STROBE_NAME);

    // Reset both domains after time zero
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES * 2) @(posedge core_clk);
    repeat (4) @(posedge ring_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    $display("skew-window: loading a loop of %0d bundles", BRANCH_BUNDLE + 4);
    axi_write_program();

    // Trials: one forces each flop of the compare, one the strobe
    for (int index = 0; index < TRIALS; index++) begin
      run_trial(index, trials[index]);
      if (trials[index].verdict == TRIAL_VOID) void_trials++;
      if (trials[index].verdict == TRIAL_FAIL) failed++;
      details = {details, index ? "; " : "", summary(trials[index])};
    end

    if (void_trials != 0) begin
      $error("skew-window: %0d of %0d trials void", void_trials, TRIALS);
      $display("SKEW-WINDOW VOID (%s)", details);
    end else if (failed != 0) begin
      $error("skew-window: %0d of %0d trials failed", failed, TRIALS);
      $display("SKEW-WINDOW FAIL (%s)", details);
    end else begin
      $display("SKEW-WINDOW PASS (%s)", details);
    end
    $finish;
  end

endmodule
