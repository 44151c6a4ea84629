// Clock offsets at the crossings

module exu_gls_crossings;

  // Printed for each crossing, in ps between edges at the ports:
  //
  //   GLS-CROSS kind start to_core to_ring core_period ring_period
  //
  //   kind                  start                                 offset
  //   update                ring_clk edge that takes ring_update  to the next core_clk edge
  //   control               ring_clk edge that toggles            to the next core_clk edge
  //                         control_req_q
  //   status                core_clk edge that toggles            to the next ring_clk edge
  //                         status_req_q
  //   core_rst_n_fall/rise  the port's edge                       to the next edge of each clock
  //   ring_rst_n_fall/rise  the port's edge                       to the next edge of each clock
  //
  // An offset the kind lacks is "-", and "none" where the run ended first.
  // Each period is taken from the edge before the one used, so a stopped or
  // slowed clock shows there.

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    string  kind;
    longint start;
    longint to_core;
    longint to_ring;
    longint core_period;
    longint ring_period;
  } crossing_t;

  localparam longint WAITING = -1;
  localparam longint UNUSED = -2;

  crossing_t waiting[$];
  longint core_edge = -1;
  longint core_period = -1;
  longint ring_edge = -1;
  longint ring_period = -1;
  int events = 0;
  int unresolved = 0;
  logic core_rst_seen = 1'bx;
  logic ring_rst_seen = 1'bx;

  function automatic longint picoseconds();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic string field(longint value);
    if (value == UNUSED) return "-";
    if (value == WAITING) return "none";
    return $sformatf("%0d", value);
  endfunction

  function automatic void print(crossing_t c);
    events++;
    $display("GLS-CROSS %s %0d %s %s %s %s", c.kind, c.start, field(c.to_core), field(c.to_ring),
             c.core_period < 0 ? "-" : $sformatf("%0d", c.core_period),
             c.ring_period < 0 ? "-" : $sformatf("%0d", c.ring_period));
  endfunction

  // Fill in the offsets that the latest edges close, print what is complete
  function automatic void settle();
    crossing_t kept[$];
    foreach (waiting[i]) begin
      crossing_t c = waiting[i];
      if (c.to_core == WAITING && core_edge >= c.start) begin
        c.to_core = core_edge - c.start;
        if (c.kind != "status") c.core_period = core_period;
      end
      if (c.to_ring == WAITING && ring_edge >= c.start) begin
        c.to_ring = ring_edge - c.start;
        if (c.kind != "update" && c.kind != "control") c.ring_period = ring_period;
      end
      if (c.to_core == WAITING || c.to_ring == WAITING) kept.push_back(c);
      else print(c);
    end
    waiting = kept;
  endfunction

  function automatic void expect_edge(string kind, longint start, bit core, bit ring,
                                      longint launch_core_period, longint launch_ring_period);
    crossing_t c;
    c.kind = kind;
    c.start = start;
    c.to_core = core ? WAITING : UNUSED;
    c.to_ring = ring ? WAITING : UNUSED;
    c.core_period = launch_core_period;
    c.ring_period = launch_ring_period;
    waiting.push_back(c);
    settle();
  endfunction

  initial $display("GLS-CROSSMON watching ring_update, u_ring.control_req_q, u_ring.status_req_q, core_rst_n, ring_rst_n");

  // Track the rising edges of both clocks at the ports
  always @(posedge exu_tb.dut.core_clk) begin
    if (core_edge >= 0) core_period = picoseconds() - core_edge;
    core_edge = picoseconds();
    settle();
  end

  always @(posedge exu_tb.dut.ring_clk) begin
    if (ring_edge >= 0) ring_period = picoseconds() - ring_edge;
    ring_edge = picoseconds();
    settle();
    if (exu_tb.dut.ring_update === 1'b1) expect_edge("update", ring_edge, 1, 0, -1, ring_period);
  end

  // Toggles of the request flops. A change while the flop's clear is low is
  // the reset's, not a crossing.
  logic control_seen = 1'bx;
  logic status_seen = 1'bx;

  always @(exu_tb.dut.\u_ring.control_req_q ) begin
    if (!$isunknown(control_seen) && !$isunknown(exu_tb.dut.\u_ring.control_req_q )
        && exu_tb.dut.\u_ring.control_req_q$_DFFE_PP0P_ .RESET_B === 1'b1 && ring_edge >= 0)
      expect_edge("control", ring_edge, 1, 0, -1, ring_period);
    control_seen = exu_tb.dut.\u_ring.control_req_q ;
  end

  always @(exu_tb.dut.\u_ring.status_req_q ) begin
    if (!$isunknown(status_seen) && !$isunknown(exu_tb.dut.\u_ring.status_req_q )
        && exu_tb.dut.\u_ring.status_req_q$_DFF_PP0_ .RESET_B === 1'b1 && core_edge >= 0)
      expect_edge("status", core_edge, 0, 1, core_period, -1);
    status_seen = exu_tb.dut.\u_ring.status_req_q ;
  end

  // Both edges of each reset port. A rise from the unknown start value
  // counts, so that the first release is seen whatever the bench drives at 0.
  always @(posedge exu_tb.dut.core_rst_n) begin
    if (exu_tb.dut.core_rst_n === 1'b1) expect_edge("core_rst_n_rise", picoseconds(), 1, 1, -1, -1);
    core_rst_seen = exu_tb.dut.core_rst_n;
  end

  always @(negedge exu_tb.dut.core_rst_n) begin
    if (exu_tb.dut.core_rst_n === 1'b0 && core_rst_seen === 1'b1)
      expect_edge("core_rst_n_fall", picoseconds(), 1, 1, -1, -1);
    core_rst_seen = exu_tb.dut.core_rst_n;
  end

  always @(posedge exu_tb.dut.ring_rst_n) begin
    if (exu_tb.dut.ring_rst_n === 1'b1) expect_edge("ring_rst_n_rise", picoseconds(), 1, 1, -1, -1);
    ring_rst_seen = exu_tb.dut.ring_rst_n;
  end

  always @(negedge exu_tb.dut.ring_rst_n) begin
    if (exu_tb.dut.ring_rst_n === 1'b0 && ring_rst_seen === 1'b1)
      expect_edge("ring_rst_n_fall", picoseconds(), 1, 1, -1, -1);
    ring_rst_seen = exu_tb.dut.ring_rst_n;
  end

  // Print what the run ended before
  final begin
    foreach (waiting[i]) begin
      unresolved++;
      print(waiting[i]);
    end
    $display("GLS-CROSSMON %0d events, %0d without a closing edge", events, unresolved);
  end

endmodule
