Revision B0: global-route overflow
==================================

A0 left one track of overflow at the routing stage, at the east mouth of
the lower X bank pair's channel beside a TopMetal1 strap (review case R9-4).
B0 must end global route with no overflow at the placement and routing
stages, with ``ROUTE_ALLOW_CONGESTION`` at 0, and detailed routing with no
violation, while the straps keep their pitch, offsets and widths. Every run
here is judged at the global route of ``make groute`` (placement) and at the
two global routes of the route stage: the first one, and the incremental
update after its repairs. Runs marked with a seed used
``global_placement -random_seed`` in a scratch copy of the stage script, to
see whether a result holds beyond one placement.

Cause
-----

The router's reports put the last overflowing edges in three kinds of
place, and moved among them from one placement to the next.

Strap columns in the crossbar. Every TopMetal1 strap joined each rail it
crossed with a stack of six-cut vias, 2.34 um wide on Metal2 to Metal5, so
every gcell column under a strap lost eight of its 19 vertical tracks. The
straps stand every 50.4 um, and in the crossbar, the block's most
wire-bound area, those columns overflowed first::

   comment: capacity:11 usage:13 congestion:2
   bbox = (878.4000, 424.8000) - (885.6000, 432.0000) on Layer -

The lower bank channels' mouths. A0's site is the gcell column that holds
the east edge of the X column (410.4 to 417.6 um), where only 0.96 um lies
beside the banks. At the corner of bank 1 it has four tracks, and the pins
of the bank's last bit and the channel's nets that turn north both cross
it::

   srcs: net:net2830 net:net447 net:net466 net:tieoff_low_46 net:u_xmem.pin_wdata_q\[1\]\[31\]
   comment: capacity:4 usage:5 congestion:1
   bbox = (410.4000, 648.0000) - (417.6000, 655.2000) on Layer -

East of it the strap at 428.4 um stood 1.8 um outside the bank's halo, so
it had a via stack on every row rail where those nets turn north. On the Y
side the nearest strap lies inside the halo, which has no rows.

The route stage's repair. On global-route wires the route stage's
``repair_design`` buffered 350 to 600 nets that met every limit on
placement estimates. The incremental update gave their new nets three
passes, which left one to four tracks in the crossbar.

A fourth, smaller loss came from the region adjustments that cut Metal2
outside the canyons. Their rectangles met on coordinates inside gcells, and
the router cuts every gcell that a region touches, so the gcell rows on the
seams (such as 727.2 to 734.4 um across the core) were cut twice.

Fix
---

Each change below went into the next run, in this order.

#. The rail via stacks under the straps take two cuts, 0.7 um wide
   (``add_pdn_connect -max_columns``). One cut gave the same capacity.
#. Lanes without rows run beside both bank columns from the top of the
   lowest bank up to the canyon's mouth. Each takes the gcell column of the
   bank's edge and reaches to the first gcell edge past the nearest strap,
   410.4 to 432.0 um on the X side. Metal2 is opened there as in the
   canyons, since no cell needs it for pin access.
#. The Metal2 regions are snapped to whole gcells and tiled so that no
   gcell is cut twice.
#. The clock tree stage runs a global route and repairs design rules on its
   wires, with the route stage's margins, after setup repair. The route
   stage's repairs then add 2 to 25 buffers.
#. The rail vias leave the straps over the crossbar (600 to 1000 um by 280
   to 560 um). Those rails are fed from the straps at the edges of the area.
   A larger area (600 to 1150 by 250 to 700 um) also cleared the crossbar,
   but OpenROAD's own drop analysis of the placed design, at its default
   activity, rose from 0.91% (VDD) and 0.99% (VSS) to 1.88% and 2.40%,
   which leaves too little of the 3% budget. The area kept reads 1.16% and
   1.55%.

The straps, the supply pins and their feed points are unchanged, and
``make pins-check`` passes on B0's LEF.

Results
-------

Overflow in tracks at placement, at the route stage's first global route
and after its repairs, for the flow's seed and three others. The runs up to
the last fix are on B0's RTL at commit 89af1c1 with the tie split and A2's
pins. The seeds draw new placements whenever the floorplan or netlist
changes, so the rows compare in how often and where overflow is left, not
seed by seed. Between the fourth and fifth rows the spare clock gates were
rewired, which moved every placement.

.. list-table::
   :header-rows: 1

   * - flow
     - placement, seeds 1 to 4
     - route stage, first
     - route stage, after repair
     - where
   * - release 1.5's flow on B0's RTL, A2's pins not yet kept
     - 1
     - 1
     - 4
     - IMEM0's west edge, crossbar
   * - tie split and A2's pins
     - 1, 1, 0, 0
     - 0, 2, 3, 1
     - 4, 5, 13, 6
     - strap columns in the crossbar, X channel mouth in three seeds
   * - and two-cut rail vias
     - 0, 0, 0, 1
     - 0, 0, 1, 1
     - 0, 2, 3, 2
     - crossbar, X channel mouth in two seeds
   * - and lanes, gcell-aligned regions
     - not run, 0, 0, 0
     - 0, 1, 1, 1
     - 2, 1, 1, 0
     - crossbar, X channel mouth in one seed
   * - and repair on global-route wires in the tree stage
     - 0, 0, 0, 0
     - 0, 1, 2, 0
     - 0, 0, 2, 0
     - crossbar
   * - and no rail vias over the crossbar
     - 0, 0, 0, 1
     - 0, 1, 0, 0
     - 0, 1, 0, 0
     - X channel mouth in two seeds
   * - the same flow on the RTL of 1eb66f8
     - 0, 0, 0, 0
     - 0, 0, 0, 2
     - 0, 0, 0, 2
     - seed 4: IMEM0 channel's west end, IMEM1's west edge

The routing resources of Metal2 and Metal4 grew from 139,140 and 340,555
tracks to 145,929 and 353,927. Detailed routing ended with no violation in
every run.

Before and after, with the flow's seed:

.. list-table::
   :header-rows: 1

   * -
     - before (89af1c1, release 1.5's flow)
     - after (1eb66f8)
   * - overflow at placement
     - 1
     - 0
   * - overflow at the route stage, first and after repair
     - 1, 4
     - 0, 0
   * - router violations after detailed routing
     - 0
     - 0
   * - setup WNS on global-route wires, placement and route stage
     - +1.032, +0.582 ns
     - +0.943, +0.987 ns
   * - hold WNS at the route stage
     - +0.100 ns
     - +0.100 ns
   * - utilization before spare cells
     - not measured
     - 47.4%

Sign-off's slack and electrical checks pass on the final layout, on
extracted wires: setup +0.955 ns in ``func`` and +0.413 ns in ``func122`` at
the slow corner, and hold +0.079 ns at the fast corner. On the RTL of
89af1c1 the same checks gave +0.760, +0.218 and +0.077 ns.

What remains
------------

One placement in four still leaves two tracks at the route stage, now at
the partial gcell columns beside the IMEM stack and in the IMEM0 channel.
The router reports them as edges with free tracks beside them, and
detailed routing closes them. The flow's own seed routes without
overflow on the RTL of commits 89af1c1 and 1eb66f8, but a change of the RTL
can move the result to another placement of that spread. Sign-off's drop
check was not run on the new grid, and its figures rest on OpenROAD's
estimate above. The X channel mouth's corner gcell still reaches its four
tracks in some placements without going over.

The RTL with the ring end cleared at once (commit 9cdde11)
-----------------------------------------------------------

That RTL moved the flow's seed to such a placement. The placement stage
routes with no overflow, but the route stage's first global route leaves
one track at the partial gcell column beside IMEM1's top west corner, and
the router accepts it as an edge with free tracks beside it::

   violation type: Vertical congestion
           srcs: net:_00480_ net:net3001 net:net3005 net:net5768 net:u_axi.return_left_q\[1\] net:u_fetch.bundle_q\[12\] net:u_fetch.bundle_q\[26\]
           comment: capacity:6 usage:7 congestion:1
           bbox = (482.4000, 950.4000) - (489.6000, 957.6000) on Layer -

The incremental update after the repairs stored no congestion markers, and
detailed routing ended with no violation. The route guides show the cause:
at y = 957.6 um the west canyon's columns carry 13 wires each on Metal2 and
on Metal4, 236 in all against 228 in release 2.1, so the canyon is full
where IMEM1 ends, and the nets that leave the IMEM0 channel's west end for
the south (the fetch bundle register's outputs among them) take the partial
column beside the macro.

Two changes were tried in a scratch build and not kept. Keeping that
partial column off Metal2 and Metal4 along both IMEM macros, as beside the
bank columns, left its capacity at 4 and the overflow at one track: the
router does not cut that column below 4 tracks, not even with an
adjustment of 1.0 on both layers. Opening the canyons' Metal2 to every track
on top of that gave two tracks in the same column, and the clock tree
stage's global route then routed the upper layers off their tracks. Closing three
columns at the IMEM edge, or blocking the partial column for wires, ended
at 0 only by routing off the tracks. The layout of 9cdde11 is kept, with the
one track listed as open.

The overflow check, and the IMEM stack on the gcell grid
--------------------------------------------------------

Measurement
~~~~~~~~~~~

``flow/overflow.tcl`` reads the router's gcell grid after each global
route: for every gcell of Metal2 to Metal5 the tracks that it offers and the
tracks that its wires, its blockages and the capacity held back by the
adjustments take, and sums the excess. The global-route stage, the clock
tree stage and the routing stage (its first route, the update after its
repairs and the update after the antenna repair) write it to a report each.
``make overflow-check`` judges the placement stage's route and the routing
stage's three and shows the clock tree stage's, whose route only feeds that
stage's repairs. The routing stage now stops on measured overflow unless
``ROUTE_ALLOW_CONGESTION`` is set; the router had accepted release 2.2's
track because its gcell had free tracks beside it.

``make overflow-check-released`` lays out the same netlist with the layout
scripts of release 2.2 (0c71909) and the measurement alone, and the check
fails there, as it must::

   overflow: placement: 0 tracks on 0 gcells (Metal2 0, Metal3 0, Metal4 0, Metal5 0)
   overflow: route_first: 1 track on 1 gcell (Metal2 0, Metal3 0, Metal4 1, Metal5 0)
   overflow:   Metal4 gcell at (482.40, 950.40) um, usage 16 of 15
   overflow: clock_tree: 2 tracks on 2 gcells (Metal2 0, Metal3 0, Metal4 0, Metal5 2) (not judged)
   OVERFLOW FAIL: route_first leaves 1 track of overflow; route route_update is not in the reports; route route_antennas is not in the reports

The gcell and the layer are those of the router's own report in release
2.2, and the routing stage stopped after its first route. A scratch copy of
the same flow that went on measured 0 after the repairs and 0 after the
antenna repair, as release 2.2's log had it. The check also failed on a
report cut short, on one without the placement stage's route, and on one
whose total was edited to 0 while its layer and gcell lines kept the track.

Cause
~~~~~

The free tracks of each canyon column at release 2.2's first route of the
routing stage (tracks offered less tracks taken, the held-back share counted
as taken) show both canyons full from IMEM1's foot (767 um) to its top
(961 um): every full column keeps one adjusted track free on Metal2 and
one on Metal4, 16 in the west canyon and 20 in the east one. The west canyon
takes 236 nets across y = 900 um and the east one 238. Of the west canyon's,
93 come from the IMEM0 channel alone, 58 from the upper X bank channel
alone, 36 from the AXI band alone and 49 from more than one of these (route
guides of that route with the placement of the clock tree stage).

IMEM1's west edge stood at 484.32 um, 1.92 um into the gcell column at
482.40 um. That partial column has four tracks free of the macro on each
layer, and the canyon adjustment of 0.05, rounded down, leaves three: it
holds back a quarter, against one track in fifteen in a full column. The
nets that leave the IMEM0 channel's west end turn south there. The router's
extra rounds ended at the 17th with one track over in that column and a free
track in each full column beside it. A route bounded at fifty rounds, and
one with the router's early end turned off, ended the same on the same
database (``tools/README.rst``, Global route).

The other placements of release 2.2's flow put their overflow in the same
kind of column: beside the IMEM stack (482.40 and 1267.20 um) and at the
inner edges of the bank columns (410.40 and 1332.00 um).

Tried and not kept: Metal4 opened to every track in the canyons (canyon
adjustment 0.0, and the rest of the die cut back to 0.05 by region
adjustments, as for Metal2) gave 2,052 tracks of overflow at the first
route, on release 2.2's database: the region adjustments on Metal4 did not
hold the core's Metal4 to 14 tracks a gcell.

Fix
~~~

The IMEM stack's west edge stands on the gcell edge at 482.40 um, 1.92 um
west of its old place and 2.08 um west of the centre (``flow/macros.tcl``,
commit 056face). No partial column lies beside the stack on the west. On the
east the stack leaves 0.32 um of the gcell column at 1260.00 um free, which
holds no track, and the east canyon takes the rest of its width: the
canyons are 65.76 um (west) and 69.92 um (east) wide, with nine full gcell
columns each between the stack and the bank column's partial edge column
(the east canyon had eight and a partial one beside the stack).

Results
~~~~~~~

Overflow in tracks at each global route, RTL of 9cdde11, for the flow's own
placement and for ``global_placement -random_seed`` 2, 3 and 4 in scratch
copies of the stage script, each run through the routing stage's antenna
repair. Setup is the worst slack on global-route wires at the end of that
repair, in ns.

.. list-table::
   :header-rows: 1

   * - flow
     - placement
     - clock tree stage (not judged)
     - routing stage, first
     - after repairs
     - after antenna repair
     - setup
   * - stack centred (release 2.2's flow)
     - 0, 0, 0, 1
     - 2, 0, 2, 3
     - 1, 0, 2, 6
     - 0, 0, 0, 4
     - 0, 0, 0, 4
     - +0.609, +0.749, +0.807, +0.896
   * - stack on the gcell grid
     - 0, 0, 0, 0
     - 0, 1, 0, 1
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - +1.182, +0.938, +1.115, +0.878

The centred stack's tracks stood at 482.40 um (all three seeds that had
any), 1332.00 um and 410.40 um. The two tracks of the clock tree stage in
the new flow stood at (410.40, 655.20) um on Metal3, in the west lane, and
at (1332.00, 763.20) um on Metal4, the Y bank column's inner edge at the
east canyon's foot.

The layout of commit 056face, with the flow's own placement, was built
whole (in the working tree, with one comment of ``flow/macros.tcl`` not yet
in its final words): ``make overflow-check`` passes with 0 tracks at all four judged
routes (and 0 at the clock tree stage), and detailed routing ends with no
violation. Its sign-off figures are in ``b0.rst``, Release 2.3.

What remains
~~~~~~~~~~~~

The bank columns stand flush with the die's west and east edges, so their
inner edges leave partial columns (0.96 um free at the X column, 4.8 um at
the Y column) that no position of the stack can align. The judged routes
kept clear of them in all four placements; the clock tree stage's route,
which is not judged, overflowed there in two.
