Global-route congestion in the canyons
======================================

The first full placement met timing (worst setup slack +0.94 ns at the slow
corner) but overflowed global route by 16,904 tracks. Every wire between the
north of the block (AXI band, IMEM0 channel, upper bank channels) and the
core has to pass one of the two canyons beside the IMEM stack, because the
SRAMs close Metal1 to Metal4 and Metal5 runs east and west. This record gives
the cause, the fixes that are now in the flow and what is still open. All
runs are at the slow corner, from the same synthesized netlist, and judged at
global route.

Cause
-----

The canyons were 69.6 um (west) and 70.4 um (east) from macro to macro,
50 um between the halos, with rows in them. Metal2 at the core adjustment of
0.65 and Metal4 at 0.15 left 19 to 20 vertical tracks in each 7.2 um gcell
column, and the three TopMetal1 straps in each canyon dropped their columns to
11 to 17 through the via stacks that feed the rails. Across the south end of
a canyon the router had 168 tracks. The guides of the baseline route took 289
nets (west) and 302 nets (east) across that line, and 890 nets had pins both
north and south of IMEM1's south edge.

The demand came mostly from the placer, which measures wire over the macros
and so does not see the canyons. It placed 1,041 cells inside the west canyon
(490 of decode, 303 of the X memory) and 682 inside the east one. Slot 2 put
632 cells north of the IMEM stack (403 of them in the corner above the X
column) and slot 3 677 (409 above the Y column), and each of those cells
talks to the core below. The 10 um strip between the X column and the die
edge carried a further 43 nets.

Of the 15,904 overflowing tracks in the congestion report, 3,622 lay in the
west canyon, 4,374 in the east canyon and 1,865 in the IMEM0 channel. About
2,500 lay over IMEM1 itself, where vertical wires had been pushed across a
macro with no vertical capacity, and 1,400 in the die-edge strips.

Fix
---

These changes are in the flow, in the order in which they were tried:

#. The bank columns stand flush with the east and west die edges, and the
   die margin goes to the canyons, which are now 77.76 and 78.56 um wide
   (``side_margin``, ``canyon_width``). The outline shrank slightly to
   1,774.08 x 1,365.84 um.
#. The bank columns stand flush with the north edge of the core, stacked
   downward, so no corner is left above them. Those corners had drawn the
   slot logic north. The lowest bank is still 154 um above the keep-out.
#. The canyons have no rows (``remove_rows`` in ``floorplan.tcl``). No cell
   can be placed there, and without rails the straps make no via stacks in
   them.
#. Metal2 in the canyons is adjusted by 0.15, as Metal4 and Metal5 are,
   because no cell pins need it there (``flow/adjustments.tcl``). The rest of
   the die is cut back to 0.65 by region adjustments, and the Metal2
   capacity outside the canyons is within 0.1% of before. Each canyon now
   offers about 280 tracks across its south end.
#. The AXI pins sit on the middle 400 um of the north edge, so that the AXI
   slave's wires to the X and Y memories divide between the canyons.
#. Soft blockages cover 120 um at each end of the IMEM0 channel. Without
   them the placer put the X and Y read multiplexers there (176 and 185
   cells), whose wires then crowded the channel mouths.
#. The keep-out's placement blockage carries a 10 um halo, and the scan
   enable tree keeps its buffers out of the keep-out. With rows now along
   the north edge of the keep-out, global placement had left four to seven
   cells overlapping it.

The run after each change:

.. list-table::
   :header-rows: 1

   * - run
     - overflow (tracks)
     - setup WNS after placement (ns)
     - utilization
   * - baseline
     - 16,904
     - +0.936
     - 45.4%
   * - 1, columns flush east and west, soft blockage over the canyons
     - 21,783
     - +0.623
     - 44.9%
   * - 2, columns flush north
     - 7,658
     - +0.962
     - 44.4%
   * - 3, Metal2 at 0.15 in the canyons
     - 4,137
     - +0.962
     - 44.4%
   * - 4, rows taken out of the canyons instead of the blockage
     - 3,154
     - +1.161
     - 44.5%
   * - 5, AXI pins on the middle of the north edge
     - 2,738
     - +1.098
     - 44.5%
   * - 6, IMEM0 channel ends blocked
     - 1,001
     - +0.969
     - 44.4%
   * - 7, canyons 78 um, keep-out halo (final)
     - 1,659
     - +0.944
     - 44.9%

Run 1 was worse than the baseline because the blocked canyons pushed slot 2
into the AXI band, which then held 649 of its cells. The placement changes a good deal with
any change of the floorplan, so the last two settings were also run with
global-placement seeds 2 and 3. Run 6 gave 2,006 and 1,819, and the final
settings 1,701 and 1,634. The final state lies within that spread.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - stage reached
     - global route
     - global route
   * - setup WNS after placement
     - +0.936 ns
     - +0.944 ns
   * - setup TNS after placement
     - 0
     - 0
   * - setup WNS on global-route wires
     - +0.163 ns
     - +0.844 ns
   * - overflow
     - 16,904
     - 1,659
   * - utilization before spare cells
     - 45.4%
     - 44.9% (44.4% after global placement)
   * - outline
     - 1,777.92 x 1,373.40 um
     - 1,774.08 x 1,365.84 um

Overflow by layer, before and after (Metal2 to Metal5, resource, demand,
usage, largest horizontal and vertical overflow, total)::

   before
   Metal2          128033         55998           43.74%             0 / 13 / 8903
   Metal3          220631         94412           42.79%             9 /  0 / 2692
   Metal4          370091        115476           31.20%             0 /  4 / 4617
   Metal5          587934        124977           21.26%             3 /  0 / 692

   after
   Metal2          139022         26050           18.74%             0 / 13 / 713
   Metal3          219473         96749           44.08%             9 /  0 / 407
   Metal4          367354        118959           32.38%             0 /  3 / 445
   Metal5          575058        119244           20.74%             3 /  0 / 94

Of the 1,571 tracks in the final congestion report, 846 lie in the east
canyon, 184 in the west canyon, 284 in the IMEM0 channel and 111 just south
of IMEM1. The bank channels and the AXI band have one between them. A typical entry
sits at the east canyon's south mouth::

   violation type: Horizontal congestion
   	comment: capacity:22 usage:34 congestion:12
   	bbox = (1274.4000, 777.6000) - (1281.6000, 784.8000) on Layer -

Utilization is measured as before, on the rows before spare cells, but the
rows taken out of the canyons count as the rows that the halos had left
there (56,354 um2), so that clearing the canyons does not raise the figure.
Without that, the final layout would read 47.0%. The baseline reads 45.4%
either way.

What remains
------------

The east canyon still overflows, and the cause lies in the netlist. Across
IMEM1's south edge, 536 nets have pins on both sides (239 west, 297 east),
against about 280 tracks in each canyon. The minimum cut of the netlist
between the fixed pins north and south (SRAM pins and ports, with clock,
scan and reset nets left out) is 480 nets, so the placement is within 12% of
what any placement of this RTL can reach. In every run the IMEM nets lean
east (100 to 109 east, 29 to 38 west), which leaves the west canyon with
about 20 tracks to spare and the east one short.

About half of the crossing is the read data of the three memories. In the
final placement the AXI read-return logic alone, from the twelve capture
registers of the IMEM words and the X and Y banks to the AXI read-data
register, puts 172 nets across the line. Counted from the capture registers
to the next registers, the X paths cross with 101 nets, Y with 98 and IMEM
with 61. The RTL selects among all four banks of a memory, and among the
three memories, in one multiplexer each (``exu_dmem``: ``core_rdata`` and
``axi_rdata``, ``exu_imem``: ``axi_rdata``), and the placer puts these
between the north and south inputs. If the pair of banks in each channel,
and the IMEM words of each macro, were selected in their own channel first,
and the AXI read data were merged on each side before it crosses, about 96
nets would remain (32 of AXI read data north, 32 each of X and Y load data
south), some 160 fewer. That is an RTL change and is not part of this run.

Settings that were measured and left out:

.. list-table::
   :header-rows: 1

   * - setting
     - overflow, seeds 1, 2, 3
     - reason
   * - IMEM0 channel held to 40% by a partial blockage
     - 3,157
     - the placer took it as a full blockage, the IMEM logic moved into the AXI band, and the spare-cell reach rose to 275 um
   * - canyons carried down to the lower bank channels
     - 2,010, 1,789, 1,974
     - no better than run 6 (1,001, 2,006, 1,819)
   * - Metal2 and Metal4 at 0.05 in the canyons
     - 1,315, 1,620, 1,661
     - no better, and the rounding of the cut took 1.5% of Metal4 from the core
   * - canyons 90 um wide
     - 1,226, 1,355, 1,080
     - utilization 42.5%
   * - canyons 80 um wide
     - 1,001, 2,006, 1,819
     - utilization 43.8% after global placement
   * - canyons 76 um wide
     - 2,369, 2,412, 2,723
     - too narrow

Checks and what was not checked
-------------------------------

``make layout-check`` passes 12 of 12 on the placed design, and the same
check after global placement, which CI runs, passes 11 of 11.

The congestion picture now marks the gcell edges of the router's own report
on the placed layout. Routing the placement again in OpenROAD for a heat map
no longer works. Its region adjustments wrap Metal2's capacity round
(``Metal2 Vertical 383895 49937394 -12908.09%``), and without them it stops
with ``GRT-0228 Horizontal edge usage exceeds the maximum allowed``. Its
route of the baseline had also read 54,750 tracks against the router's
16,904, so the old heat map did not show the router's result.

The clock-tree and routing scripts in ``flow/`` were run on a copy of the
final placement, outside this record's own stages. After the clock tree,
global route left 2,833 tracks of overflow, and detailed routing ended with
no violations after eight passes (2,215 after the first). Setup slack on the
global-route wires was +0.901 ns and hold slack +0.100 ns. Extraction,
timing after detailed routing and sign-off were not run.

The results depend on the placement seed by several hundred tracks, and only
three seeds were run for each setting. The plan's floorplan section still
describes the bank columns above the keep-out with a corner above them, and
does not mention the canyons.

Read-data selection and the outline of the goal
-----------------------------------------------

The die-area goal of 2,367,000 um\ :sup:`2` leaves the canyons about 68 um
each, 10 um less than above, so the read-data selection proposed above was
made in the RTL (commit 909cf2f) before the floorplan was fitted. Every run
here is from the same synthesized netlist of that RTL, and judged at the
global route of the placement, or of the routing stage where stated. The
canyon demand is counted by ``flow/canyon_demand.py`` as the nets whose
Metal2 or Metal4 guides cross a canyon's south end.

.. list-table::
   :header-rows: 1

   * - run
     - overflow (tracks)
     - note
   * - A0 before the change, 78 um canyons
     - 1,659
     - south ends crossed by 259 (west) and 300 (east) nets
   * - read-data change, 67.2 um canyons
     - 1,555
     - overflow at the canyon mouths and in the east canyon
   * - horizontal layers opened at the mouths by a tiling of region adjustments
     - 3,556
     - the tiling cut gcells on its seams twice, which closed a column of gcells through the die
   * - IMEM stack in the south, pins up
     - 6,132
     - the pockets beside the stack joined the core through 67 um strips
   * - as before, with the Y column in the south too
     - 11,449
     - IMEM1's channel and the lower Y channels emptied through one pocket
   * - canyons, Metal3 at 0.35 and Metal4 at 0.05 in the whole die
     - 983
     - the canyons' interiors cleared; the rest lay at the mouths
   * - and cells kept out of a 40 um band at each mouth
     - 558
     - Metal2 overflow where the canyon's light adjustment ended
   * - and Metal2 opened in the mouth bands as in the canyons
     - 1
     - routing stage: 3, and 24 after repair
   * - routing stage, Metal2 at 0.6 outside the canyons
     - 8, then 21 after repair
     - no better, left out
   * - routing stage, mouth bands 60 um deep and 30 um wider
     - 11, then 13
     - no better, left out
   * - routing stage, Metal3 opened in the canyons and mouths
     - 13, then 12
     - no better, left out
   * - routing stage, Metal5 at 0.05
     - 10
     - no better, left out
   * - canyons 67.68 um, spare clusters at the round stages
     - 4; routing stage 5, then 5
     - 
   * - final: and the rows taken out of the mouth bands
     - 1; routing stage 1, then 1
     - the mouth bands had kept rails, so the TopMetal1 straps made via stacks there; 217 (west) and 244 (east) nets cross the south ends

In the final layout the one remaining track lies on a gcell edge that still
has free tracks, as the router reports it, where the lower X bank pair's
channel opens east beside a TopMetal1 strap's via stack. The routing stage
runs without ``ROUTE_ALLOW_CONGESTION``, and detailed routing ends with 0
violations. The target of no overflow at all is missed by that one track.
The four settings that were measured without gain were within a few tracks
of one another, the spread of the router's last iterations rather than a
trend. Taking the rows out of the mouths came from a review of the floorplan
(case R3-2 of the design review).

The south ends of the canyons are now crossed by 461 nets, against 559
before the change. The canyon width is derived from the east canyon's 244
in the plan's Sizes.
