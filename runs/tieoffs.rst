Buffers behind tie cells
========================

Synthesis ties the constant pins of exu to two tie cells. After layout, the
final netlist of A0 holds 785 buffers and inverters whose only input is a tie
cell, through chains of 1 to 14 cells. Between them they feed 3,870 RESET_B
pins tied high and 109 D pins. These cells do nothing for the logic, yet they
take 5,349 um2 (0.86% of the 618,444 um2 of standard cells without fill) and
the wires that connect them. This record counts them at every saved stage of
each revision, says which command put them in, and lists what would keep
them out. No layout was changed and no stage was run again.

The counts come from ``make tieoffs`` in release 1.5's clean checkout of
42e7687, and equal those of the build of 6c594f3. The target writes
``build/tieoffs/tieoffs.tsv`` and ``build/tieoffs/summary.txt`` with
``flow/tieoffs.py``. The script follows every tie cell's output through
buffers, delay cells and inverters, and counts a cell when its input is
driven by ties or by such counted cells alone. Spare cells (``spare_*``) and
their 263 ties are left out. Groups go by instance name: ``rebuffer*``,
``fanout*``, names that synthesis gives (``_NNN_``) and any other. A stage
that has a DEF or netlist of its own is read as it is. The floorplan, the
clock tree stage and the route stage's database before detailed routing
(``6_1_groute.odb``) exist only as databases, which OpenROAD cannot read, so
the target first writes them out as DEF with the layout tool
(``flow/tieoffs_def.tcl``). The synthesized netlists are written out as DEF
with OpenROAD.

Cause
-----

Registers without a reset are mapped onto the kit's flops, which all have a
RESET_B pin, so synthesis ties 3,870 of those pins high. One tie-high cell
drives them together with 21 D pins and the 10 SRAM delay pins (``A_DLY``),
3,901 pins on one net. One tie-low cell drives 89 D pins and 908 BIST pins of
the SRAMs. The kit's Liberty allows a fanout of 8 on every pin, and the flow
never splits a tie net before placement. The first repair that sees these
two nets buffers them into trees to meet that limit, and nothing later takes
the trees apart.

Counts
------

Cells behind ties by stage. The buffers' area is from the cell LEF, and
"new" counts the buffers that were not behind a tie in the stage before
(for A1 and A2, the revision before; a synthesized netlist of A1 or A2 is
compared with the one before it, whose instance names differ).

.. list-table::
   :header-rows: 1

   * - revision
     - stage, file read
     - tie cells
     - rebuffer
     - fanout
     - synthesis
     - buffers
     - new
     - area (um2)
     - RESET_B
     - D
     - other pins
   * - A0
     - synthesis, ``exu_synth.v``
     - 2
     - 0
     - 0
     - 8
     - 8
     - 8
     - 58.1
     - 0
     - 0
     - 8
   * - A0
     - floorplan, ``2_floorplan.odb``
     - 2
     - 0
     - 0
     - 8
     - 8
     - 0
     - 58.1
     - 0
     - 0
     - 8
   * - A0
     - global placement, ``3_1_gplace.def``
     - 2
     - 994
     - 0
     - 8
     - 1,002
     - 994
     - 6,858.4
     - 3,870
     - 110
     - 918
   * - A0
     - placement and repair, ``placed.def``
     - 920
     - 723
     - 0
     - 2
     - 725
     - 0
     - 4,909.8
     - 3,870
     - 109
     - 0
   * - A0
     - clock trees, ``5_cts.odb``
     - 920
     - 723
     - 0
     - 2
     - 725
     - 0
     - 4,909.8
     - 3,870
     - 109
     - 0
   * - A0
     - route stage before detailed routing, ``6_1_groute.odb``
     - 920
     - 723
     - 60
     - 2
     - 785
     - 60
     - 5,348.9
     - 3,870
     - 109
     - 0
   * - A0
     - detailed route, ``routed.def``
     - 920
     - 723
     - 60
     - 2
     - 785
     - 0
     - 5,348.9
     - 3,870
     - 109
     - 0
   * - A0
     - final, ``final.def``
     - 920
     - 723
     - 60
     - 2
     - 785
     - 0
     - 5,348.9
     - 3,870
     - 109
     - 0
   * - A1
     - synthesis of the A1 RTL, ``exu_synth.v``
     - 2
     - 0
     - 0
     - 8
     - 8
     - 8
     - 58.1
     - 0
     - 0
     - 8
   * - A1
     - ECO, ``final.def``
     - 920
     - 723
     - 60
     - 2
     - 785
     - 0
     - 5,348.9
     - 3,870
     - 109
     - 0
   * - A2
     - synthesis of the A2 RTL, ``exu_synth.v``
     - 2
     - 0
     - 0
     - 8
     - 8
     - 8
     - 58.1
     - 0
     - 0
     - 8
   * - A2
     - ECO, ``final.def``
     - 920
     - 723
     - 60
     - 2
     - 785
     - 0
     - 5,348.9
     - 3,870
     - 109
     - 0

No buffer behind a tie feeds a scan pin (SCD or SCE) at any stage. The 8
buffers of synthesis drive the 8 ``scan_out`` ports, which are tied low until
the chains are stitched. Pins that the tie cells feed with no buffer between
are not in the table: in synthesis and the floorplan the two ties feed all
4,898 constant pins themselves. From the placement stage on, 918 tie cells
feed one SRAM BIST or delay pin each, and one D pin hangs straight on a tie.
The constant pins add up to 4,898 at every stage after global placement,
and the 920 tie cells take 6,677 um2.

Where they come from
--------------------

Synthesis
  Two tie cells and the 8 ``scan_out`` buffers. Scan stitching in global
  placement moves each ``scan_out`` port onto its chain's last flop and
  leaves these buffers with no load. In the placement stage 6 of them are
  removed and the other 2 end up driving 11 D pins, which is why 2 cells
  named by synthesis stay to the end.

Global placement (``flow/gplace.tcl``)
  All 994 ``rebuffer`` cells behind ties appear here, in a tree of 1 to 8
  loads a net. The stage runs a global placement without ports, places the
  ports, runs a timing-driven global placement, adds the spare cells
  (``spare_*``) and stitches the scan chains, whose enable tree is named
  ``scan_en_buffer_*``. The cells added in the stage are 4,994 ``rebuffer``
  cells, the 1,366 spares and 673 scan enable buffers, and 2,901 synthesis
  cells are removed. The stage log gives the first pass no timing-driven area
  and the timing-driven pass a design-rule repair of 39,086 um2, so the
  ``rebuffer`` cells come from the repair inside
  ``global_placement -timing_driven``.

Placement and repair (``flow/place.tcl``)
  The stage log reports that ``repair_design`` found ties that held too many
  pins, added 918 tie cells and removed 254 buffers behind them. The new
  ties each drive one SRAM pin (908 BIST pins and 10 ``A_DLY``). The flop
  pins stay behind 723 of the ``rebuffer`` cells and 2 of synthesis. Of the
  277 buffers behind ties that the stage removes, 254 are those that the log
  names. The stage saves no database between ``repair_design`` and
  ``repair_timing``, so the other 23 cannot be given to either command.

Clock trees (``flow/cts.tcl``)
  No change.

Route stage (``flow/route.tcl``)
  The 60 ``fanout`` cells appear in the database written before detailed
  routing. Before that point the stage runs ``repair_design`` twice,
  ``repair_timing -setup`` and ``repair_timing -hold``, and then adds
  antenna diodes. The stage added 1,214 ``fanout`` cells in all, close to
  the 1,218 buffers that the two design-rule repairs (457, with 854 and 125
  fanout violations reported) and the setup repair (761) inserted between
  them, while its hold buffers are named ``hold*``. The databases cannot
  tell which of ``repair_design`` and ``repair_timing -setup`` placed the 60.
  Constant nets carry no timed path, so ``repair_design`` is the likely one.
  Each of the 60 hangs on a ``rebuffer`` net, and together they feed 216
  RESET_B pins.

ECO (``flow/eco_spares.tcl``)
  A1 and A2 keep the 785 cells of A0 under the same names, and add none.

Every constant pin keeps its value from synthesis to the final netlist
(RESET_B high, 89 D pins low and 21 high, the BIST pins low, ``A_DLY`` high).
This was read once, from the synthesized netlist and the final DEF of A0,
and is not part of ``make tieoffs``.

The summary of ``make tieoffs`` names, for each group, the first stage in
which it gains cells and the commands of that stage's script that can add
cells (the ``rebuffer`` cells: ``global_placement -timing_driven`` alone;
the 918 tie cells: ``repair_design`` and ``repair_timing -setup`` of the
placement stage; the 60 ``fanout`` cells: the two ``repair_design`` and two
``repair_timing`` calls of the route stage). A stage that gains such cells
and has no script given fails the target.

What would prevent it
---------------------

None of these was tried, and each would change the layout of a new
revision, not the frozen ones.

- Split the tie nets right after the floorplan, before any repair sees them,
  with ``repair_tie_fanout`` for ``sg13g2_tiehi/L_HI`` and
  ``sg13g2_tielo/L_LO``, as the open flow scripts do in their floorplan
  step. One tie cell a load (7.26 um2, the size of ``sg13g2_buf_1``) for the
  3,980 flop pins would take about 28,900 um2, more than the buffers now. A
  tie cell for each group of up to 8 nearby loads would replace the 356
  leaf buffers one for one and drop the 429 inner ones, about 2,600 um2
  instead of 5,349 um2.
- Keep the repairs off the tie nets with ``set_dont_touch`` on them, or
  leave them out of the timing-driven placement's buffering. Left alone,
  these nets would break the kit's fanout limit of 8, so this fits only
  where that limit is waived for constant nets.
- Give the flops without a reset their RESET_B tie in synthesis, one tie
  for each group of loads, so that no tie net reaches the layout with more
  pins than the limit.

What was not run
----------------

No stage was rerun, and none of the fixes above was tried. The global route
stage's own database (``4_groute.odb``, from an earlier run of ``make
groute``) is left out, because that stage adds no cells and no later stage
reads it. Cells are taken as buffers or inverters by their master
(``sg13g2_buf_*``, ``sg13g2_dlygate4sd*``, ``sg13g2_inv_*``), and no other
single-input cell is followed. The placement and route stages save one
database each, so a cell that one of their commands added and a later one
removed is not seen. The count was seen to change on bad inputs: one
buffer added behind a tie in a copy of A0's final DEF gave 786, and one
leaf buffer taken out gave 784. A missing stage file and a DEF cut off
inside its nets each stop the script with a failure, and ``make tieoffs``
fails when a stage database is missing.
