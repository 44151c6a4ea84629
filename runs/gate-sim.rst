Simulation with delays
======================

Every netlist simulation before release 1.4 ran at zero delay. ``make gls``
simulates the final netlists of revisions A0, A1 and A2 with the routed
delays, at the slow and the fast corner, with the kit's cell and SRAM models
(the clock gate's included), specify paths and timing checks on, negative
limits acting and notifiers active. It runs each revision's bench at
``func122``'s 8.138 ns with the ring at 40 ns, the scan shift through every
chain at 40 ns, the four-state reset check at its own 8.68 ns with the slow
SDF, three bad inputs that must fail, and the sweep of review case R3-10 on
A1 and A2. The tools and options are in ``tools/README.rst``.

SDF views
---------

``make sdf`` extracts each final layout once, with the kit's extraction
rules and via resistances, which gives a SPEF equal to sign-off's. Each
corner is then written in a session of its own, with the Liberty that
sign-off reads there and the capacitance scaled by 1.12 at slow and 0.88 at
fast, after derate and uncertainty are taken off. Timing leaves the flops'
clear-to-output arcs out, and their delay came out as 0 in the first SDFs.
The stage therefore writes a second SDF with those arcs enabled and takes
only the 4,622 ``RESET_B`` to ``Q`` entries from it, since enabling them
also starts paths whose slews move other delays (72,038 lines of an SDF
written with them enabled differed from timing).

``make sdf-compare`` walks A2's worst ``func122`` paths stage by stage
against the SDF, without derate or uncertainty:

.. list-table::
   :header-rows: 1

   * - path
     - stages
     - launch and data, timing / SDF
     - capture clock, timing / SDF
     - check
     - path, timing / SDF
     - slack without margins
   * - setup at slow, ``u_decode.slot_data[65]`` to ``u_bypass.g_slot[0].stage0[5]``
     - 112
     - 8.2966 / 8.2966 ns
     - 1.5441 / 1.5441 ns
     - setup 0.3486 ns in both
     - 7.1011 / 7.1011 ns
     - +1.051 ns (+0.373 with sign-off's margins)
   * - hold at fast, ``u_slot2.g_pointer[1].length_q[10]`` to ``g_pointer[2].length_q[11]`` (``SCD``)
     - 42
     - 0.8231 / 0.8231 ns
     - 0.7293 / 0.7293 ns
     - hold -0.0935 ns in both
     - 0.1873 / 0.1873 ns
     - +0.192 ns (+0.083 with sign-off's margins)

Every stage agrees to the report's 0.1 ps, against the 2% of the path that
is allowed. What differs lies outside the SDF. Timing takes the capture
clock at its early value for setup and the late one for hold, and credits
the clock's common path back (0.014 ns at slow, 0.005 ns at fast), while a
simulation takes one value per arc, the maximum at slow and the minimum at
fast, on one clock waveform. Timing also places an input port's wire on the
port's line, which the comparison adds to the first wire. A copy of the slow
SDF with one arc on the path raised by 0.3 ns fails the comparison
("difference +0.3000 ns, allowed 0.1659 ns").

Annotation
----------

The kit's SRAM model conditions each setup and hold check on the clock edge
only, and the byte-mask checks on writes, while the Liberty, and so the SDF,
puts the condition on both ends and labels the mask checks with the
read-or-write condition (review case R7-2). In the SDF as written, 7,024
check entries of the ten macros applied to nothing, and the model's own
1.0 ns limits stood in: 1,737 hold violations at fast in one short entry,
against 2 with the mapped copy. ``gls/sram_sdf.py`` writes the copy that the
simulation reads:

.. list-table::
   :header-rows: 1

   * - entries
     - as the Liberty gives them
     - as simulated
     - why it holds
   * - ``A_DIN``, ``A_ADDR``, ``A_REN``, ``A_WEN`` and their BIST twins
     - condition on the data and the clock end
     - condition on the clock end
     - the core samples these inputs only at the clock edge and only when the condition holds then, which the model judges at the edge
   * - ``A_BM``, ``A_BIST_BM``
     - ``A_RW_ACCESS``
     - ``A_W_ACCESS`` on the clock end
     - the Liberty's own ``when`` is the write condition, and the model's core reads the mask only inside its write branch
   * - ``A_MEN`` checks and widths
     - no condition
     - unchanged
     - they match the model whatever its condition

No other line changes. Each run fails on an SDF entry that is not parsed or
not applied, an SDF instance not found, and any instance of the netlist left
wholly or partly unannotated. The ten macros each keep one model path at its
default, the BIST clock to read data, for which the Liberty has no arc; that
clock and the BIST enable are tied low on every macro, which
``gls/sdf_cover.py`` checks together with a CELL entry of the right type for
each of the 38,087 instances that have timing arcs (tie and antenna cells
have none). Every run of ``make gls`` reported 86,398 of 86,398 check
entries, 160,906 of 160,906 paths and 101,709 of 101,709 wires applied.

Drive and read points
---------------------

The bench drives its core-side inputs and reads its outputs at one point
after each ``core_clk`` edge at the port (review case R7-1). The port budgets
count from the registers' mean clock arrival, which the SDF session reports:
1.547 ns at slow and 0.678 ns at fast. Inputs then change at the input
budget after that arrival (AXI 3.9 ns, streams 4.7 ns), and outputs may be
read from the output budget before the next edge. The outputs set the
point, rounded up to 10 ps (``gls/points.py``, all three revisions):

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival
     - point
     - AXI inputs against their budget
     - stream inputs against theirs
     - inputs may change, timing without margins
     - outputs stable
   * - slow
     - 1.547 ns
     - 5.79 ns
     - 0.34 ns late
     - 0.46 ns early
     - 0.91 to 7.00 ns
     - 2.82 to 10.27 ns
   * - fast
     - 0.678 ns
     - 4.92 ns
     - 0.34 ns late
     - 0.46 ns early
     - 0.45 to 7.71 ns
     - 1.12 to 9.06 ns

At the bench's old fixed point of 1.0 ns, the first annotated run (A0,
``latency``, slow, before the mapped SDF) still passed, since inputs then
change after the hold window of the edge at the registers and outputs are
read one cycle late throughout, but A2's ``latency`` at fast failed with
``m_axis_tdata`` one cycle off. The point favours the outputs by 0.34 ns on the AXI inputs, and lies inside
every port window of timing without margins, which the script checks. The
ring side is driven and read at the falling ``ring_clk`` edge, 20 ns after
the rising one, which the bench fixes: that is 5.6 ns after the ring input
budget and 6.4 ns before the output budget, but inside the ring ports'
windows of timing without margins (inputs -0.36 to 37.28 ns, outputs 1.34
to 41.17 ns at slow). The scan shift bench drives and samples at the falling
edge of its 40 ns clock, outside the 25% scan budgets on both sides, with at
least 17 ns to spare against the SDF's delays.

Timing checks that may fire
---------------------------

``gls/exempt.py`` finds from each netlist the 14 flops whose timing checks
are off: the first stages of the four ``exu_sync`` instances (the
synchronizer entry of the crossings), the first sample flop of
``u_core_reset``, which takes ``core_rst_n`` at its data input with no clear
(the reset entry), and the three flops of each of the three asynchronous
``exu_reset_sync`` instances, cleared straight from a reset port through
buffers and, for the link resets, the AND of both ports (review case R7-4).
The list is the same for A0, A1 and A2 (``gls/exempt.txt``). Their delays and
checks stay in the SDF, and a harness holds their notifiers at a constant,
so a violation there is reported and leaves no unknown value; the simulator
has no switch for one instance's checks. Generation fails on a flop of
neither kind and on a synchronizer or reset entry without a flop.

``gls/judge.py`` allows any other violation only within one period of the
flop's clock after a reset's assertion reached the flop or a cleared flop
of the same clock that feeds it, as a monitor of every clear records in the
run. One further rule allows a recovery or removal violation before
the first release of a reset port, at a flop whose clear is tied high. Four
such flops (``u_fetch.bundle_q[2]``, ``[3]``, ``[4]`` and ``[21]``) see their
tied clear settle from its unknown power-up value through 11 buffers and
inverters into the first clock edge, at every slow run; they have no reset
and no specified value before their first load. A violation at any other
flop fails the run, and so does an unknown value at an output port where the
interface makes the value known, which a monitor checks at the read point.

Runs
----

``make gls`` on the working tree that was committed as 647d244 while it
ran, two bench entries at a time on three threads each beside a sign-off
run (25 December, 46 minutes in all):

.. list-table::
   :header-rows: 1

   * - step
     - A0
     - A1
     - A2
   * - bench at slow, 12 entries, point 5.79 ns
     - pass, 259 s
     - pass, 267 s
     - 10 pass, ``branch`` and ``reset_ring`` fail as listed misses, 314 s
   * - bench at fast, 12 entries, point 4.92 ns
     - pass, 206 s
     - pass, 280 s
     - 11 pass, ``reset_ring`` fails as a listed miss, 276 s
   * - scan shift at slow, 8 chains (647 646 647 646 647 646 646 97 flops)
     - pass, 0 violations
     - pass, 0 violations
     - pass, 0 violations
   * - scan shift at fast
     - pass, 0 violations
     - pass, 0 violations
     - pass, 0 violations
   * - four-state reset check, slow, 8.68 ns
     - pass
     - pass
     - pass
   * - R3-10 sweep, slow
     - 
     - void, the enable never moved
     - pass, W kept at all 324 offsets

The first entry timed alone (A0, ``latency``, slow, four threads) took
3.6 s. One bench entry took 6 to 119 s in this run, so the whole set ran at both corners for
every revision and nothing was cut. The SDF comparison passed, and the
three bad inputs failed with their own messages. ``make gls`` ended ``21
passed, 0 failed``. The 81 judged runs reported 1,452 violations on 35 flop
and check pairs and every one was allowed by a rule. Every run reported 0
unknown values at the output ports.

Release 1.4 ran ``make gls`` again in its clean checkout of 38f11ff, after
its sign-off, with the default three entries at a time on four threads, in
30 minutes. It ended ``21 passed, 0 failed`` with the same SDFs, byte for
byte, the same table of allowed violations and the same sweep summaries as
the run above (step times 7 to 225 s).

Violations reported and not failed
----------------------------------

``build/gls/violations.tsv`` lists every pair with its rule and count. In
summary:

.. list-table::
   :header-rows: 1

   * - rule
     - flops and check
     - why the value left does not matter
   * - synchronizer first stage
     - ``u_status_ack_sync.meta`` (1,157 in 74 runs), ``u_control_req_sync.meta`` (21), ``u_status_req_sync.meta`` (3), setup
     - the second stage takes the value one edge later, so a toggle caught late is taken one cycle later, which the handshake waits for
   * - reset synchronizer flop
     - ``u_core_link_reset`` ``stage[0]``, ``stage[1]``, ``reset_q``, recovery, once each
     - only the first stage can take a 1 at a release, and the later ones hold 0 with 0 at their data input
   * - reset assertion, own clear
     - 16 ring and AXI flops, among them ``ctrl_run_q``, ``ctrl_start_q[0]``, ``status_req_q``, ``ring_status_q[7]``, the link resets' later stages and ``u_axi.rdata_q[12]`` (36 runs, at the power-up reset), setup
     - the reset that reaches the flop clears it and holds it until the release
   * - reset assertion, cleared source
     - ``status_hold_q[7]`` to ``[10]`` behind ``status_req_q``, and the register file's clock gate ``g_row[17].u_gate`` at the power-up reset (36 runs), setup
     - the value in flight as a reset asserts is not specified; an unknown that reaches a checked output fails the run through the bench or the monitor
   * - reset assertion, cleared scan source
     - ``chain_q[2][1]``, ``status_hold_spare_q[0]`` and ``[2]``, ``u_decode.slot_data[108]``, setup at the scan data pin
     - the kit's model checks the scan data pin while scan is off, and its notifier then makes the flop unknown for a cycle, which the silicon does not
   * - power-up settling
     - ``u_fetch.bundle_q[2]``, ``[3]``, ``[4]``, ``[21]``, recovery, every slow run
     - the tied clear settles from its power-up value after the clocks start, before any reset is released, and the flop has no reset

The ring side's flops in the sweeps see violations at the swept reset too.
The sweep lists them for each offset and does not judge them, and runs
without the exemption harness, since it may not reach into the design
beyond reading.

Listed misses
-------------

This section gives the misses as release 1.4 listed them. Release 1.5 found
the cause of each and both entries now pass at both corners (see Release
1.5 below). Two of A2's bench entries fail with delays. Both are listed in
``signoff/pending``, and ``gls/misses.tsv`` lets such an entry pass ``make
gls`` only if it fails with exactly its listed error.

``branch`` at slow (``gls_a2_branch``) fails "loop wait: the program did not
wait" at 34.42 us. It fails the same way, at the same time, at zero delay on
A2's RTL at 8.138 ns with the drive point at 5.1 ns or later, and passes at
5.0 ns, so the cause is the bench's timing at the point that the budgets
give, not the layout. A0's and A1's ``branch`` pass at that point.

``reset_ring`` at slow and fast (``gls_a2_status``) fails in two cases of
``a2_status`` that drop ``core_rst_n`` 1 ns before a ``ring_clk`` edge at the
ports and expect the word already in flight not to load ("seen 0x1,
expected 0x230f7"). A probe of the fast run shows the strobe set after the
edge before, the link reset's clear at the strobe flop 0.73 ns after
``core_rst_n`` fell, and the enable back at hold 1.01 ns after it, but the
enable's buffers and the status flops' data mux take it past the edge: the
flops load 0x0001, the word the core sent after the case's first reset,
whole. The reset-load report of the SDF views puts the path from
``core_rst_n`` to the status flops' data at 1.60 ns plus 0.13 ns setup
against a 0.19 ns clock arrival at fast, and 4.05 ns plus 0.34 ns against
0.43 ns at slow, so the reset must fall 1.6 ns and 4.0 ns before the edge.
The interface's Resets in revision A2 section now states that lead time.
At zero delay the same cases pass at both drive points.

Bad inputs
----------

Each is a make target that must fail, and ``make gls`` fails if one passes
or fails with another message. The timing faults are set from the SDF's own
delays, without derate or uncertainty (review case R7-5).

- ``make gls-bad-setup``: the path from IMEM1's clock through ``A_DOUT[62]``
  and one buffer to ``u_fetch.bundle_q[126]``, which every fetch uses, takes
  7.9554 ns to the data pin from a launch clock at 1.3235 ns, with a setup
  of 0.3180 ns and the capture clock at 1.5691 ns: 6.7043 ns. At 6.666 ns
  the bench (``latency``) passes at zero delay, with 0 violations, and fails
  with the slow SDF, with 85 setup violations at that flop. A harness shows
  the path toggling at the failing edge: "launch edge 19803.684 ns,
  A_DOUT[62] = 1 at 19810.178 ns, bundle_q[126]/D = 1 at 19810.316 ns,
  capture edge 19810.596 ns, 0.280 ns before it".
- ``make gls-bad-hold``: in a copy of A0's fast SDF, the clock wire of
  ``spare_mac1_1_flop_6`` (chain 6, position 41), fed straight from its
  neighbour on the same leaf, is raised by 0.2412 ns, 0.0195 ns beyond its
  hold margin of 0.2217 ns. The scan shift fails ("chain 6 FAIL, pattern
  never seen") with 675 violations at that flop. The check names them setup:
  the data launched by the same edge now arrives before the late clock,
  inside the scan data pin's window, whose hold limit is negative.
- ``make gls-bad-annotation``: A0's slow SDF without the entry of
  ``u_ring.u_status_ack_sync.meta``. The cover check lists the flop as
  missing and the run fails its annotation ("1 instances not annotated").

Review case R3-10 with delays
-----------------------------

``gls/status_sweep.py`` runs a bench of its own that loads a loop over AXI,
starts the core, takes a word W that was loaded and acknowledged with both
flops of the compare at 1, and drops ``core_rst_n`` at an offset from the
next ``ring_clk`` edge at the port, in 10 ps steps and 1 ps where the clears
meet the edge, from clears wholly before the edge to wholly after it. It
reads the status through the ring's ports and samples ``ring_status_q``
every ring cycle through read-only probes.

.. list-table::
   :header-rows: 1

   * - slow corner
     - A1
     - A2
   * - compare flops
     - ``status_seen_q`` and ``u_status_req_sync.stable``
     - ``status_taken_q`` (``spare_ring_2_flop_6``) and ``u_status_req_sync.stable``
   * - clears after ``core_rst_n`` falls
     - 1,835 and 1,836 ps
     - 1,833 and 1,837 ps
   * - compare inputs fall
     - 2,153 and 2,132 ps, 21 ps apart
     - 2,189 and 2,181 ps, 8 ps apart
   * - compare delay in the SDF
     - 397 to 609 ps
     - 325 to 429 ps
   * - offsets, edge before, between and after the clears
     - 332: 210, 12, 110
     - 324: 209, 5, 110
   * - W, W'
     - 0x001b0, 0x000a0
     - 0x00070, 0x001b0
   * - held
     - W at every offset
     - W at every offset
   * - enable of ``ring_status_q`` moved
     - never
     - never
   * - verdict
     - void
     - pass

The two flops of A1's compare share one clear net, so their clears arrive
1 ps apart, and the compare's inputs fall 21 ps apart against a gate delay
of at least 0.40 ns. Its inertial delay swallows that pulse, so the enable
never moves and this run cannot show R3-10 in A1 (review case R7-3). R3-10
keeps its zero-delay evidence (``make skew-window-a1``), and a real gate can
still pass a partial pulse, so the case stays listed for A0 and A1. A2 kept W
at every offset. A sweep over a range that never puts the edge between the
clears ends void, and a copy of A1's SDF with one compare flop's clear wire
raised by 1 ns made A1 lose W at 156 offsets (a bad input, not a result).

Release 1.5
-----------

Release 1.5 traces A2's two bench misses to their causes, times and sweeps
A2's status load at a late core reset, runs the entries that cross between
the clocks at four more seeds, and lists one new miss of the cell models.
The layouts are unchanged.

Bench draws and the waiting cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one-bundle loop of ``branch`` offered its sample ``rand_range(60, 140)``
core cycles after the fork that also sends the run command through the ring,
and counted the loop's passes against a threshold of 20. The bench drew a
random number at every core edge from the same state as the cases, so the
draw depended on the whole history before the fork, and a drive point
changed it. A copy of the bench at 6c594f3 that prints the draw and the
count gave, at zero delay at 8.138 ns:

.. list-table::
   :header-rows: 1

   * - run
     - draw
     - count
     - verdict
   * - A2 RTL, seed 4, drive point 5.0 ns
     - 91
     - 46
     - pass
   * - A2 RTL, seed 4, drive point 5.1 ns
     - 60
     - 16
     - fail, "loop wait: the program did not wait"
   * - ``branch`` at 5.79 ns, seeds 100 to 160, A0 and A1
     - 60 to 140
     - draw - 45 or - 44
     - 7 of 61 fail (seeds 104, 106, 119, 123, 143, 146, 155)
   * - the same on A2
     - 61 to 138
     - draw - 45 or - 44
     - 4 of 61 fail (seeds 119, 126, 131, 140)

Every failing row drew 64 or less. A2's draws differ from A0's at the same
seed because its status reads take one ring cycle more, which is the
history dependence itself. The miss is the bench's, and it fails in every
revision.

Every titled case now reseeds its own state and the engine's per-edge state
from the seed and its title, so a drive point, a ring phase or a change to
another case moves none of its draws. A copy of A2's bench that logs every
case's draws gave the same sequences in all 239 cases at drive points 1.0
and 5.79 ns and at ``+ring_phase_ns=13.37``, and with the second case of
each test changed only those 12 cases differed. Both waiting cases offer the
sample a drawn 24 to 104 cycles after the program's first output word. The
wait bundle first issues 16 cycles (one-bundle loop) and 13 cycles (branch to
itself) after that word, so the counts are at least 13 and 4, and the
thresholds are 11 and 2, two passes of margin; a loop that does not wait
counts 4 and 1. ``make bench-matrix`` prints each run's draw and count.
At equal draws the counts before and after (A0, 5.79 ns):

.. list-table::
   :header-rows: 1

   * - draw
     - 60
     - 63
     - 64
     - 75
     - 92
     - 104
   * - count before (cycles from the fork)
     - 15, 16 (fail)
     - 18 (fail)
     - 19 (fail)
     - 30
     - 48
     - 60
   * - count after (cycles from the first word)
     - 49
     - 52
     - 53
     - 64
     - 81
     - 93

The search of the whole bench and the A1 and A2 patches for other cases
timed from an action that crosses the ring, a synchronizer or a reset found
two that could fail with the history or the phase, both waiting cases of
``branch``. The others either accept every outcome that the phase allows
(a core reset k cycles after an update, a ring reset after an update), wait
well past the interface's figure (a status read 13 ring cycles after an
update, 15 in A2, against 12 and 14), hold the stimulus until the action has
arrived (a run requested in an IMEM burst), or time from the first output
word with no crossing between (AXI and the core on one word, the last
bundles before a core reset). The A2 ``a2_status`` cases are timed from ring
edges after a reset's release, which the interface fixes, and with delays
also from the lead of ``core_rst_n`` (next section).

With the new draws, mutant ``u_ring.control_hold_q[4]`` stuck at 0 survived
in all three revisions: release 1.4 caught it only because the random IMEM
contents happened to start a run at an address with that bit set. A new
``ring`` case starts runs at bundles 335 and 432, which set every bit of
``START``, in a memory filled with halts, and a copy of the RTL with the
mutant fails it.

``make bench-matrix`` in release 1.5's clean checkout of 42e7687, every
entry on the RTL at zero delay at 8.138 ns, four seeds each (the entry's own and +100, +200,
+300, ``+then_seed`` moved alike):

.. list-table::
   :header-rows: 1

   * - revision
     - 1.0 ns
     - 5.0 ns
     - 5.79 ns
     - 7.0 ns
     - ``branch`` at 5.79 ns, seeds 100 to 160
   * - A0
     - 48 of 48
     - 48 of 48
     - 48 of 48
     - 48 of 48
     - 61 of 61, count = draw - 11
   * - A1
     - 48 of 48
     - 48 of 48
     - 48 of 48
     - 48 of 48
     - 61 of 61, count = draw - 11
   * - A2
     - 48 of 48
     - 48 of 48
     - 48 of 48
     - 48 of 48
     - 61 of 61, count = draw - 11

Mutants stay at 30 of 30 and 20 of 20 and coverage at 99.7% of lines and
98.9% (A0) or 99.3% (A1, A2) of branches in release 1.5's sign-off. The
workload's draws changed too, so power at the workload moved from 30.62,
30.63 and 30.42 mW to 30.50, 30.51 and 30.31 mW, inside the record's
tolerance.

A late core reset in revision A2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``core_rst_n`` falls, the ring side's link reset clears
``status_strobe_q``, whose cleared value must reach the data pins of
``ring_status_q`` before the next ``ring_clk`` edge to hold a word whose
strobe is set. The core side's link reset clears ``status_req_q`` and the
acknowledge's synchronizer, after which ``status_hold_q`` reloads the core's
status at every ``core_clk`` edge, and the core runs to its fourth edge.
``make a2-reset-window-timing`` times both paths from the port
(``gls/status_reset_paths.tcl``), per bit of the 15, with the SDF's delays
and with sign-off's derate (0.95/1.05) and uncertainty (0.26 ns setup,
0.05 ns hold). Leads are before the ``ring_clk`` edge at the ports:

.. list-table::
   :header-rows: 1

   * - corner
     - ring side: every bit loads below, every bit holds from
     - core side: no reload below, reload from
     - ``status_hold_q`` to ``ring_status_q``
     - window for a reloaded word
   * - slow, SDF
     - 2.598, 3.968 ns
     - 2.704, 4.048 ns
     - 2.018 to 2.216 ns
     - none, 622 ps short
   * - slow, sign-off's margins
     - 2.384, 4.452 ns
     - 2.375, 4.648 ns
     - 1.917 to 2.327 ns
     - 4.082 to 4.452 ns, core edge 1.694 to 2.064 ns before the ring edge
   * - fast, SDF
     - 0.992, 1.546 ns
     - 0.982, 1.517 ns
     - 0.867 to 0.955 ns
     - none, 229 ps short
   * - fast, sign-off's margins
     - 0.877, 1.896 ns
     - 0.819, 1.913 ns
     - 0.824 to 1.002 ns
     - 1.502 to 1.893 ns, core edge 0.683 to 1.074 ns before the ring edge

The last bit to hold is ``ring_status_q[14]`` at slow: ``core_rst_n``, six
buffers, the AND that forms the link reset's input, ``u_ring_link_reset``'s
``reset_q`` (clear to output), the scan mux, the strobe flop
``spare_ring_4_flop_6`` (clear to output), ``spare_ring_0_inv_3``, three
inverters and the data mux, 21 cells, 4.255 ns of data plus 0.345 ns setup
and 0.26 ns uncertainty against a 0.408 ns clock arrival, 4.452 ns. The
interface rounds it to one lead of 4.5 ns for every corner. The earliest
arrival, 0.877 ns at fast, bounds the other end, and the interface gives
0.85 ns. The window for a reloaded word pairs early and late analyses of
different bits, so it is a bound, and only timing with margins opens it.

``make a2-reset-window`` sweeps A2's final netlist with the SDF at both
corners (``gls/reset_window_tb.sv``). A program of eight four-bundle blocks
at addresses that form a distance-4 code in ``PC[8:2]`` keeps the core
running, so the word in flight and any reloaded word differ in at least four
bits. Up to 120 points share one simulation: the bench holds the core in
reset for 12 edges, sends ``RUN`` again, waits for the strobe on a word of
the running core, sets the phase by stretching one low phase of
``core_clk``, and drops ``core_rst_n`` at the lead. It records the strobe,
the word in flight, the held word and ``status_hold_q`` after each of six
core edges, and ``ring_status_q`` 20 ns after the edge. A point is void if
the strobe is not set or the words differ in fewer than four bits.

.. list-table::
   :header-rows: 1

   * - corner
     - points (leads by 25 ps, 64 phases by 127 ps)
     - word in flight
     - mix of the last word and the word in flight, or unknown bits
     - last word held
     - reloaded word
   * - slow
     - 10,304, 1.500 to 5.500 ns, none void
     - up to 3.225 ns (3.500 ns at phases 1,399 to 6,994 ps)
     - 3.250 to 3.650 ns
     - from 3.675 ns
     - none
   * - fast
     - 5,696, 0.300 to 2.500 ns, none void
     - up to 1.200 ns (1.300 ns at phases 1,017 to 6,994 ps)
     - 1.225 to 1.350 ns
     - from 1.375 ns
     - none

The unknown bits come from setup violations at ``ring_status_q``, which the
notifiers turn into X, and they stay until the first word after the
release. The sweep lists every violation of each point and does not judge
them. ``make a2-reset-window-bad`` holds the strobe low and fails with
"RESET-WINDOW FAIL (slow: 192 void points)". ``make
a2-reset-window-late-strobe`` makes the strobe's clear 1.0 ns later in a
copy of the fast SDF and must see a reloaded word, which it does at 24
points (leads 1.975 to 2.300 ns); the same check on the real SDF fails
with "no point loaded a reloaded word". The figures are those of ``make
gls`` in release 1.5's clean checkout of 42e7687 (172 s with six jobs),
equal point for point to the earlier run on the working tree.

No reloaded word loads with the SDF's delays, but the edge can leave a mix
of the last word and the word in flight, or unknown bits, for a band of
leads at each corner, and with sign-off's margins a reloaded word cannot be
ruled out. By the rule of this job that is a design miss of A2, listed as
``a2_status_window``. Review case R3-10 is closed in A2 only for a core
reset outside that band, and the interface's Resets in revision A2 now
states the band (0.85 to 4.5 ns) and the lead of 4.5 ns. The layout is
fixed, and a later revision could register ``core_rst_n`` into the ring
domain before the link reset, so that the clear meets the strobe flop
synchronously.

The bench takes the lead as ``STATUS_RESET_LEAD_NS`` (4.5 ns). The case
that drops ``core_rst_n`` 1 ns before the load edge with the core halted is
now inside the band, and it is judged bit by bit: each bit must be the last
word's or the word in flight's where the reset status is known (C0, C2[7:1],
C3). Four new cases run the core, reset the ring, and drop ``core_rst_n``
4.5, 3.5 and 1.3 ns before and 1 ns after the edge that loads the running
core's first word after the ring reset. At 4.5 ns the ring's 0 must be
kept, inside the band the word is printed and must stay until the first
word after the release, and after the edge the running core's word must be
kept. A copy of the A2 RTL whose strobe ignores the link reset fails the
4.5 ns case ("seen 0x2dcfe, expected 0x0"). With delays in release 1.5's
``make gls``, A2's ``reset_ring`` and ``branch`` pass at slow and at fast
at every seed (``branch`` drew 75 and counted 64); the
halted case at 1 ns read 0x1 (the word in flight) at both corners, and the
running cases inside the band read 0xd000 and 0xda00 at slow and 0x0 and
0xd200 at fast.

More seeds and the clocks' phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each annotated entry ran at one seed in release 1.4, and the chained
entries reseed from ``+then_seed``, so a seed alone would not move them.
``make gls`` now also runs ``branch``, ``ring``, ``reset_core``,
``reset_ring`` and ``reset_both`` of every revision at both corners at four
more seeds, the entry's own plus 100, 200, 300 and 400, with ``+then_seed``
moved by the same offset (``$(revision)-gls-seeds-$(corner)``). ``ring`` and
the reset entries place updates, captures and resets against the other
clock, and ``branch`` chains ``a1_flags`` in A1 and A2, which clears flags
through the ring and reads status across resets. The other entries start
programs through the ring and poll for the halt, and the bench aligns its
model to the first output word, so the cycle in which a run arrives is not
checked there. The judging rules are the same.

``gls/crossing_monitor.sv`` is bound into every bench run and prints, for
each crossing, the time from its start to the next edge of the other clock
at the ports: from the ``ring_clk`` edge that takes ``ring_update`` or
toggles ``control_req_q`` to the next ``core_clk`` edge, from the
``core_clk`` edge that toggles ``status_req_q`` to the next ``ring_clk``
edge, and from each reset port's edges to the next edge of both clocks.
``make gls-crossings`` (``gls/crossing_offsets.py``) tables them by
revision, corner, entry and seed, with the number of the eight 1/8-period
bins of ``core_clk`` that each kind hit. From ``build/gls/crossings.tsv``
of release 1.5's ``make gls``, at slow, over the entry's own seed and then
all five:

.. list-table::
   :header-rows: 1

   * - revision, entry
     - control word to ``core_clk``: events, offsets, bins own / five seeds
     - ``core_rst_n`` release to ``core_clk``: bins
     - ``ring_rst_n`` release to ``core_clk``: bins
   * - A0 ``branch``
     - 35, 0.18 to 7.90 ns, 4 / 8
     - 1 / 1 (2.848 ns)
     - 1 / 4
   * - A0 ``ring``
     - 125, 0.12 to 8.05 ns, 5 / 8
     - 1 / 1
     - 2 / 5
   * - A0 ``reset_core``
     - 280, 0.03 to 8.03 ns, 8 / 8
     - 6 / 8
     - 1 / 4
   * - A0 ``reset_ring``
     - 100, 0.31 to 7.97 ns, 6 / 8
     - 1 / 1
     - 7 / 8
   * - A0 ``reset_both``
     - 150, 0.00 to 8.13 ns, 6 / 8
     - 1 / 1
     - 4 / 7
   * - A1 and A2 ``branch`` (with ``a1_flags``)
     - 1,180, 0.01 to 8.13 ns, 8 / 8
     - 1 / 1
     - 1 or 2 / 7 or 8
   * - A2 ``reset_ring`` (with ``a2_status``)
     - 315, 0.03 to 8.11 ns, 8 / 8
     - 8 / 8
     - 8 / 8

Over five seeds the control word reaches every bin in every entry. A
status toggle meets a ring edge closer than 15.7 ns only straight after a
core reset; otherwise the handshake keeps it 15.7 to 36 ns ahead of the
edge. The release of ``core_rst_n`` keeps one phase (2.848 ns at slow,
3.718 ns at fast) outside ``reset_core`` and ``a2_status``, because the
drive point fixes it, and the bench releases ``ring_rst_n`` 20 ns before a
ring edge. The offsets are between the clock ports, not at the
synchronizers' clock pins.

The extra seeds passed everywhere except
``reset_core`` at seed 209 at fast in A0 and in A1. The bench passes, but
``ring_dout`` reads ``1100100x`` at 301.31 us. A core reset clears
``u_ring.u_ring_link_reset.reset_q`` 0.1 ns before a ``ring_clk`` edge, that
flop drives the scan data pin of ``u_ring.chain_q[1][0]``, and the kit's
flop model checks ``SCD`` although ``scan_en`` is 0 and turns the flop
unknown, which the chain shifts out. The judge allows the violation but
fails any unknown that reaches an output. The same run with only that
flop's notifier held reported the same 25 violations, no unknown at any
port, and ``BENCH PASS``. The chip's flop takes ``D`` while ``scan_en`` is
0, so this is a limit of the model, listed as ``gls_scan_data_model`` in
``signoff/pending``, and ``gls/misses.tsv`` names these two runs alone with
their exact failures.

``make gls-bad-seeds`` (A0 ``ring`` at seed 108 with a 40 us watchdog) must
fail, and ``make gls-bad-crossings-line`` and ``make gls-bad-crossings-log``
(an offset line cut short, and a run without its log) must fail the table.
The six seed sets took 1,357 s in a first run with three jobs of two
threads each beside other runs, so the whole ``make gls`` was estimated at
about 54 minutes and the four seeds were kept.

Release 1.5 ran ``make gls`` in its clean checkout of 42e7687 after its
sign-off, in 50 minutes, and it ended ``34 passed, 0 failed``: the SDF
comparison, the twelve entries of each revision at both corners (2 to 3
minutes a set), the six seed sets (168 to 267 s each), the scan shift and
reset checks, the R3-10 sweeps (A2 pass, A1 void as before), the late-reset
sweep and its late-strobe check, the crossing table, and the seven bad
inputs, each failing with its own message. The 201 judged runs reported
4,459 timing-check violations on 62 flop and check pairs, each allowed by a
rule, and two runs failed as ``gls_scan_data_model`` lists them.

Revision B0
-----------

From revision B0 on, ``make gls`` simulates B0 alone. Revisions A0, A1 and
A2 are simulated by release 1.5's own ``make gls`` in the build that ``make
r15-src`` unpacks. The steps and rules are those above: every bench entry
at ``func122``'s 8.138 ns at slow and fast, the crossing entries at four
more seeds, the scan shift through every chain, the four-state reset check,
the SDF comparison and the crossing table, with every timing-check
violation allowed only by a rule of ``gls/judge.py``. The R3-10 sweep and
A2's lead timing stay with release 1.5. ``make gls-layout`` copies
``final.def`` and ``final.v`` into ``build/gls/b0/layout`` before the runs,
and every step reads that copy, so a rebuild of the layout while the runs
go on cannot change their input. Four runs of two threads each share eight
threads.

SDF views of B0
~~~~~~~~~~~~~~~

On B0's layout of 00:23 the worst ``func122`` setup path at slow starts at
an input port (``s_axi_awlen[2]`` to ``u_axi.target_q[2]``, 0.320 ns with
sign-off's margins), and the SDF stage of the flow reports the worst path
with ``get_pins``, which finds no pin of that name, so the stage stops with
"STA-0511 report_checks command failed". The runs below used a copy of the
stage that looks the start and end up among the ports as well
(``SDF_SCRIPT`` names it). Until the flow's stage takes the same change,
``make gls`` fails at its SDF views whenever the worst path starts at a
port. With that copy, the SDF comparison passes at both corners with every
stage equal to the report's 0.1 ps (layout of 00:23):

.. list-table::
   :header-rows: 1

   * - path
     - stages
     - path, timing / SDF
   * - setup at slow, ``s_axi_awlen[2]`` to ``u_axi.target_q[2]``
     - 59
     - 3.3256 / 3.3256 ns
   * - hold at fast, ``u_regfile.g_row[2].row_q[21]`` to ``g_row[6].row_q[21]`` (``SCD``)
     - 40
     - 0.1828 / 0.1828 ns

The drive and read point is 6.05 ns at slow and 4.99 ns at fast on that
layout, and 5.73 and 4.89 ns on the layout of 01:17, inside every port
window.

Status word at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

B0 clocks ``ring_status_q`` and ``ring_status_spare_q`` through one clock
gate (``u_ring.u_status_gate``, ``sg13g2_slgcp_1``) whose enable is
``status_strobe_q``, and ``status_hold_q`` stops loading while the core
link reset is asserted. ``make b0-status-sweep`` checks that a core reset
at any lead leaves the last word or the word in flight, whole.

``gls/status_sweep.py`` runs ``gls/status_sweep_tb.sv`` on the final
netlist with the SDF. The bench loads eight four-bundle blocks whose
addresses form a distance-4 code in ``PC[8:2]`` and keeps the core running
through them. For each point it waits for a ring edge at which the strobe
will be set, with the ring's word and the word in flight both from the
running core and differing in at least four bits, puts a ``core_clk`` edge
at the point's phase before the edge that loads the word, and drops
``core_rst_n`` at the point's lead before that edge. It records whether the
strobe rose, the last word, the word in flight, ``status_hold_q`` after six
``core_clk`` edges, ``ring_status_q`` with the four flag bits 20 ns after
the edge, and whether each of the 19 status flops saw a clock edge. Leads
run from -1.0 to 38.95 ns in 50 ps steps, a whole ring period, at 16 phases
509 ps apart. A point fails on a mix, an unknown, the core's status in
reset, flops that split on the clock, or the word in flight at a lead of
4.5 ns or more. It is void where the strobe did not rise or the words are
too close, and the sweep fails on more than 10% void points, on a lead void
at every phase, on a run that it cannot read, and on any violation that no
rule allows. ``make a2-status-sweep`` runs the same sweep on A2's final
netlist and SDF from release 1.5's build, and passes only if A2 loads bad
words inside the leads at which, by release 1.5's timing of A2's SDF, the
cleared strobe reaches some status bits before the edge and others after
it (2.598 to 3.968 ns at slow, 0.992 to 1.546 ns at fast).

.. list-table::
   :header-rows: 1

   * - revision, corner
     - points
     - void
     - bad
     - word in flight loaded up to
     - last word kept from
     - violations at the status gate
   * - B0 slow, layout of 00:23
     - 12,800
     - 0
     - 0
     - 2.250 ns
     - 2.300 ns
     - 16, setup of ``GATE``, all at 2.300 ns, last word kept
   * - B0 fast, layout of 00:23
     - 12,800
     - 0
     - 0
     - 0.850 ns
     - 0.900 ns
     - 16, setup of ``GATE``, all at 0.900 ns, last word kept
   * - B0 slow, layout of 01:17
     - 12,800
     - 0
     - 2
     - 1.750 ns
     - 1.800 ns
     - 16, setup of ``GATE``, all at 1.800 ns, last word kept
   * - B0 fast, layout of 01:17
     - 12,800
     - 0
     - 0
     - 0.650 ns
     - 0.700 ns
     - 16, setup of ``GATE``, all at 0.700 ns, last word kept
   * - A2 slow
     - 12,800
     - 0
     - 308
     - 2.650 ns
     - 3.650 ns
     - no gate
   * - A2 fast
     - 12,800
     - 0
     - 97
     - 1.000 ns
     - 1.350 ns
     - no gate

In B0 the decision lies at one lead for all 16 phases, and at every point
the 19 status flops were all clocked or none was. A2 mixes the two words or leaves unknown bits from
2.70 to 3.60 ns at slow and 1.05 to 1.30 ns at fast. That is wider than
release 1.5's band of 3.25 to 3.65 ns, because that sweep held the halted
core's word, which differs from the word in flight in other bits. On the
layout of 00:23 the sweeps report

::

  STATUS-SWEEP PASS (B0 slow: 12800 points, 0 bad, 0 void)
  STATUS-SWEEP PASS (B0 fast: 12800 points, 0 bad, 0 void)
  STATUS-SWEEP BAND SHOWN (A2 slow: 304 bad points at leads 2700 to 3600 ps inside the band 2598 to 3968 ps, 4 outside it, 0 void)
  STATUS-SWEEP BAND SHOWN (A2 fast: 96 bad points at leads 1050 to 1300 ps inside the band 992 to 1546 ps, 1 outside it, 0 void)

The two bad points of B0 on the layout of 01:17 (leads 1.45 and 1.50 ns at
the phase of 1.526 ns) load the word in flight with bit 8 unknown, which
``status_hold_q[8]`` took at the ``core_clk`` edge 0.3 ns before the ring
edge. That edge's violation is the setup of the scan data pin (its limit,
0.356 ns, is the SDF's ``SCD`` setup, not ``D``'s): on that layout the scan
chain puts ``u_core_link_reset``'s ``stage[1]`` in front of
``status_hold_q[8]`` and ``reset_q`` in front of ``status_hold_q[4]``, so the
link reset's clear moves their scan data inside the window of a core edge.
The kit's flop model checks ``SCD`` while ``scan_en`` is 0 and turns the flop
unknown, which the chip's flop does not, and ``D`` did not move. This is the
model limit that release 1.5 listed as ``gls_scan_data_model``. The sweep
fails on it and stays failing until the open items name it for B0 or the
stitching keeps flops that the link reset clears away from the scan data
pins of ``status_hold_q``. The sweep table labels such points "unknown from
status_hold_q".

A2's five bad points outside the band (2.00 to 2.05 and 2.50 to 2.55 ns at
slow, 0.95 ns at fast) load two unknown flag bits that ``status_hold_q``
already held before the edge: the kit's flop model checks the scan data pin
of ``status_hold_spare_q[0]`` and ``[2]`` while scan is off, as in the
``gls_scan_data_model`` case of release 1.5. Two bad inputs must fail:
``make b0-status-sweep-void`` holds the strobe low ("STATUS-SWEEP FAIL (B0
slow: 168 void points, more than 10%; 21 leads void at every phase, first
0 ps)"), and ``make b0-status-sweep-late-clear`` makes the wire into the
strobe's clear 4 ns later in a copy of the fast SDF, so that the word in
flight loads up to 4.85 ns ("STATUS-SWEEP FAIL (B0 fast: 64 bad points)").
Both corners of B0 took 340 to 418 s with eight runs of one thread at a
time, and A2 about 360 s.

The status clock gate's timing check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate's latch checks ``GATE`` against the rising ``CLK``, and a sweep
that lands the strobe's clear next to the edge fires it: at slow ``GATE``
fell 168 ps before ``CLK`` at the gate against a setup of 224 ps. The gate
is treated as a synchronizer's first stage. ``gls/exempt.py`` lists it
(scheme ``clock gate``), the harness holds its notifier, and the judge's
rule "status gate decision" allows a setup or hold violation there only
within one ``ring_clk`` period after the link reset's clear reached
``status_strobe_q``. Any other check of the gate fails the run. The latch
is the one element that decides at that edge, and every status flop follows
the one gated clock, so the outcome that matters is whether the whole word
loads, which the sweep checks point by point. How long a latch that goes
metastable takes to settle is outside a model without widths. Note that
the kit's latch model cannot turn unknown through its notifier at all,
because its level rows outrank the notifier's edge row whenever the clock
is 0 or 1, as Verilog's rules for primitives give it (a five-line bench of
the primitive shows it). Holding the notifier therefore changes nothing
in these runs, and the rule is what the treatment adds. ``make
gls-bad-status-gate`` raises the gate's ``GATE`` setup to 39.9 ns in a copy
of the slow SDF, and the ring entry must fail the judge, since no clear of
the strobe explains those violations: "fail: violation 481088 ps
u_ring.u_status_gate.u_cell setup short by 818 ps: a check of the status
clock gate with no clear of its enable in the period before it" (1,648
such failures).

Runs on B0
~~~~~~~~~~

B0's layout was being rebuilt while these runs went on, so ``make gls`` ran
twice, each time on the copy that ``make gls-layout`` took, with
``SDF_SCRIPT`` naming the corrected copy of the SDF stage. The first run
read a copy of the layout of 00:23 (``final.def`` 95516966b355aae0,
``final.v`` cf67974e05d0b2f7 by SHA-256), written before the layout's own
extraction, through ``FLOW_DIR`` naming a folder that held it. The second
read the layout of 01:17 (``bd2a9aef5b5476ff``, ``35944caf63d5a092``):

.. list-table::
   :header-rows: 1

   * - step
     - layout of 00:23
     - layout of 01:17
   * - SDF comparison, slow and fast
     - pass
     - pass
   * - bench at slow and at fast, 12 entries each
     - pass, 142 s and 129 s
     - pass, 108 s and 99 s
   * - crossing entries at four more seeds, slow and fast (25 runs each)
     - pass, ``reset_core`` at seed 209 included
     - pass
   * - scan shift, 8 chains, slow and fast
     - pass, 0 violations (647 647 647 646 647 647 646 99 flops)
     - fail, chain 5 (648 flops) never shows its pattern at either corner
   * - four-state reset check, slow, 8.68 ns
     - pass, 4,843 checks
     - pass
   * - status sweep, B0, slow and fast
     - pass, 25,600 points, 0 bad, 0 void
     - fail at slow, 2 bad points (above); pass at fast
   * - status sweep, A2, slow and fast
     - band shown, 400 bad points inside it
     - the same
   * - crossing table
     - pass, 616 rows from 64 runs
     - pass
   * - nine bad inputs
     - each failed with its own message
     - each failed with its own message
   * - ``make gls``
     - "21 passed, 0 failed", 31 minutes
     - "18 passed, 3 failed", 30 minutes

In the second run the shift through chain 5 fails with 2,030 setup
violations at slow, most of them at ``u_ring.ctrl_start_q[2]`` to ``[7]``
and ``ctrl_spare_q[0]`` and ``[3]``, short by up to 81 ps at every shift
edge, with the scan data launched by the same edge from ``core_clk`` flops
such as ``g_mac[1].u_slot.e2_valid`` and ``u_ring.ctrl_valid_q``. The data
thus arrives before the capturing clock, which points to the shift-mode
hold of that layout's stitching, and the layout's own timing in ``shift``
has to show it. The first run's chains passed at both corners.

On the first layout the bad setup path is IMEM1's ``A_DOUT[19]`` to
``u_fetch.bundle_q[83]``, 6.7863 ns, and the bench fails at 6.748 ns with
79 violations; the bad hold flop is ``spare_mac1_5_flop_6`` (chain 6,
position 90). The first run's 323 judged runs, sweeps included, reported
5,210 violations on 38 flop and check pairs, and the second run's 321
reported 6,173 on 46, each allowed by a rule. The list of misses is empty
for B0. Both runs have to be repeated on B0's final layout.

What the simulation does not cover
----------------------------------

- Metastability beyond a timing check: a synchronizer's first stage resolves
  at once in simulation, and its checks are off.
- A pulse shorter than a gate's delay is swallowed, so a real gate's partial
  pulse is not simulated (review case R3-10 in A1).
- One value of each delay: the maximum at slow and the minimum at fast,
  without on-chip variation, and one nominal extraction scaled by corner.
- Each bench entry at its own seed, and the entries that cross between
  the clocks at four more (release 1.5). The bench's drive point fixes the
  phase of ``core_rst_n``'s release against ``core_clk``, so no seed moves
  it, and ``ring_rst_n`` is always released 20 ns before a ring edge.
- The R3-10 sweep at one word and one phase; the late-reset sweep of A2 at
  one held word (the halted core's) and 64 phases.
- The SRAMs' notifier reaches nothing in the kit's model, so an SRAM check
  is reported but corrupts no data; none fired in these runs.
- The kit's flop models check the scan data pin while scan is off, which
  the silicon does not need.
- In B0, how the status clock gate's latch settles when its enable falls
  inside its window: the simulation takes one outcome for the whole word,
  and a clock pulse that some status flops take and others miss is not
  modelled.
