Revision A1 spare cells
=======================

Revision A1 is wired from the spare cells of the routed A0 layout. This
record counts what the two changes take and what lies near their pins, and
gives the result of running the change on the A0 database that ``make
layout`` left in ``build/flow`` before the memory read-data change. The run
was a copy of that database, taken through ``make -f Makefile -f
eco/layout.mk a1-layout`` with ``A1_START`` and ``A1_FLOW_DIR`` pointed at a
scratch folder. It took about 13 seconds, and a second run gave the same
netlist and spare list.

What each change takes
----------------------

Round half to even needs, in each MAC slot, the OR of ``round_lsb`` and the
22 ``round_sticky_in`` bits, ANDed with ``round_carry_in``. From two-input
spares that is 22 joins and one AND. Because NOR, NAND and a21oi invert and
the mux does not, polarity costs an inverter now and then, so the cones came
to 25 gates (slot 0) and 23 (slot 1). The new net ``round_carry`` takes the
two adder pins of slot 0 and the three of slot 1. The scan connections of
``round_carry_in`` (a scan data pin in slot 1, a hold buffer before one in
slot 0) stay on it.

Each saturation flag needs a ``core_clk`` spare flop on the core reset of
the sticky status bits, an a21oi and an inverter for the next state, all
beside the slot's ``sat_event``. The ring needs a NAND for each clear
(``ctrl_valid`` and the slot's control bit) and a mux for each status bit.
The mux is needed because ``status_hold_spare_q`` is not fed from a constant
in A0: synthesis made its D input an AND of its own Q with the hold
enable, so the flag must enter through a mux on that enable. The AND gates
are left in place with nothing on their outputs.

The spares taken, by group and cluster:

.. list-table::
   :header-rows: 1

   * - group
     - cluster
     - mux2
     - nand2
     - nor2
     - inv
     - a21oi
     - flop
     - farthest gap (um)
   * - round, slot 0
     - grid
     - 6
     - 5
     - 6
     - 2
     - 6
     - 
     - 97
   * - round, slot 1
     - grid
     - 8
     - 5
     - 5
     - 
     - 5
     - 
     - 95
   * - flag of each slot
     - grid
     - 
     - 
     - 
     - 1
     - 1
     - 1 (core_clk)
     - 72 to 95
   * - ring control and status
     - ring
     - 3
     - 2
     - 
     - 
     - 
     - 
     - 64
   * - ring control and status
     - grid
     - 1
     - 2
     - 
     - 
     - 
     - 
     - 42

The gap of a gate is its distance from the box around the pins that it
joins, which is the detour that it adds to their wires. The gap of a flag's
flop is its distance from the ``sat_event`` driver. In all, 68 spares were
taken, 56 of them within 60 um. No diode was needed.

What lies within reach
----------------------

Free spares within 60 and 120 um of each group's fixed pins (for a cone the
round inputs, the carry-in and the adder pins, for a flag the ``sat_event``
driver, for the ring the control and status registers). The counts are of
each gate type, and flops are on ``core_clk`` unless stated.

.. list-table::
   :header-rows: 1

   * - group
     - cluster
     - each gate type within 60 um
     - within 120 um
     - flops within 60 / 120 um
   * - round, slot 0
     - mac0
     - 2 to 4
     - 7
     - 2 / 7
   * - round, slot 0
     - grid
     - 5 or 6
     - 11
     - 2 / 5
   * - round, slot 1
     - mac1
     - 0
     - 4 or 5
     - 0 / 4
   * - round, slot 1
     - grid
     - 5 or 6
     - 10
     - 3 / 5
   * - flag, each slot
     - grid
     - 0
     - 3 or 4
     - 0 / 2
   * - ring
     - ring
     - 4 or 5
     - 7
     - 2 / 3, and 2 / 4 on ``ring_clk``
   * - ring
     - grid
     - 3
     - 6 or 7
     - 2 / 4
   * - ring
     - mac1
     - 0
     - 4
     - 0 / 2

Supply covers demand at a reach of 120 um, which is the reach the scripts
use. At 60 um it does not. No spare of any kind lies within 60 um of any of
the four ``sat_event`` drivers, and in each cone three or four gates of the
upper levels, whose inputs come from opposite ends of the round stage, found
no spare within 60 um of the box around their pins. The ring is served at
60 um but for one NAND at 64 um.

The dense MAC clusters took no part. They sit at the centre of all of
``e3_acc`` and ``e4_*``, while the round stage's inputs are the low 24 bits
of ``e3_acc``, which spread over about 230 x 150 um to the west of the slot 0
cluster and to the south and east of the slot 1 cluster. The grid served
both cones. The flags took grid flops 72 to 95 um from their ``sat_event``
drivers, which is within the reach but with little to spare, since only every
second grid cluster has a flop.

Spare settings changed in A0
----------------------------

Both shortfalls were mended in A0 before its sign-off, within the same 3%
budget (``spare_hot_spots`` in ``flow/config.tcl``, ``flow/spares.tcl``):

#. The ``mac0`` and ``mac1`` clusters are centred on the round stage, the
   registers of accumulator bits 23:0 and ``round_carry_in``.
#. One cluster of one unit, with a ``core_clk`` flop, stands beside the
   driver of each slot's ``sat_event`` (spots ``sat0`` to ``sat3``). A spot
   now takes either a fixed number of units or a share of the rest, so the
   MAC and ring clusters keep 5 units each.

On the layout of the new floorplan (commit 6938e9b, ``make a1-layout`` on
``build/flow/6_final.odb``) the scripts took 69 spares, 65 of them within
60 um of the pins that they join and all within 120 um:

.. list-table::
   :header-rows: 1

   * - group
     - cluster
     - mux2
     - nand2
     - nor2
     - inv
     - a21oi
     - flop
   * - round, slot 0
     - mac0
     - 4
     - 2
     - 2
     - 1
     - 2
     - 
   * - round, slot 0
     - grid
     - 2
     - 3
     - 3
     - 
     - 5
     - 
   * - round, slot 1
     - mac1
     - 3
     - 2
     - 3
     - 1
     - 3
     - 
   * - round, slot 1
     - grid
     - 4
     - 3
     - 3
     - 1
     - 2
     - 
   * - flag of each slot
     - sat0 to sat3
     - 
     - 
     - 
     - 1
     - 1
     - 1 (core_clk)
   * - ring control and status
     - ring
     - 2
     - 1
     - 
     - 
     - 
     - 
   * - ring control and status
     - grid
     - 2
     - 3
     - 
     - 
     - 
     - 

Every flag now finds its flop, a21oi and inverter in its own cluster, and
each MAC cluster still has 5 of each gate type free within 60 um of its
cone after the change (``build/a1/flow/eco_supply.rpt``). The worst paths
through the new logic on the extracted A1 layout:

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow
     - hold, fast
   * - round, both slots, into ``e4_rounded``
     - +0.627 ns
     - +0.321 ns
   * - ``sat_event`` into the flag flops
     - +1.503 to +1.934 ns
     - +0.322 ns
   * - flag into ``status_hold_spare_q``
     - +6.004 ns
     - +0.292 ns

The round path of slot 0 is now the worst setup path of A1, against +0.811
ns for A0's worst path on the same layout. 0 routing and 0 antenna
violations, and no cell added, removed, moved or resized.

The sections below describe the first run, on the A0 layout from before the
read-data change and the spare change.

Routing and timing
------------------

The router reconnected 171 changed nets, 103 of which had wires, with the
A0 global-route overflow accepted as in the routing stage. Detailed routing
ended with 0 violations and the antenna check found 0 violations, with
antennas cured by metal bridges only. No cell was added, removed, moved or
resized, and the fill stayed as it was.

Timing on parasitics extracted from the changed layout, as
``flow/extract.tcl`` extracts them:

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - A1
   * - setup, slow corner, ``core_clk``
     - +0.771 ns
     - +0.771 ns
   * - hold, fast corner, ``core_clk``
     - +0.085 ns
     - +0.085 ns
   * - hold, slow corner, ``core_clk``
     - +0.267 ns
     - +0.267 ns
   * - slew, capacitance and fanout
     - no violation
     - no violation

The worst paths through the new logic, at the slow corner for setup and the
fast corner for hold:

.. list-table::
   :header-rows: 1

   * - path
     - setup
     - hold
   * - round, slot 0, into ``e4_rounded``
     - +0.892 ns
     - +0.378 ns
   * - round, slot 1, into ``e4_rounded``
     - +1.413 ns
     - +0.283 ns
   * - ``sat_event`` into the flag flop
     - +1.179 to +1.798 ns
     - +0.312 ns
   * - clear, from the ring's control registers
     - +5.41 ns
     - +0.366 ns
   * - flag into ``status_hold_spare_q``
     - +6.26 ns
     - +0.279 ns

A first run hung the four status muxes on the hold enable that the AND gates
use, which raised that net to 11 loads, over the library's limit of 8. The
flags script now takes the nearest copy of the enable in its buffer and
inverter tree that has room, in either polarity, and the run stops if any
net that gained a pin is over the limit.

Logic
-----

The A1 netlist was proved equal to the A1 RTL (the committed A0 RTL, from
which the database was built, with the A1 RTL patch) by the project's
equivalence job, without synthesis hints: EQUIVALENT, exit
0. The same job on the A0 netlist against the A1 RTL ended NOT-EQUIVALENT
(exit 1) and named the slot 1 rounding, and on a copy of the A1 netlist with
one sticky input of slot 0 swapped for another it ended NOT-EQUIVALENT (exit
1) and named the OR tree. The sign-off command's ``frozen`` and ``equiv``
checks passed with ``signoff/exu_a1.toml`` against an A1 netlist synthesized
from the same RTL: 0 cells added, removed, resized or moved, 175 nets
rerouted.

Checks of the scripts
---------------------

Each of these was seen to stop the run once:

- the reach, run at 30 um, stopped at the first gate of the slot 0 cone,
  whose nearest spare lay 50.5 um away,
- the cell comparison stopped a copy of the driver that moved one cell by a
  site, and named the cell,
- the fanout check stopped a copy of the flags script that took the hold
  enable as it stood (``net2092`` at 11 loads),
- the count of routing violations read 23 from the report of a check-only
  route of a copy with one cell moved, as the router counted.

The diode repair was run once by force on two changed nets of a copy. It
took a diode beside each, routed clean and left the cells as they were. It
has not met a real antenna violation.

Not run
-------

The whole sign-off of A1 was not run, so DRC and LVS on the merged GDS, the
sign-off's antenna, slack and electrical checks, crossings and the bench on
the A1 RTL are still open. The GDS was merged but not compared with A0's by
a layout XOR below Metal1, and the scan chains of the A1 netlist were not
shifted. All figures are from the A0 database before the memory read-data
change, which will be rebuilt with a new floorplan, so every spare choice
and figure here changes with it.
