Sign-off with the kit's Liberty
===============================

Until release 1.1, sign-off timed the standard cells with its default
Liberty, the flow platform's copy (revision 0.1.3, June 2025), and took the
512x64 SRAM views from the platform's folder, while synthesis, the layout
flow, the hand-off views and the project's own timing checks read the
process kit's files (standard cells 0.1.4, November 2025). The limits now
name the three corners with the kit's standard-cell Liberty, and both
``[[macro]]`` entries of ``signoff/exu_common.toml`` name the kit's SRAM
Liberty by role (commit 59f7fd4). Every ``sta.tcl`` of the record runs
below reads only files under ``$PDK_ROOT/ihp-sg13g2/libs.ref``. This record
gives the record runs of both revisions after that change and after A1's
round-carry change (commit f9d0fa1). Release 1.1's figures in
``speed-grade.rst`` stay as they were run.

The record runs
---------------

``make signoff SIGNOFF_FLAGS=--record`` on the working tree at commit
8a1a2f2, with A0's layout as built for release 1.1 (byte for byte release
1.0's) and A1 laid out again by ``make a1-layout``. It took 75 minutes::

   SIGNOFF PASS exu: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS exu-a1: 31 passed; not applicable: rebuilt, levels, record
   signoff: 6 passed, 0 failed

``record`` is not applicable in a run that writes the record; the figures
are in ``signoff.csv``. The equivalence of both final netlists with their
RTL, the XOR of A1 against A0 and the own checks passed in the same run.
The electrical check (slew, capacitance and fanout against 0.1.4's tables
and the SRAM views' limits) passed all 28 items in each revision.

Worst slack, in ns, standard cells 0.1.4 and SRAMs 1.0.4 of the kit, setup
at slow (1.08 V, 125 C, max RC) and hold at fast (1.32 V, -40 C, min RC),
with the change from release 1.1 (standard cells 0.1.3):

.. list-table::
   :header-rows: 1

   * - mode
     - A0 setup
     - A0 hold
     - A1 setup
     - A1 hold
   * - ``func``, 8.68 ns
     - +0.914 (-0.244)
     - +0.080 (-0.028)
     - +0.915 (-0.033)
     - +0.082 (-0.031)
   * - ``func122``, 8.138 ns
     - +0.372 (-0.244)
     - +0.080 (-0.028)
     - +0.373 (-0.033)
     - +0.082 (-0.031)
   * - ``shift``, 40 ns
     - +3.445 (-0.033)
     - +0.080 (-0.028)
     - +3.444 (-0.032)
     - +0.082 (-0.031)

A0's figures are those that the scratch timing run of ``speed-grade.rst``
gave with 0.1.4, now from sign-off's own configuration. A1 gains 0.370 ns
in ``func122`` against the same scratch run (+0.003 ns), and its worst
path is now A0's.

Worst paths and what would move them
------------------------------------

A0 and A1, setup at slow in ``func`` and ``func122``: from
``u_decode.slot_data[65]`` to ``u_bypass.g_slot[0].stage0[5]``, the operand
of slot 0 through the bypass crossbar, the path of both earlier releases.
Of its 8.71 ns arrival at ``func122`` the decode register's clock to output
takes 0.48 ns, four buffers of its fanout tree 1.02 ns, and an ``and4_1``
built by timing repair, which drives 66 fF, 0.64 ns. The ECO did not touch
it, so it is the same in both revisions to within 2 ps. A stronger
``and4`` or a shallower fanout tree would move it, which takes a new A0
layout; a metal-only respin cannot.

A0 and A1, setup at slow in ``shift``: the recovery check of the core reset
from the port ``core_rst_n``, which scan mode takes straight to the
registers, at ``u_axi.offset_q[8]``. A smaller input budget or a shorter
reset tree would move it; it keeps 3.4 ns.

A0, hold at fast in every mode, +0.080 ns: from ``g_mac[0].u_slot.e3_acc[12]``
to the scan data pin of ``g_mac[0].u_slot.g_acc[1].acc_q[12]``, between the
E3 and accumulator clock-gate branches, as in release 1.1. A hold buffer on
the scan link, or less skew between the two clock-gate branches, would
move it.

A1, hold at fast in every mode, +0.082 ns: from
``u_slot2.g_pointer[1].length_q[10]`` to the scan data pin of
``u_slot2.g_pointer[2].length_q[11]``, a scan link in slot 2's address
pointers that the ECO did not touch. Its rerouting of the spare nets moved
neighbouring wires, which left A0's worst hold path (+0.080 ns in A0) at
a few picoseconds more here. A hold buffer on the link would move it.

A1's round carry
----------------

In release 1.1's A1 the tree's output ``round_carry`` drove the xor2 of
``e4_rounded[0]`` and the first gate of the 34-bit increment's ripple
(``nand2`` ``_39854_`` in slot 0, ``and2`` ``_41293_`` in slot 1), each paired
with ``round_lsb``. The ripple gate needs only ``round_lsb AND
round_carry_in``, which equals ``round_lsb AND round_carry`` since
``round_carry = round_carry_in AND (round_lsb OR sticky)``. Commit f9d0fa1
leaves that gate on ``round_carry_in``, as A0 has it, so the tree and its
join feed bit 0 alone. The ECO log of the record build::

   eco: slot 0 rounds half to even through 24 gates, 1 sum pins moved, ripple pins kept on round_carry_in: _39854_/A
   eco: slot 1 rounds half to even through 24 gates, 1 sum pins moved, ripple pins kept on round_carry_in: _41293_/A
   eco: 0 cells added, removed, moved or changed

The spares taken are the same 68, so the spare map regenerated unchanged;
``make a1-equiv`` proved the netlist equal to the A1 RTL, and ``make xor``
passed (Metal2 to Metal5 and Via1 to Via4 differ, nothing below).

``make a1-paths`` (``func122``, slow, the kit's Liberty, the flow's SPEF)
now reports each slot's worst path to any ``e4_rounded`` D pin, then the
tree's own path through ``round_carry``. Before is release 1.1's A1
database (the release build), after is the record build:

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - slot 0, worst to ``e4_rounded``
     - +0.049 ns, 37 stages, 6 spare stages taking 0.962 ns (into ``e4_rounded[32]`` through the ripple)
     - +1.028 ns, 31 stages, no spare stage (``e3_acc[23]`` into ``e4_rounded[32]``, A0's ripple)
   * - slot 1, worst to ``e4_rounded``
     - +0.531 ns, 29 stages, 6 spare stages taking 1.090 ns
     - +1.544 ns, 23 stages, no spare stage
   * - slot 0, tree into bit 0
     - the worst path above
     - +5.218 ns, 8 stages, 6 spare stages taking 1.330 ns
   * - slot 1, tree into bit 0
     - the worst path above
     - +5.155 ns, 8 stages, 6 spare stages taking 1.377 ns

Sign-off's own endpoint slacks (``sta.tsv`` of ``func122`` at slow) give
the same paths at +0.993 ns (slot 0, ``e3_acc[23]`` to ``e4_rounded[32]``)
and +1.513 ns (slot 1), 35 and 31 ps below the path report, whose SPEF is
the flow's rather than sign-off's own extraction. A0's same endpoints keep
+1.071 and +1.600 ns in its sign-off; A1's are lower because ``round_lsb``
also drives the tree's first gates. Buffering ``round_lsb`` into the tree
would close that gap, which no path needs. The flag paths kept their
slack within 10 ps (+0.925 ns the worst).

Power at both grades
--------------------

Sign-off now reads power and IR drop in ``func122``, the larger load, with
the workload's ``core_clk`` at 8.138 ns (``[power]`` in
``signoff/exu_common.toml``). The 115.2 MHz figures come from ``signoff run
--only power,ir`` on a scratch copy of the configurations of commit 8a1a2f2
whose one change was ``mode = "func"`` with no workload override, the
configuration of release 1.1, on the same layouts, each with its own output
folder. At typical, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - A0, 115.2 MHz
     - A0, 122.88 MHz (record)
     - A1, 115.2 MHz
     - A1, 122.88 MHz (record)
   * - power
     - 28.69 mW
     - 30.62 mW
     - 28.70 mW
     - 30.63 mW
   * - of it clock network, SRAMs
     - 5.60, 10.17 mW
     - 5.97, 10.87 mW
     - 5.60, 10.17 mW
     - 5.97, 10.87 mW
   * - energy of the workload
     - 953.7 nJ in 33.24 us
     - 953.0 nJ in 31.13 us
     - 954.0 nJ in 33.24 us
     - 953.4 nJ in 31.13 us
   * - static IR drop, worst rail
     - 0.127% (1.52 mV)
     - 0.135% (1.62 mV)
     - 0.127% (1.52 mV)
     - 0.135% (1.62 mV)

Against release 1.1 (28.48 mW at 115.2 MHz with 0.1.3, 30.40 mW at 122.88
MHz from its scratch run), power rises by 0.7%, from 0.1.4's internal-power
tables of the standard cells; the SRAM figures are unchanged.

Release 1.2
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of
commit 1645bdf, with ``build/`` linked to an empty folder, and took 72
minutes::

   SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS exu-a1: 32 passed; not applicable: rebuilt, levels
   signoff: 6 passed, 0 failed

Both reports say release true with nothing unrun, the record check passed
16 of 16 items in each, and every slack, power and drop figure equals the
record runs' above. In the same checkout:

- ``make compare-a0 COMPARE_BUILD=...`` against release 1.0's layouts,
  rebuilt from d760b8a in a separate clone: the synthesized netlist, final
  DEF, merged GDS, netlist, SPEF and LEF are the same byte for byte.
- ``make a1-views handoff`` wrote ``build/handoff/A0`` and ``A1``. Each
  ``signoff_summary.txt`` says "release run (--release)" with the report's
  time and SHA-256. The plain SDC read back with the same worst slacks at
  slow with the flow's SPEF: ``func122`` setup +0.4726 ns (A0) and
  +0.4731 ns (A1), where release 1.1's A1 gave +0.0820 ns.

Not run
-------

- No gate-level simulation with delays was run.
- DRC and LVS leave the two kit SRAMs' interiors unchecked (black boxes).
