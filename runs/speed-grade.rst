Speed grade of 122.88 MHz
=========================

The block gains a second speed grade, ``core_clk`` at 122.88 MHz (8.138 ns),
with the same layouts. Revision A0's layout is release 1.0's, byte for byte.
Revision A1 is the same metal-only ECO of it, with the round ECO's OR tree
rebuilt by depth, because its worst path would have kept about 0.02 ns at
the new period. Both are signed off in ``func``, ``func122`` and ``shift``.

Revision A0 is release 1.0's
----------------------------

The new mode adds ``constraints/func122.sdc``, and the crossing file's
comment now gives the 8.68 ns bound's reason at both grades. Nothing else
that A0's synthesis and layout read was changed. Because ``make`` rebuilds
A0 whenever a file in ``constraints/`` changes, A0 was rebuilt from the
RTL on the working tree at commit b11201d (``make layout``, 9.5 minutes).

Release 1.0's layouts were rebuilt in a separate clone of d760b8a, with
``build/`` linked to an empty folder, by ``make layout a1-layout`` (17
minutes). No sign-off was run there, since release 1.0's configurations
lack ``func122`` and fail the present limits. ``make compare-a0
COMPARE_BUILD=<that build>`` then compared A0's results file by file::

   compare-a0: same     891e32df6b32567a  synth/exu_synth.v
   compare-a0: same     372da4229f174fb8  flow/final.def
   compare-a0: same     6fbe2996cdb7698a  flow/final.gds
   compare-a0: same     2a35fa87dc93314d  flow/final.v
   compare-a0: same     200c022c8a4e619f  flow/final.spef
   compare-a0: same     27ce67cc85b79764  flow/exu.lef
   compare-a0: PASS, 6 files equal those of /var/cache/exu-r10-build

The clone's final DEF, merged GDS and A1 files also equal those of the
release run of d760b8a (``runs/closure.rst``). The comparison was seen to
fail on a copy of the DEF with one byte changed.

Revision A1's round tree
------------------------

Release 1.0's A1 joined the 23 round inputs (``round_lsb`` and the 22
sticky bits) pair by pair, nearest first, so unlike polarities met and took
inverters and muxes, and it ANDed the result with ``round_carry_in`` in a
mux. ``flow/eco_round.tcl`` now builds a tree of depth 5 in which levels 1,
3 and 5 are NOR-type gates (``nor2_1``, or ``a21oi_1`` with A1 and A2 tied
together) and levels 2 and 4 are ``nand2_1``. Every input enters at a NOR
level, 20 at level 1 and 3 at level 3, so the tree needs no inverter and
ends active-low. One inverter on ``round_carry_in``, a register output with
time to spare, and one NOR-type gate beside the adder give
``round_carry``. Each slot takes 24 gates, 10 of the MAC cluster and the
rest from grid clusters within the 120 um reach. The ECO still takes 68
spares, 65 of them within 60 um, and adds, moves or resizes no cell.

``make a1-paths`` reports the paths at the slow corner in ``func122``, with
the flow platform's slow Liberty that sign-off reads and the flow's own
extraction. Its slacks were within 0.05 ns of sign-off's on the same layout
(+0.028 against +0.019 ns for slot 0 before the change).

.. list-table::
   :header-rows: 1

   * - path, setup at slow in ``func122``
     - release 1.0
     - now
   * - round carry, slot 0
     - +0.028 ns, 7 spare stages, 1.466 ns
     - +0.450 ns, 6 spare stages, 0.937 ns
   * - round carry, slot 1
     - +0.235 ns, 7 spare stages, 1.697 ns
     - +0.806 ns, 6 spare stages, 1.058 ns
   * - flags, ``sat_event`` to the flag flop
     - +1.128 to +1.832 ns, 2 spare stages
     - +1.124 to +1.831 ns, 2 spare stages
   * - flags into the status word
     - +4.871 ns
     - +4.866 ns

The stages of slot 0 now are ``a21oi`` 0.201, ``nand2`` 0.089, ``nor2``
0.110, ``nand2`` 0.153, ``nor2`` 0.092 and the joining ``a21oi`` 0.292 ns,
where release 1.0 had two ``mux2`` stages of 0.367 and 0.265 ns and an
``a21oi`` of 0.308 ns. The joining gate is the slowest stage, since a
``_1`` drive carries the carry into two adder pins. Slot 1 is alike. The
flag ECO did not change.

The A1 netlist was proved equal to the patched RTL (``make a1-equiv``:
EQUIVALENT), and ``make xor`` passed: every layer outside the routing stack
is identical, and Metal1 has the same geometry with more shapes. The
spare-cell map was made again (``make spare-map``).

Sign-off
--------

Both configurations were run whole with ``--record`` on the working tree,
A0 after commit b11201d (its layout release 1.0's) and A1 after commit
b285a5f (the ECO of commit 73697da), one after the other on eight jobs, and
``runs/signoff.csv`` was committed from them. Worst slack by mode, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - A0 setup, slow
     - A0 hold, fast
     - A1 setup, slow
     - A1 hold, fast
   * - ``func``, 8.68 ns
     - +1.158
     - +0.108
     - +0.948
     - +0.113
   * - ``func122``, 8.138 ns
     - +0.616
     - +0.108
     - +0.406
     - +0.113
   * - ``shift``, 40 ns
     - +3.478
     - +0.108
     - +3.476
     - +0.113

The verdicts::

   SIGNOFF PASS exu: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS exu-a1: 31 passed; not applicable: rebuilt, levels, record
   PASS  frozen       6 of 6 items passed, 239 s
   PASS  faults       1 of 1 items passed, 1103 s

``record`` is not applicable in a run that writes the record. Both DRC runs
passed with the density rules (0 violations), LVS passed with the SRAMs as
black boxes, and the A1 XOR fault (a spare moved by one site) was caught.
``make own-checks`` on the same A0 layout: 5 passed, 0 failed. Power was
read at the workload in ``func`` only (28.48 and 28.49 mW at typical,
115.2 MHz); for 122.88 MHz see below.

Worst paths
-----------

A0, setup at slow in ``func122``, +0.616 ns: the path of release 1.0 at
115.2 MHz, from ``u_decode.slot_data[65]`` to ``u_bypass.g_slot[0].stage0[5]``,
the operand of slot 0 through the bypass crossbar. Its largest stages are an
``and4_1`` built by timing repair (0.63 ns) and the decode register's clock
to output (0.48 ns). A0 is not laid out again for the grade, so it stays as
it is. A stronger ``and4`` or a more compact crossbar would move it.

A0, hold at fast, +0.108 ns: from ``g_mac[0].u_slot.e3_acc[12]`` to
``g_mac[0].u_slot.g_acc[1].acc_q[12]``, between the E3 and accumulator
clock-gate branches, the same as at 115.2 MHz. Hold does not depend on the
period.

A1, setup at slow in ``func122``, +0.406 ns: from ``g_mac[0].u_slot.e3_acc[23]``
(``round_lsb``) through the round tree and the 34-bit increment into
``g_mac[0].u_slot.e4_rounded[32]``. The register's clock to output takes
0.47 ns, since it also drives the adder and has a fanout of 5. The six spare
stages take 0.95 ns, the joining ``a21oi_1`` with two adder pins the largest
at 0.31 ns, and the ripple of the increment takes most of the rest. Taking
``round_lsb`` in at level 3, where three inputs enter, and a NOR gate for the
join would move it. At 115.2 MHz the same path keeps +0.948 ns, against
+0.561 ns before the tree was rebuilt.

A1, hold at fast, +0.113 ns: from ``u_xmem.axi_bank_q[1][0]`` to
``u_xmem.axi_bank_q[2][0]``, the AXI bank-select shift register that the ECO
did not touch, as in release 1.0.

Power at 122.88 MHz
-------------------

The sign-off configurations read power in ``func``, so the record runs give
it at 115.2 MHz only. To read it at the faster grade, ``signoff run
--only power,ir`` was run on a scratch copy of the configurations of commit
3ffcc68, whose one change was in the ``[power]`` table of
``signoff/exu_common.toml``::

   mode = "func122"
   workload = "+test=workload +seed=12 +period_ns=8.138"

on the layouts of the record runs (A0's equal to release 1.0's), with its
own output folder. The power check confirmed that the workload ran
``core_clk`` at 8.138 ns, the period of ``func122``. At typical, with
extracted parasitics and the activity of the whole workload:

.. list-table::
   :header-rows: 1

   * - figure
     - A0, 115.2 MHz (record)
     - A0, 122.88 MHz
     - A1, 122.88 MHz
   * - power
     - 28.48 mW
     - 30.40 mW
     - 30.41 mW
   * - of it clock network, SRAMs
     - 5.48, 10.17 mW
     - 5.84, 10.87 mW
     - 5.84, 10.87 mW
   * - energy of the workload
     - 946.7 nJ in 33.24 us
     - 946.1 nJ in 31.13 us
     - 946.4 nJ in 31.13 us
   * - static IR drop, VDD and VSS
     - 0.124%, 0.125% (1.50 mV)
     - 0.132%, 0.134% (1.60 mV)
     - 0.132%, 0.134% (1.60 mV)

The energy of the workload stays the same and its time falls by the ratio
of the periods, so power rises by that ratio (6.7%); leakage is 0.01 mW.
The drop stays far within the 3% budget. The configuration was not changed,
so that sign-off's recorded power stays the ``func`` figure of the record
runs; a later release may judge power at ``func122``, the larger load.

Release 1.1
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of
commit 3ffcc68 beside the limits, with ``build/`` linked to an empty
folder. It built both revisions from the RTL and signed them off, one after
the other on eight jobs, in 85 minutes::

   SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
   equiv: PASS, build/flow/final.v equals the RTL
   SIGNOFF PASS exu-a1: 32 passed; not applicable: rebuilt, levels
   XOR PASS: every layer outside the routing stack is identical, 12 routing layers differ
   own-checks: 5 passed, 0 failed
   signoff: 6 passed, 0 failed

Both reports say ``release: true`` and name no check that was not run, and
the ``record`` check found the figures of ``runs/signoff.csv``: every slack
in the table of the record runs above came out the same to the picosecond,
and so did power (28.48 and 28.49 mW), coverage and the mutants. A1's final
DEF and merged GDS equal those of the record runs' build. In the same
checkout, ``make compare-a0 COMPARE_BUILD=<release 1.0's build>`` gave::

   compare-a0: PASS, 6 files equal those of /var/cache/exu-r10-build

and ``make a1-views handoff`` wrote both hand-off folders with
``exu_func.sdc``, ``exu_func122.sdc`` and ``exu_shift.sdc``; each merged GDS
there equals the one signed off. The own check of reset arrival in the
release run timed ``func`` only; recovery and removal in ``func122`` were
in sign-off's timing (recovery +2.95 ns, removal +0.88 ns at slow).

After the release, ``make reset-arrival`` times both functional modes, the
bound being one period of the mode's clock. Run on the release's A0 layout
(the same files, in the working tree's build), it passed in ``func`` and
``func122`` at slow and fast. In ``func122`` at slow the core reset reaches
its 553 clear pins within 3.383 ns (bound 8.138 ns) with +3.069 ns of
recovery slack, and the early memory reset keeps +3.901 ns of setup; the
link resets are as in ``func``. Given a bound of 1 ns, the ``func122`` run
failed, as it should.

The standard cells' Liberty revision
------------------------------------

Sign-off's timing reads the flow platform's copy of the kit's
standard-cell Liberty, revision 0.1.3 (June 2025). The kit in
``$PDK_ROOT`` holds revision 0.1.4 (November 2025), which synthesis, the
layout flow, the hand-off timing views and the read-back of the hand-off
SDC read. The hand-off read-back of A1's ``exu_func122.sdc`` (nominal
wires, slow corner) gave +0.082 ns where sign-off gave +0.406, so
``signoff run --only timing`` was run on the release layouts with a scratch
copy of the configurations of commit 3ffcc68 to which only three
``[[corner]]`` entries were added, each naming the kit's 0.1.4 file of its
corner as ``lib``. Worst slack, in ns:

.. list-table::
   :header-rows: 1

   * - mode and check
     - A0, 0.1.3 (release)
     - A0, 0.1.4
     - A1, 0.1.3 (release)
     - A1, 0.1.4
   * - ``func`` setup, slow
     - +1.158
     - +0.914
     - +0.948
     - +0.545
   * - ``func122`` setup, slow
     - +0.616
     - +0.372
     - +0.406
     - +0.003
   * - ``shift`` setup, slow
     - +3.478
     - +3.445
     - +3.476
     - +3.443
   * - hold, fast, every mode
     - +0.108
     - +0.080
     - +0.113
     - +0.082

All eight timing checks passed in both runs, so both revisions meet every
mode with either revision of the Liberty, but A1's round path keeps only
3 ps at 122.88 MHz with 0.1.4. On that path, from
``g_mac[0].u_slot.e3_acc[23]`` to ``g_mac[0].u_slot.e4_rounded[32]``, the
register's clock to output takes 0.48 ns, the six spare stages 0.98 ns
(the joining ``a21oi_1``, which drives two adder pins, 0.31 ns) and the
34-bit increment, a ripple of ``nand2`` and ``nor2b`` pairs in A0's base
layers, 5.96 ns. The increment cannot change in a metal-only respin. Taking
``round_lsb`` into the tree at level 3, as the worst-paths section says,
and a stronger free NOR-type gate for the join would widen it by a few
tenths of a nanosecond. A later release may also make sign-off read the
kit's revision, so that it times with the views that the layout was
closed with. The release figures stand as sign-off's, and the thinner
margin is listed as open in the README.

Not run
-------

- The release run's own checks timed reset arrival in ``func`` only; the
  ``func122`` figures above come from a later run on the same layout.
- No gate-level simulation with delays was run at either grade.
