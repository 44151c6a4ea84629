// Register ring and handshakes

module exu_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_din,
  input  logic       ring_shift,
  input  logic       ring_capture,
  input  logic       ring_update,
  output logic [7:0] ring_dout,

  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       scan_mode,
  input  logic       scan_en,

  output logic       ctrl_valid,
  output logic       ctrl_run,
  output logic       ctrl_clear,
  output logic [8:0] ctrl_start,
  output logic [3:0] ctrl_spare,

  input  logic       status_halted,
  input  logic       status_collide,
  input  logic       status_wport,
  input  logic       status_in_empty,
  input  logic       status_out_full,
  input  logic       status_run_pending,
  input  logic [8:0] status_pc,
  input  logic [3:0] status_spare
);

  localparam int CONTROL_BITS = 15;
  localparam int STATUS_BITS  = 15;

  logic                    ring_reset_n;
  logic                    ring_link_reset_n;
  logic                    core_link_reset_n;
  logic                    core_control_reset_n;
  logic                    link_reset_in_n;
  logic                    unused_ring_early_n;
  logic                    unused_ring_link_early_n;
  logic                    unused_core_link_early_n;
  logic                    unused_core_control_early_n;

  logic [7:0]              chain_q [4];
  logic [CONTROL_BITS-1:0] chain_control;
  logic [STATUS_BITS-1:0]  ring_status_q;
  logic [3:0]              ring_status_spare_q;

  logic [3:0]              control_spare_q;
  logic                    control_run_q;
  logic                    control_clear_q;
  logic [8:0]              control_start_q;
  logic [CONTROL_BITS-1:0] control_word;

  logic [3:0]              control_hold_spare_q;
  logic [10:0]             control_hold_q;
  logic                    control_req_q;
  logic                    control_ack_sync;
  logic                    control_pending_q;
  logic                    control_idle;
  logic                    control_send_new;
  logic                    control_send_pending;

  logic                    control_req_sync;
  logic                    control_seen_q;
  logic                    ctrl_valid_q;
  logic                    ctrl_run_q;
  logic                    ctrl_clear_q;
  logic [8:0]              ctrl_start_q;
  logic [3:0]              ctrl_spare_q;

  logic [3:0]              status_hold_spare_q;
  logic [STATUS_BITS-1:0]  status_hold_q;
  logic                    status_req_q;
  logic                    status_load;
  logic                    status_hold_clk;
  logic                    status_ack_sync;
  logic                    status_req_sync;
  logic                    status_taken_q;
  logic                    status_strobe_q;
  logic                    status_clk;
  logic                    status_seen_q;

  // Ring domain reset
  exu_reset_sync #(.SYNC_ASSERT(1'b0)) u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .early_n   (unused_ring_early_n),
    .rst_n     (ring_reset_n)
  );

  // Reset both ends of each handshake from either port, so that a reset of one
  // domain alone can never leave a toggle half sent.
  assign link_reset_in_n = ring_rst_n && core_rst_n;

  exu_reset_sync #(.SYNC_ASSERT(1'b0)) u_ring_link_reset (
    .clk       (ring_clk),
    .rst_in_n  (link_reset_in_n),
    .scan_mode (scan_mode),
    .early_n   (unused_ring_link_early_n),
    .rst_n     (ring_link_reset_n)
  );

  exu_reset_sync #(.SYNC_ASSERT(1'b0)) u_core_link_reset (
    .clk       (core_clk),
    .rst_in_n  (link_reset_in_n),
    .scan_mode (scan_mode),
    .early_n   (unused_core_link_early_n),
    .rst_n     (core_link_reset_n)
  );

  // The core end of the control handshake takes the same assertion one edge
  // later, at the first core_clk edge that sees it. One register decides that
  // edge, so the assertion never changes, between edges, a signal that the
  // running core takes. A word that reached the core end before that edge is
  // taken whole; a word loaded at that edge is cleared before the core acts
  // on it. The ring end is cleared at once by the ring link reset, with
  // ring_clk stopped too, so that no reset leaves a toggle behind that the
  // core end, released in core_clk alone, would take as a new word.
  exu_reset_sync #(.SYNC_ASSERT(1'b0), .SAMPLE_ASSERT(1'b1)) u_core_control_reset (
    .clk       (core_clk),
    .rst_in_n  (link_reset_in_n),
    .scan_mode (scan_mode),
    .early_n   (unused_core_control_early_n),
    .rst_n     (core_control_reset_n)
  );

  // Chain: capture, then shift
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      for (int i = 0; i < 4; i++) begin
        chain_q[i] <= '0;
      end
    end else if (ring_capture) begin
      chain_q[0] <= {ring_status_spare_q, ring_status_q[3:0]};
      chain_q[1] <= ring_status_q[11:4];
      chain_q[2] <= {5'd0, ring_status_q[14:13], ring_status_q[12]};
      chain_q[3] <= '0;
    end else if (ring_shift) begin
      chain_q[0] <= ring_din;
      chain_q[1] <= chain_q[0];
      chain_q[2] <= chain_q[1];
      chain_q[3] <= chain_q[2];
    end
  end

  assign ring_dout = chain_q[3];

  // Control fields of the chain
  assign chain_control = {chain_q[0][7:4], chain_q[2][0], chain_q[1], chain_q[0][1:0]};

  // Control bytes
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      control_spare_q <= '0;
      control_start_q <= '0;
      control_clear_q <= 1'b0;
      control_run_q   <= 1'b0;
    end else if (ring_update) begin
      {control_spare_q, control_start_q, control_clear_q, control_run_q} <= chain_control;
    end
  end

  assign control_word = {control_spare_q, control_start_q, control_clear_q, control_run_q};

  // Send control, merging updates made while a word is in transit
  exu_sync u_control_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_link_reset_n),
    .d     (control_seen_q),
    .q     (control_ack_sync)
  );

  assign control_idle         = control_ack_sync == control_req_q;
  assign control_send_new     = ring_update && control_idle;
  assign control_send_pending = control_pending_q && control_idle && !ring_update;

  always_ff @(posedge ring_clk or negedge ring_link_reset_n) begin
    if (!ring_link_reset_n) begin
      control_req_q     <= 1'b0;
      control_pending_q <= 1'b0;
    end else begin
      if (control_send_new || control_send_pending) begin
        control_req_q     <= !control_req_q;
        control_pending_q <= 1'b0;
      end else if (ring_update) begin
        control_pending_q <= 1'b1;
      end
    end
  end

  // The core end reads the held word only where a toggle has arrived, and
  // every toggle loads it at its own edge. While the ring link reset holds
  // the ring end, no toggle leaves, so a load that the clear disturbs there
  // is never acted on.
  always_ff @(posedge ring_clk) begin
    if (control_send_new) begin
      {control_hold_spare_q, control_hold_q} <= chain_control;
    end else if (control_send_pending) begin
      {control_hold_spare_q, control_hold_q} <= control_word;
    end
  end

  // Receive control in the core domain
  exu_sync u_control_req_sync (
    .clk   (core_clk),
    .rst_n (core_control_reset_n),
    .d     (control_req_q),
    .q     (control_req_sync)
  );

  always_ff @(posedge core_clk or negedge core_control_reset_n) begin
    if (!core_control_reset_n) begin
      control_seen_q <= 1'b0;
      ctrl_valid_q   <= 1'b0;
      ctrl_spare_q   <= '0;
      ctrl_start_q   <= '0;
      ctrl_clear_q   <= 1'b0;
      ctrl_run_q     <= 1'b0;
    end else begin
      control_seen_q <= control_req_sync;
      ctrl_valid_q   <= control_req_sync != control_seen_q;
      if (control_req_sync != control_seen_q) begin
        {ctrl_spare_q, ctrl_start_q, ctrl_clear_q, ctrl_run_q} <= {control_hold_spare_q, control_hold_q};
      end
    end
  end

  assign ctrl_valid = ctrl_valid_q;
  assign ctrl_run   = ctrl_run_q;
  assign ctrl_clear = ctrl_clear_q;
  assign ctrl_start = ctrl_start_q;
  assign ctrl_spare = ctrl_spare_q;

  // Send status continuously from the core domain
  exu_sync u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_link_reset_n),
    .d     (status_seen_q),
    .q     (status_ack_sync)
  );

  always_ff @(posedge core_clk or negedge core_link_reset_n) begin
    if (!core_link_reset_n) begin
      status_req_q <= 1'b0;
    end else if (status_ack_sync == status_req_q) begin
      status_req_q <= !status_req_q;
    end
  end

  // Freeze the word in flight from the moment the core link reset asserts, so
  // that the ring can only ever load it as it was sent. The synchronizer's
  // flop closes the holding register's clock gate ahead of the compare, whose
  // inputs clear one flop later on the same net. The gate's latch, not a data
  // pin, takes the reset's fall, so the holding register loads whole or not.
  assign status_load = status_ack_sync == status_req_q && core_link_reset_n;

  exu_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold_spare_q <= status_spare;
    status_hold_q       <= {status_run_pending, status_out_full, status_pc, status_in_empty, status_wport, status_collide, status_halted};
  end

  // Receive status in the ring domain
  exu_sync u_status_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_link_reset_n),
    .d     (status_req_q),
    .q     (status_req_sync)
  );

  // Take the toggle, then strobe the load from a register, so that reset skew
  // between the flops of the compare can never load a word. The strobe clears
  // to the value that holds the status word. The acknowledge leaves at the
  // edge that loads the word, two ring edges after the toggle is synchronized.
  always_ff @(posedge ring_clk or negedge ring_link_reset_n) begin
    if (!ring_link_reset_n) begin
      status_taken_q  <= 1'b0;
      status_strobe_q <= 1'b0;
      status_seen_q   <= 1'b0;
    end else begin
      status_taken_q  <= status_req_sync;
      status_strobe_q <= status_req_sync != status_taken_q;
      status_seen_q   <= status_taken_q;
    end
  end

  // Clock the status word only at the edge that the strobe opens. The gate's
  // latch takes the strobe once for every bit, so a core reset that clears
  // the strobe next to that edge leaves the whole word either kept or loaded.
  exu_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_strobe_q),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // Load the word at the edge that acknowledges it, because the core domain
  // may replace its holding register soon after. The ring reset alone clears
  // it, so that a core reset keeps the last status readable.
  always_ff @(posedge status_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_status_spare_q <= '0;
      ring_status_q       <= '0;
    end else begin
      ring_status_spare_q <= status_hold_spare_q;
      ring_status_q       <= status_hold_q;
    end
  end

endmodule
