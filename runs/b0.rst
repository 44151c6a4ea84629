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

Control word at a ring reset
----------------------------

A2 and release 2.0 of B0 cleared the core end of the control handshake
(``ctrl_valid_q`` and the word registers) straight from the link reset,
which asserts at once from ``ring_rst_n`` and ``core_rst_n``. The
``core_clk`` registers that take them are not cleared by a ring reset, so a
ring reset changed their inputs at any point of the cycle, and the clears
reach their pins up to 1.12 ns apart at slow (``make reset-arrival`` on
release 2.0's layout). A ``core_clk`` edge inside that spread could act on
a word with some fields cleared: a running core sent ``RUN`` = 1 and
``CLEAR`` = 1 could halt, and a halted core sent ``RUN`` = 1 and ``START``
= 0x155 could start at another bundle. A zero-delay simulation clears every
register at once and cannot show it, which is why the ring resets 0.1 ns
either side of an edge in review case R2-1's test passed.

Commit 16d8cf1 gives each end of the control handshake a reset synchronizer
of its own (``u_core_control_reset`` in ``core_clk``,
``u_ring_control_reset`` in ``ring_clk``, ``SAMPLE_ASSERT=1``). Its two
stages take the assertion at once and its last register, which has no
clear, takes it at the next edge of its clock, so that every control
register of that end is cleared just after one edge. The status handshake
keeps A2's link resets and B0's clock gates, and its sweeps are unchanged.
The crossing entry of the reset inputs was split into one for each port,
limited to the synchronizers that it reaches, with the reason for each
clock that it does not clear (commit 9b112b8); ``signoff run --only
crossings`` passed 9 of 9 on the layout of 16d8cf1.

Zero delay, one clear held back (``make control-window``): the lead of
``ring_rst_n`` before the edge E1 at which the core acts on the word is
stepped by 25 ps over one ``core_clk`` period (347 leads), the core is
running or halted, and the clear of ``ctrl_valid_q``, of ``ctrl_run_q`` or
of both reaches them 0.6 ns after the others, about half of the measured
spread. 2,082 points a run:

.. list-table::
   :header-rows: 1

   * - RTL
     - failed points
     - first failures
   * - released, commit 6e1ded5 (``make control-window-released``)
     - 48
     - the running core halted, or the halted core started at 0x000, at leads of 0.010 to 0.585 ns
   * - B0 with the control registers put back on the link resets (``make control-window-bad``)
     - 48
     - the same
   * - B0 at 16d8cf1 (``make control-window``)
     - 0
     - 

Timing of the cleared outputs (``make reset-arrival``): the two control
resets are asserted by a register on their clock, and the check times the
paths from each through its registers' clear arcs into their loads, which
the default timing leaves out. On the layout of 16d8cf1 the worst is +0.879
ns in ``func122`` and +1.421 ns in ``func``, at slow. As a bad input, the
same check with ``core_clk`` at 3.0 ns (a scratch copy of the constraints,
not committed) reported -4.259 ns on the core control reset's cleared paths
and failed.

The RTL of B0 against A2's (``make equiv-a2``) was proved equal with six named
differences left out, the new one being ``control_reset_at_edge.patch``;
without that patch it is not equal, at 91 clear points.

The sweep with delays (``make b0-control-sweep`` and ``make
a2-control-sweep``, leads of the ring reset from -1.0 to 12.0 ns before E1
in 50 ps steps, 8 phases of ``core_clk``, a running core sent RUN=1
CLEAR=1 and a halted core sent RUN=1 START=0x155), on the layout of the
working tree at 16d8cf1 (``final.v`` 4b87a8b13065b4fb by SHA-256):

.. list-table::
   :header-rows: 1

   * - revision, corner
     - points
     - void
     - bad
     - halted core started at 0x155 up to
     - halted core stayed halted from
   * - A2, slow
     - 4,176
     - 0
     - 88, started at 0x111 or unknown, leads 1.30 to 1.80 ns
     - 1.250 ns
     - 1.850 ns
   * - A2, fast
     - 4,176
     - 0
     - 32, started at 0x111 or unknown, leads 0.40 to 0.55 ns
     - 0.350 ns
     - 0.600 ns
   * - B0, slow
     - 4,176
     - 0
     - 0
     - 7.750 ns
     - 7.800 ns
   * - B0, fast
     - 4,176
     - 0
     - 0
     - 7.900 ns
     - 7.950 ns

The running core kept its loop at every point of both revisions, since
A2's layout clears ``ctrl_valid_q`` and ``ctrl_run_q`` together. B0's
decision lies where ``u_core_control_reset.reset_q`` takes the assertion at
the edge before E1 or at E1, and the simulation takes one of the two there
(``runs/gate-sim.rst``).

Core reset with ring_clk stopped
--------------------------------

In release 2.1 the ring end of the control handshake (``control_req_q``,
``control_pending_q`` and ``u_control_ack_sync``) took a reset's assertion
only at a ``ring_clk`` edge, through ``u_ring_control_reset``. The core end
is cleared and released in ``core_clk`` alone. A core reset of the minimum
length with ``ring_clk`` stopped, or falling between two edges of a 5 MHz
``ring_clk``, therefore left ``control_req_q`` at 1 against a cleared
``control_seen_q``, and the core end took the last word again after the
release: a halted core started at ``START`` and ran its program with no
``ring_update``, and once more when ``ring_clk`` returned and the ring end
cleared (review case R11-1).

Commit 9cdde11 puts the ring end back on the ring link reset, which asserts
at once with ``ring_clk`` stopped too, as in release 2.0, and removes
``u_ring_control_reset``. The core end keeps its synchronizer that asserts
at a ``core_clk`` edge (R10-1). The only ring register that takes the
cleared flops without being cleared is ``control_hold_q``, through its load
enable; the core end reads it only where a toggle has arrived, and every
toggle reloads it. The status handshake was already cleared at once at both
ends, so no other end takes a reset only at an edge of a clock that may
stop.

``make core-reset-ring-stopped`` checks 15 points at the ports: a halted
core (``OUT`` of 0x77, then ``HALT``) with ``ring_clk`` stopped low and a
core reset of 8, 11 or 16 cycles starting 5, 13 or 25 cycles after the stop;
a running loop with a reset of 8 cycles; and a 5 MHz ``ring_clk`` with a
reset of 8 cycles between two of its edges. Each point watches ``m_axis``
and IMEM writes over AXI (answered ``SLVERR`` while the core runs) for 240
cycles after the release and again after ``ring_clk`` returns, then reads
the status word through the ring (``HALTED`` = 1, ``PC`` = 0).

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - release 2.1, commit decb394 (``make core-reset-ring-stopped-released``)
     - 15 of 15 points fail; first: ``m_axis_tvalid`` rose with 0x00000077 15 ``core_clk`` edges after the release, with ``ring_clk`` stopped
   * - commit 9cdde11
     - 15 of 15 pass

On the same RTL ``make control-window`` passed its 2,082 points and the bad
runs still failed at 48; the fault patch and the ``equiv-a2`` patch now
touch only the core end, and ``make equiv-a2`` passed with six differences
left out. The locked bench passed 12 of 12.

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

``make equiv-a2`` proved B0's RTL of 657d07a equal to A2's with five named
differences left out (six since the control reset of commit 16d8cf1, see
Control word at a ring reset), each a patch in ``checks/equiv_a2``: ``status_hold_q``'s load in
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

Release 2.1
-----------

Release 2.1 lays B0 out again with the control reset synchronizers of
commit 16d8cf1. ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of 67a113c passed every check but ``record``, whose figures were still
release 2.0's::

   FAIL  record       12 of 16 items passed, 0 s
           fail cell_area_um2: 6.2475e+05, recorded as 6.1096e+05 (within 1.22e+04)
           fail excepted_endpoints: 1728, recorded as 1694 (within 0.02)
           fail setup_slack_ns: 0.54404, recorded as 0.19555 (within 0.174)
           fail synth_cells: 31977, recorded as 30758 (within 615)

Synthesis maps the new RTL to 31,977 cells, 1,219 more than 6e1ded5's 30,758
for 6 more flops; a synthesis of 6e1ded5 in a scratch clone on the same
machine gave 30,758 again, so the difference is the mapping's response to
the new RTL (406 more buffers, the rest spread over the logic cells), not a
change of tools. Its own worst slack after synthesis is -1.131 ns against
-1.336 ns. ``make signoff-exu SIGNOFF_FLAGS=--record`` on the same build
then passed with the figures written, and they were committed as
``runs/signoff.csv`` (commit 52c3d48).

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 52c3d48 passed,
and its ``make gls`` failed only on the pattern of a listed miss, which
moved with the new layout (``gate-sim.rst``, Release 2.1). With that
pattern mended (commit decb394), ``make signoff SIGNOFF_FLAGS=--release`` in
a clean clone of decb394 with an empty build folder rebuilt the layout byte
for byte (``final.def`` 79779ced10b59ea7, ``final.gds`` bc6adeaa72c41e0b,
``final.v`` 4b87a8b13065b4fb, the same netlist as the working tree's at
16d8cf1) in 24 minutes and ended::

   PASS  drc          3 of 3 items passed, 678 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 65 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
   own-checks: 17 passed, 0 failed
   signoff: 3 passed, 0 failed

The report says release true and leaves no check unrun. Its own checks
included::

   CONTROL-WINDOW PASS (2082 points, running core kept running at 1041, halted core kept halted at 0 and started at 0x155 at 1041, late clear pending at E1 in 0, core end cleared at a core_clk edge 2082 times and between edges 0 times)
   control-window-bad: PASS, the check failed on checks/faults/control_link_async.patch
   control-window-released: PASS, the check failed on the RTL of 6e1ded5
   reset-arrival: cleared core_control_reset   19 cleared registers, worst load u_regfile.read_data[11]$_DFFE_PP_/D, slack 0.879 ns

The last line is ``func122`` at slow. Both bad runs failed at 48 of 2,082
points. Figures against release 2.0, from sign-off's report and the placed
design's check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup at slow, ``func`` / ``func122`` / ``shift``
     - +0.738 / +0.196 / +3.095 ns
     - +1.086 / +0.544 / +3.769 ns
   * - worst ``func122`` path
     - ``u_decode.slot_data[358]`` to ``u_bypass.g_slot[3].stage0[0]``
     - ``s_axi_arsize[1]`` to ``u_axi.target_q[1]``; the worst between registers, ``u_decode.slot_data[68]`` to ``u_bypass.g_slot[0].stage0[20]``, +0.621 ns
   * - hold at fast, ``func`` / ``shift``
     - +0.074 / +0.074 ns
     - +0.090 / +0.084 ns
   * - cells after synthesis, and without buffers and ties
     - 30,758, 28,086
     - 31,977, 28,899
   * - cell area
     - 610,956 um2
     - 624,754 um2
   * - utilization of the rows before spare cells, with the canyons
     - 47.3%
     - 48.2%
   * - spare cells
     - 3.03%, rows within 81 um
     - 3.05%, rows within 73 um
   * - global-route overflow, placement and routing stages
     - 0 and 0
     - 0 and 0 (the placement stage from ``make groute`` on the record build)
   * - tie cells
     - 801
     - 795, 5,770 um2, none with a buffer behind it
   * - power at the workload, ``func122``, typical
     - 22.66 mW
     - 22.98 mW
   * - static IR drop
     - 0.254%
     - 0.260%
   * - port skew
     - 0.071 ns
     - 0.100 ns
   * - spare clock gate of ``core_clk`` to its own tie-low cell
     - 279 um
     - 20 um (``doc/spare_cells.rst``, made again by ``make spare-map``)

Power by group on the release build (``make power-groups``): 22.975 mW, of
which the clock-tree buffers take 4.883 mW against 4.474 mW in release 2.0
and other cells 2.397 mW against 2.512 mW; every other group of the table
in Power by group lies within 0.02 mW of release 2.0's. 3,712 of 4,649 flops
sit behind a clock gate (3,709 of 4,640 before), the ring's 146 flops
including the six of the two control synchronizers.

``make gls`` in the same checkout ran in 30 minutes and ended::

   gls:   b0 slow reset_core-seed109 listed miss gls_scan_data_model in  40.5 s  GLS FAIL build/gls/b0/seeds_slow/reset_core-seed109: 39 violations, 39 allowed, 2 failures
   gls:   STATUS-SWEEP PASS (B0 slow: 12800 points, 0 bad, 0 void)
   gls:   STATUS-SWEEP PASS (B0 fast: 12800 points, 0 bad, 0 void)
   gls:   CONTROL-SWEEP PASS (B0 slow: 2088 points running, 2088 points halted, 0 bad, 0 void)
   gls:   CONTROL-SWEEP PASS (B0 fast: 2088 points running, 2088 points halted, 0 bad, 0 void)
   gls:   CONTROL-SWEEP BAD SHOWN (A2 slow: 88 bad points at leads 1300 to 1800 ps, 2088 points running, 2088 points halted, 0 void)
   gls:   CONTROL-SWEEP BAD SHOWN (A2 fast: 32 bad points at leads 400 to 550 ps, 2088 points running, 2088 points halted, 0 void)
   violations: 419 judged runs, 6247 violations reported and allowed on 30 flop and check pairs, 1 runs failed
   gls: 23 passed, 0 failed, logs in build/gls/logs

The status sweep of A2 showed its band as in release 2.0 (304 and 96 bad
points inside it). The control sweep figures of the section above are those
of this run.

Release 2.2
-----------

Release 2.2 lays B0 out again with the ring end of the control handshake
cleared at once (commit 9cdde11). Synthesis maps the RTL to 31,627 cells
(31,617 as sign-off counts them), 350 fewer than release 2.1's 31,977. The
RTL lost the three flops of ``u_ring_control_reset``, and the rest is the
mapping's response to it. ``make signoff-exu
SIGNOFF_FLAGS=--record`` in the working tree passed with the new figures,
committed as ``runs/signoff.csv`` (commit a35d246). ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of a35d246 passed and rebuilt the
same layout, and in a clean clone of 0c71909, which adds the SDF copy for
the simulation with delays and the run records, with an empty build folder
it rebuilt the layout byte for byte (``final.def`` 40914e5db6525ec0,
``final.gds`` 6c47ee530c9e1f48, ``final.v`` a4e763856678d620) in 26 minutes
and ended::

   PASS  drc          3 of 3 items passed, 629 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 62 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
   own-checks: 19 passed, 0 failed
   signoff: 3 passed, 0 failed

Its own checks included::

   CORE-RESET-RING-STOPPED PASS 15 of 15 points (halted core 9, running core 3, slow ring_clk 3)
   core-reset-ring-stopped-released: PASS, the check failed on the RTL of decb394
   CONTROL-WINDOW PASS (2082 points, running core kept running at 1041, halted core kept halted at 0 and started at 0x155 at 1041, late clear pending at E1 in 0, core end cleared at a core_clk edge 2082 times and between edges 0 times)
   reset-arrival: cleared core_control_reset   19 cleared registers, worst load u_regfile.read_data[18]$_DFFE_PP_/D, slack 1.190 ns

The last line is ``func122`` at slow. ``reset-arrival`` now times the ring
end with the ring link reset, asserted from the ports, and passed. Figures
against release 2.1, from sign-off's report and the placed design's check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - setup at slow, ``func`` / ``func122`` / ``shift``
     - +1.086 / +0.544 / +3.769 ns
     - +0.707 / +0.165 / +4.576 ns
   * - worst ``func122`` path
     - ``s_axi_arsize[1]`` to ``u_axi.target_q[1]``
     - ``u_decode.slot_data[259]`` to ``u_bypass.g_slot[2].stage0[30]``
   * - hold at fast, ``func`` / ``shift``
     - +0.090 / +0.084 ns
     - +0.075 / +0.070 ns
   * - cells after synthesis, and without buffers and ties
     - 31,977, 28,899
     - 31,617, 28,795
   * - cell area
     - 624,754 um2
     - 625,429 um2
   * - utilization of the rows before spare cells, with the canyons
     - 48.2%
     - 48.0%
   * - spare cells
     - 3.05%, rows within 73 um
     - 3.06%, rows within 75 um
   * - global-route overflow, placement and routing stages
     - 0 and 0
     - 0 and 1 track (``b0-overflow.rst``)
   * - tie cells
     - 795, 5,770 um2
     - 821, 5,958 um2, none with a buffer behind it
   * - power at the workload, ``func122``, typical
     - 22.98 mW
     - 22.75 mW
   * - static IR drop
     - 0.260%
     - 0.334%
   * - port skew
     - 0.100 ns
     - 0.071 ns

Power by group on the release build (``make power-groups``): 22.751 mW, of
which the clock-tree buffers take 4.552 mW and other cells 2.539 mW. 3,712
of 4,646 flops sit behind a clock gate.

``make gls`` in the same checkout ran in 32 minutes and ended::

   gls:   STATUS-SWEEP PASS (B0 slow: 12800 points, 0 bad, 0 void)
   gls:   STATUS-SWEEP PASS (B0 fast: 12800 points, 0 bad, 0 void)
   gls:   CONTROL-SWEEP PASS (B0 slow: 2088 points running, 2088 points halted, 0 bad, 0 void)
   gls:   CONTROL-SWEEP PASS (B0 fast: 2088 points running, 2088 points halted, 0 bad, 0 void)
   gls:   CONTROL-SWEEP BAD SHOWN (A2 slow: 88 bad points at leads 1300 to 1800 ps, 2088 points running, 2088 points halted, 0 void)
   gls:   CONTROL-SWEEP BAD SHOWN (A2 fast: 32 bad points at leads 400 to 550 ps, 2088 points running, 2088 points halted, 0 void)
   violations: 419 judged runs, 5135 violations reported and allowed on 23 flop and check pairs, 0 runs failed
   gls: 23 passed, 0 failed, logs in build/gls/logs

The halted core of B0's control sweep started at 0x155 up to a lead of
7.70 ns (slow) and 7.95 ns (fast) and stayed halted from 7.75 and 8.00 ns.
A2's status sweep showed its band as before (304 and 96 bad points inside
it). ``make handoff`` then wrote ``build/handoff/B0``.

Release 2.3
-----------

Release 2.3 lays B0 out again with the IMEM stack's west edge on the global
router's gcell grid (commit 056face), with the RTL of 9cdde11 unchanged, so
that every global route of the placement and routing stages ends with no
overflow (``b0-overflow.rst``). Synthesis gives the same netlist as release
2.2 (31,617 cells as sign-off counts them). ``make signoff-exu
SIGNOFF_FLAGS=--record`` in the working tree, whose layout scripts differed
from commit 056face only in a comment of ``flow/macros.tcl``, passed with
the new figures,
committed as ``runs/signoff.csv`` (commit eed8bf5), and the own checks,
``make equiv-final`` and ``make gls`` passed there too. ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of 37443e3 with an empty build
folder rebuilt the layout byte for byte (``final.def`` af6eb318d164b0bd,
``final.gds`` a7452f0a4ae2e587, ``final.v`` 2fdd0dd175b7ebee) in 23 minutes
and ended::

   PASS  drc          3 of 3 items passed, 612 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 58 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
   own-checks: 21 passed, 0 failed
   signoff: 3 passed, 0 failed

Its overflow check read::

   overflow: placement: 0 tracks on 0 gcells (Metal2 0, Metal3 0, Metal4 0, Metal5 0)
   overflow: route_first: 0 tracks on 0 gcells (Metal2 0, Metal3 0, Metal4 0, Metal5 0)
   overflow: route_update: 0 tracks on 0 gcells (Metal2 0, Metal3 0, Metal4 0, Metal5 0)
   overflow: route_antennas: 0 tracks on 0 gcells (Metal2 0, Metal3 0, Metal4 0, Metal5 0)
   overflow: clock_tree: 0 tracks on 0 gcells (Metal2 0, Metal3 0, Metal4 0, Metal5 0) (not judged)
   OVERFLOW PASS: 4 global routes with no overflow
   overflow-check-released: PASS, the check failed on the layout of 0c71909

Figures against release 2.2, from sign-off's report, the placed design's
check and the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - setup at slow, ``func`` / ``func122`` / ``shift``
     - +0.707 / +0.165 / +4.576 ns
     - +1.207 / +0.665 / +3.467 ns
   * - worst ``func122`` path
     - ``u_decode.slot_data[259]`` to ``u_bypass.g_slot[2].stage0[30]``
     - ``s_axi_arlen[0]`` to ``u_axi.target_q[1]``
   * - hold at fast, ``func`` / ``shift``
     - +0.075 / +0.070 ns
     - +0.085 / +0.085 ns
   * - cells after synthesis, and without buffers and ties
     - 31,617, 28,795
     - 31,617, 28,795
   * - cell area
     - 625,429 um2
     - 623,243 um2
   * - utilization of the rows before spare cells, with the canyons
     - 48.0%
     - 48.1%
   * - spare cells
     - 3.06%, rows within 75 um
     - 3.05%, rows within 76 um
   * - global-route overflow, placement stage and routing stage (first, after repairs, after antenna repair)
     - 0; 1, 0, 0 tracks
     - 0; 0, 0, 0 (``make overflow-check``)
   * - detailed-route violations
     - 0
     - 0
   * - tie cells
     - 821, 5,958 um2
     - 809, 5,871 um2, none with a buffer behind it
   * - power at the workload, ``func122``, typical
     - 22.75 mW
     - 22.59 mW
   * - static IR drop
     - 0.334%
     - 0.255%
   * - port skew
     - 0.071 ns
     - 0.083 ns

The ``shift`` figure is the worst of setup and recovery in that mode:
recovery from ``core_rst_n`` to ``u_axi.rdata_q[7]``. Power by group
(``make power-groups`` on the record run): 22.594 mW, of which the
clock-tree buffers take 4.471 mW and other cells 2.469 mW; 3,712 of 4,646
flops sit behind a clock gate.

``make gls`` in the same checkout ran in 28 minutes and ended::

   gls:   STATUS-SWEEP PASS (B0 slow: 12800 points, 0 bad, 0 void)
   gls:   STATUS-SWEEP PASS (B0 fast: 12800 points, 0 bad, 0 void)
   gls:   CONTROL-SWEEP PASS (B0 slow: 2088 points running, 2088 points halted, 0 bad, 0 void)
   gls:   CONTROL-SWEEP PASS (B0 fast: 2088 points running, 2088 points halted, 0 bad, 0 void)
   gls:   CONTROL-SWEEP BAD SHOWN (A2 slow: 88 bad points at leads 1300 to 1800 ps, 2088 points running, 2088 points halted, 0 void)
   gls:   CONTROL-SWEEP BAD SHOWN (A2 fast: 32 bad points at leads 400 to 550 ps, 2088 points running, 2088 points halted, 0 void)
   violations: 419 judged runs, 5916 violations reported and allowed on 23 flop and check pairs, 0 runs failed
   gls: 23 passed, 0 failed, logs in build/gls/logs

The halted core of B0's control sweep started at 0x155 up to a lead of
7.85 ns (slow) and 7.95 ns (fast) and stayed halted from 7.90 and 8.00 ns.
A2's status sweep showed its band as before (304 and 96 bad points inside
it). The violation table equals that of the working tree's run. ``make
handoff`` then wrote ``build/handoff/B0``.

Not checked
-----------

- The three reachable-state gates above are not proved against A2.
- A metastable latch in the status gate is outside the simulation's model.
- The control sweeps drive only ``ring_rst_n``; ``core_rst_n`` reaches the
  core end's control synchronizer through the same input and is not swept
  against a control word with delays. ``make control-window`` holds back
  only the clears of ``ctrl_valid_q`` and ``ctrl_run_q``, by one lag of
  0.6 ns, and ``make core-reset-ring-stopped`` runs at zero delay.
- That the core never acts on a load of ``control_hold_q`` that the ring
  end's clear disturbs rests on the handshake and on the sweeps, in which
  the judge allows those violations, not on a check of its own.
- How the core end's control synchronizer's ``reset_q`` settles when its
  own stage falls inside its window is outside the simulation's model.
- The inner edges of the bank columns leave partial gcell columns that the
  IMEM stack's position cannot align; the clock tree stage's global route,
  which is not judged, overflowed there in two of four placements
  (``b0-overflow.rst``).
