Registered status strobe, revision A2
=====================================

Review case R3-10 found that the ring side of the status handshake loads
``ring_status_q`` from a compare of two flops that the ring link reset
clears, ``u_status_req_sync.stable`` and ``status_seen_q``. With both at 1,
the skew of their clears lets a ``ring_clk`` edge load ``status_hold_q``
while a core reset starts, and the core side reloads that register at every
``core_clk`` edge of the reset. Revision A2 registers the strobe
(``status_taken_q``, ``status_strobe_q``), built by a metal-only ECO on A1's
routed database (``make a2-layout``, commit d02f5c8 and later). The
specification is the Revision A2 section of the Aalborg-EXU interface.

The case on A1 and on A2
------------------------

``make skew-window-a1`` runs the skew-window check on A1's patched RTL. It
forces one flop of the compare low 0.1 ns before a ring edge at which both
hold 1, after the word W has been loaded and acknowledged, and asserts
``core_rst_n`` 0.1 ns after the edge. It fails, as it must, since A1 loads
the next word W' there (run of 25 December, on the tree at 4bd6948)::

   SKEW-WINDOW FAIL (revision A1: u_status_req_sync.stable forced at 7752.900 ns,
     ring edge at 7753.000 ns, reset until 7820.680 ns: W 0x0090, W' 0x0170,
     ring_status_q held 0x0170, ring read 0x0170, next word at 8033.000 ns
     (ring_status_q loaded 0x0170 at 7753.000 ns); status_seen_q forced at
     8792.900 ns, ...: W 0x0120, W' 0x01f0, ring_status_q held 0x01f0, ...)
   skew-window-a1: FAIL, see build/checks/skew_window/skew-window-a1.log

This run is the evidence of the listed miss ``R3-10`` in
``signoff/pending``, which A0 and A1 keep. ``make skew-window`` on A2 passes
in the record run and in the same session by hand::

   SKEW-WINDOW PASS (revision A2: u_status_req_sync.stable forced at 7952.900 ns,
     ring edge at 7953.000 ns, reset until 8020.320 ns: W 0x01b0, W' 0x00e0,
     ring_status_q held 0x01b0, ring read 0x01b0, next word at 8273.000 ns;
     status_taken_q forced at 8952.900 ns, ...: W 0x0040, W' 0x0170,
     ring_status_q held 0x0040, ring read 0x0040, next word at 9273.000 ns)

The check was seen to end ``SKEW-WINDOW VOID`` on two bad inputs: with the
core kept halted (W' equals W, 0x0001) and when told to force at a word
whose toggle is 0 (flops 0/0), on A2 and on A1. The first word after the
release came at the sixth ring edge after ``core_rst_n`` rose on A1 and at
the seventh on A2, as the interface states. The check runs at zero delay:
a force stands in for the skew, so metastability of a clear, a ``core_clk``
edge inside the window and the spare flops of A2's netlist are not
simulated. No gate-level simulation with delays was run.

A2's bench adds the test ``a2_status`` (through the ports only): each reset
alone at 11 places of one status transfer, with the core halted and
running, both resets with either released last, and an AXI access, a
stream word and a capture in the first cycle after each release. It
passes on A2's RTL and fails on a copy with A1's ring (first error: "core
reset before the toggle ..., read at edge 7: status ahead of the first word
after the release"). The bench's other waits move by the new figures (12 to
14 and 8 to 10 ring cycles). The earlier bench with A1's waits also passes
on A2, since those figures are bounds with margin, so only ``a2_status``
pins the new latency.

The ECO
-------

``flow/eco_strobe.tcl``, run by ``flow/eco_spares.tcl`` on A1's
``6_final.odb``, finds the XNOR and the registers by query and takes only
spares of the ring's clusters. From ``build/a2/flow/eco.log`` of the record
run::

   eco: 39 free spares in the ring's clusters
   eco: compare _28993_ drives _02980_ (1 holds the status word) to 6 pins
   eco: the link reset net6772 drives 6 pins: rebuffer2337/A, u_ring.control_pending_q.../RESET_B,
        u_ring.control_req_q.../RESET_B, u_ring.status_seen_q.../RESET_B,
        u_ring.u_control_ack_sync.stable.../RESET_B, u_ring.u_status_req_sync.stable.../RESET_B
   eco: the new clears take net6772 to 8 pins, within the fanout limit of 8
   eco: status_taken_q in spare_ring_2_flop_6, status_strobe_q in spare_ring_4_flop_6, both cleared by net6772
   eco: 13 nets changed, 11 of them lose their wires
   eco: 0 routing violations, 0 antenna violations
   eco: spare_ring_2_flop_6 does not end its scan chain, its output shifts into u_ring.control_start_q\[3\]$_DFFE_PP0P_
   eco: spare_ring_4_flop_6 ends its scan chain, so its output also reaches port scan_out[7] in functional operation
   eco: took 4 spares, 3 within 60 um and all within 120 um of the pins that they join
   eco: 0 cells added, removed, moved or changed

.. list-table::
   :header-rows: 1

   * - spare
     - type
     - gap, um
     - function
   * - ``spare_ring_2_flop_6``
     - ``sg13g2_sdfrbpq_1``
     - 102.4
     - ``status_taken_q``
   * - ``spare_ring_4_flop_6``
     - ``sg13g2_sdfrbpq_1``
     - 36.8
     - ``status_strobe_q``
   * - ``spare_ring_2_inv_3``
     - ``sg13g2_inv_1``
     - 0.0
     - D of the strobe, 1 when the toggle differs from ``status_taken_q``
   * - ``spare_ring_0_inv_3``
     - ``sg13g2_inv_1``
     - 0.0
     - drives the existing enable net ``_02980_``, 1 holds ``ring_status_q``

The ring link reset has 7 clear pins in A1, but the net that clears
``status_seen_q`` carries 5 of them and a buffer to the other 2, so the two
new clears bring it to 8 pins and no inverter pair was needed. Sign-off's
electrical check passed in A2. ``make a2-reset-arrival`` finds 9 sinks of
the ring link reset (7 in A0): release spread 0.324 ns and assertion
spread 0.154 ns at slow, recovery +38.453 ns and removal +0.881 ns.

The strobe flop ends scan chain 7, so ``scan_out[7]`` follows the strobe in
functional operation. A1's flag flop ``spare_sat0_0_flop_6`` likewise ends
chain 1.

Equivalence and XOR: ``make a2-equiv`` proved A2's final netlist
EQUIVALENT to A2's RTL, and ``make a2-xor`` against A0 reports
``XOR PASS: every layer outside the routing stack is identical``, with
Metal2 to Metal5 and Via1 to Via4 differing and Metal1 unchanged. A1's
layout rebuilt with the restructured ECO script is byte for byte release
1.2's (``make compare-a1`` against release 1.2's build: synthesized netlist,
final DEF, merged GDS, netlist, SPEF and LEF equal).

The new flops' own paths
------------------------

``make a2-paths``, the kit's Liberty, ``func`` constraints, one session a
corner, slack in ns (``ring_clk`` at 40 ns):

.. list-table::
   :header-rows: 1

   * - path
     - setup at slow
     - hold at fast
   * - into ``status_taken_q`` (``spare_ring_2_flop_6``)
     - +38.871
     - +0.223
   * - from ``status_taken_q`` (worst end)
     - +38.268, strobe D
     - +0.212, SCD of ``control_start_q[3]``
   * - into ``status_strobe_q`` (``spare_ring_4_flop_6``)
     - +38.268
     - +0.358
   * - from ``status_strobe_q`` to ``ring_status_q``
     - +36.982
     - +0.447
   * - from ``status_strobe_q`` to ``scan_out[7]``
     - +28.773
     - +0.251
   * - link reset release at both new clears
     - +38.600 (recovery)
     - +0.326 (removal)

Sign-off of A2
--------------

``make signoff SIGNOFF_FLAGS=--record`` at ee63bfa (118 minutes, all three
revisions)::

   SIGNOFF PASS exu: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS exu-a1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS exu-a2: 31 passed; not applicable: rebuilt, levels, record
   own-checks: 9 passed, 0 failed
   signoff: 9 passed, 0 failed

Worst slack of A2, in ns, setup at slow and hold at fast, with A1's of the
same run:

.. list-table::
   :header-rows: 1

   * - mode
     - A2 setup
     - A2 hold
     - A1 setup
     - A1 hold
   * - ``func``, 8.68 ns
     - +0.915
     - +0.082
     - +0.915
     - +0.082
   * - ``func122``, 8.138 ns
     - +0.373
     - +0.082
     - +0.373
     - +0.082
   * - ``shift``, 40 ns
     - +3.452
     - +0.082
     - +3.444
     - +0.082

Power at the workload is 30.42 mW in A2 against 30.63 mW in A1. The
workload's window is 31,524 ns in A2 against 31,126 ns, because the bench
waits one more ring cycle for each status word that it reads, and the
energy over it is 958.8 nJ against 953.4 nJ; the lower figure is the longer
window, not a saving. Static IR drop is 0.135% (1.62 mV).

The crossing report of A2 (``crossings/crossings.tsv``, 54 crossings)
equals A1's and A0's line for line, and nothing is unlisted. The core
still synchronizes ``u_ring.status_seen_q``; the new flops lie in
``ring_clk`` behind ``u_status_req_sync``, so no new crossing appears.

Release 1.3
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 4bd6948, with
``build/`` linked to an empty folder (110 minutes), gave the figures of the
record runs above: SIGNOFF PASS for exu (31), exu-a1 (32) and exu-a2 (32),
release true, nothing unrun, the record check 16 of 16 in each, and
``own-checks: 9 passed, 0 failed``. A2's synthesized netlist, final DEF,
GDS, netlist and SPEF there equal those of the record run byte for byte.
In the same checkout ``make compare-a0`` (against release 1.0's build) and
``make compare-a1`` (against release 1.2's build) passed.

