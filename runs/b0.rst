Revision B0
===========

Revision B0 is a full-layer revision with A2's function, pins and outline.
Its RTL took A1's rounding and flags and A2's status strobe in as ordinary
RTL, and then the changes for the status word at a core reset, IMEM reads
and clock gating. The flow split the tie nets and cleared the global-route
overflow. This record compares B0 with revision A2 of release 1.5 and names
the runs behind each figure. The layout records are ``b0-tieoffs.rst`` and
``b0-overflow.rst``, and the simulation with delays is in ``gate-sim.rst``.

The RTL was frozen again at commit 657d07a, after B0's first full pass. The
record run is ``make signoff SIGNOFF_FLAGS=--record`` on the working tree at
commit 3f7b9b9 (layout ``final.def`` e9b7403edf74dcce by SHA-256). It passed
29 checks and failed only ``faults``, whose ``unreset_bvalid`` patch no
longer applied to the AXI slave::

   ERROR faults       1 of 2 items passed, 73 s
           error unreset_bvalid: patch exited with 1: 1 out of 1 hunk FAILED

The patch was rebuilt for B0's slave (commit 6e1ded5), and ``signoff run
--only faults`` then passed 2 of 2. The own checks of the same run passed 14
of 14, and the final netlist's equivalence with the RTL passed. Release 2.0
repeats the whole run from a clean checkout (README, Release 2.0).

Status at a core reset
----------------------

Two earlier circuits failed here. Holding ``status_hold_q`` with a reset
that asserts synchronously fails A2's own bench cases and lets a ring reset
with ``core_clk`` stopped run the old control word again (review case R9-1,
``make status-reset-bad-sync``). A2's strobe, cleared next to a
``ring_clk`` edge, reached the 15 bit enables of ``ring_status_q`` at
different times. B0 clocks ``ring_status_q`` through a clock gate that the
strobe enables, so that one latch decides for the whole word, and clocks
``status_hold_q`` through a gate that the core link reset closes. A first
version gated the holding register's load enable with the link reset
instead. Sign-off's crossing check rejected it, because an asynchronously
asserted reset then reached the data pins of ``status_hold_q``, and the
simulation with delays made one bit unknown there through the flop model's
scan-data check. The clock gate takes the reset's fall in its latch.

The sweep with delays (``make b0-status-sweep`` and ``make
a2-status-sweep``, 16 phases of ``core_clk``, leads from -1.0 to 38.95 ns in
50 ps steps, the core running with words at least four bits apart):

.. list-table::
   :header-rows: 1

   * - revision, corner
     - points
     - void
     - mixed, unknown or in reset
     - word in flight loaded up to
     - last word kept from
   * - A2, slow
     - 12,800
     - 0
     - 308
     - 2.650 ns
     - 3.650 ns
   * - A2, fast
     - 12,800
     - 0
     - 97
     - 1.000 ns
     - 1.350 ns
   * - B0, slow
     - 12,800
     - 0
     - 0
     - 1.750 ns
     - 1.800 ns
   * - B0, fast
     - 12,800
     - 0
     - 0
     - 0.650 ns
     - 0.700 ns

At every B0 point the 19 status flops were all clocked or none was (896
points at slow and 544 at fast with the word in flight). All four rows come
from ``make gls`` in the release 2.0 checkout. At the zero-delay level ``make
status-reset`` (703 checks, with ``core_clk`` at speed, stopped, at 86.8 ns
and at 26.04 ns) and ``make skew-window`` pass, and each fails on its bad
input.

IMEM reads and clock gating
---------------------------

Fetch enables the IMEM macros on the first fetch after a start and when the
fetch address moves. In the workload run they are read 580 times in 1,612
fetch cycles. ``make imem-reads`` counts the reads at the macro pins through
one-bundle loops, a straight line and R9-2's halt, AXI read and restart, and
fails on the fault that reads only on an address change.

The new clock gates cover B(s,1), the AXI slave's burst, beat, request, read
data and skid registers, the IMEM, X and Y pin registers, the fetch address,
the issued PC and the loop levels, the ring's status word and holding
register, and the spare flops, which sit behind two gates held off. A gate on
82 decode registers was taken out again, because it zeroed their fields
between issues, which the equivalence check against A2 cannot relate. The
decode group thus stays on the free clock, and the worst ``func122`` path
(``u_decode.slot_data[358]`` to ``u_bypass.g_slot[3].stage0[0]``, +0.196 ns)
keeps its common-path credit (review case R9-6).

``make equiv-a2`` proves B0's RTL equal to A2's with five named differences
left out, each a patch in ``checks/equiv_a2``: ``status_hold_q``'s load in
reset, the IMEM read enable, and three gates whose agreement with A2 holds
only in reachable states (B(s,1), the IMEM pin registers and the X and Y pin
registers). The checker in settled mode takes no such invariant, so those
three stand on the bench, the own checks and ``gatesim``. ``make
equiv-a2-bad`` leaves nothing out and must end NOT-EQUIVALENT.

Power by group
--------------

Power at the workload, ``func122`` at typical, from sign-off's power
instances (``make power-groups``), in mW. A2 is release 1.5's build:

.. list-table::
   :header-rows: 1

   * - group
     - A2
     - B0
   * - IMEM macros
     - 7.479
     - 3.587
   * - X macros
     - 1.602
     - 1.601
   * - Y macros
     - 1.611
     - 1.609
   * - clock-tree buffers
     - 5.643
     - 4.474
   * - clock gates
     - 0.157
     - 0.215
   * - flops, decode
     - 1.817
     - 1.817
   * - flops, fetch
     - 1.262
     - 0.966
   * - flops, X and Y
     - 2.392
     - 1.551
   * - flops, bypass
     - 0.991
     - 0.624
   * - flops, AXI slave
     - 0.904
     - 0.397
   * - flops, IMEM
     - 0.297
     - 0.126
   * - flops, ring
     - 0.322
     - 0.224
   * - flops, spares
     - 0.495
     - 0.007
   * - flops, other units
     - 2.940
     - 2.946
   * - other cells
     - 2.397
     - 2.512
   * - total
     - 30.309
     - 22.656

Flops behind a clock gate went from 2,792 of 4,622 to 3,709 of 4,640. By
unit: AXI slave 0 to 155 of 183, bypass 148 to 276 of 284, fetch 0 to 88 of
246, IMEM 128 to 175 of 186, X and Y 128 to 312 of 340 each, ring 0 to 38
of 140, spares 0 to 95 of 95. Decode (346) and the register file's read-port
flops (192) stay on the free clock. The goal of at most 24.0 mW is met by
1.34 mW, and most of the gain is IMEM's, whose macros now run only on a new
bundle.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - A0 to A2, release 1.5
     - B0, record run
   * - global-route overflow, placement stage
     - 1 track
     - 0
   * - global-route overflow, routing stage
     - 1 track
     - 0
   * - detailed-route violations
     - 0
     - 0
   * - buffers and inverters fed by tie cells alone
     - 785, 5,349 um2
     - 0 at each of 8 stages
   * - tie cells
     - 2 after synthesis, buffered into trees
     - 801, 5,813 um2, at most 8 pins each
   * - utilization of the rows before spare cells
     - 47.6%
     - 47.3%
   * - spare cells
     - 2.99%, rows within 77 um
     - 3.03%, rows within 81 um
   * - setup at slow, ``func`` / ``func122``
     - +0.915 / +0.373 ns
     - +0.738 / +0.196 ns
   * - hold at fast
     - +0.082 ns
     - +0.074 ns
   * - static IR drop
     - 0.136%
     - 0.254%

The routing stage's last track sat at A0's old site once more when B0's RTL
took the status gate: the partial gcell at (410.4, 648.0) to (417.6, 655.2)
um beside bank 1's last pins, with four tracks for bank 1's ``A_DIN[31]``
and ``A_BIST_DIN[31]`` and three long nets of the channel turning north::

   violation type: Vertical congestion
           srcs: net:_24268_ net:_24305_ net:net11316 net:net3234 net:tied_low_46
           comment: capacity:4 usage:5 congestion:1

A lane one gcell wider alone left it in place. Keeping that partial column
off Metal2 above the pin row and off Metal4 from the row below sent the
channel's nets north one gcell further out, and both global routes ended
with no overflow. The IR drop rose with the grid's two-cut via stacks under
the straps, and stays under a tenth of the 3% budget.

Release 2.0
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 6e1ded5
with an empty build folder rebuilt the layout byte for byte (``final.def``
e9b7403edf74dcce, ``final.gds`` 5829adc6e0f6306b) and ended::

   PASS  drc          3 of 3 items passed, 1072 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 69 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
   own-checks: 14 passed, 0 failed
   signoff: 3 passed, 0 failed

``make gls`` in the same checkout ended::

   gls:   STATUS-SWEEP PASS (B0 slow: 12800 points, 0 bad, 0 void)
   gls:   STATUS-SWEEP PASS (B0 fast: 12800 points, 0 bad, 0 void)
   gls:   STATUS-SWEEP BAND SHOWN (A2 slow: 304 bad points at leads 2700 to 3600 ps inside the band 2598 to 3968 ps, 4 outside it, 0 void)
   gls:   STATUS-SWEEP BAND SHOWN (A2 fast: 96 bad points at leads 1050 to 1300 ps inside the band 992 to 1546 ps, 1 outside it, 0 void)
   violations: 323 judged runs, 5837 violations reported and allowed on 37 flop and check pairs, 1 runs failed
   gls: 21 passed, 0 failed, logs in build/gls/logs

The one failed run is ``reset_core`` at seed 109 at slow, the listed
``gls_scan_data_model``. The sweep figures in the table above are those of
this run.

Not checked
-----------

- The three reachable-state gates above are not proved against A2.
- A metastable latch in the status gate is outside the simulation's model.
- In the simulation with delays, ``reset_core`` at seed 109 at slow puts an
  unknown on ``ring_dout`` through the flop model's scan-data check, the
  listed ``gls_scan_data_model``.
- The held-off spare clock gate of ``core_clk`` stands 279 um from its own
  tie-low cell after placement. A metal-only change that opens it takes the
  nearest tie-high net, 80 um away (``doc/spare_cells.rst``).
