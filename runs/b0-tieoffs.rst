Revision B0: tie cells, spare clock gates and pins
===================================================

Revision B0 is laid out afresh from its own RTL, and three of its layout
changes come before any routing: the tie nets are split by location before a
repair can buffer them (review case R9-5), the spare flops sit behind clock
gates that are held off, and the pins are A2's. This record gives what each
change does in the flow, the runs that showed it, and what was not checked.
Every layout here is from ``make groute`` and ``make layout`` in
``build/flow``, with the flow's own seed and six threads, on a synthesized
netlist of B0's RTL at commit 1eb66f8 unless another commit is named.

Tie nets
--------

Synthesis ties 3,900 flop pins high (3,868 RESET_B pins of flops without a
reset, and D pins), 997 pins low (89 D pins and 908 SRAM BIST pins) and the
ten SRAM ``A_DLY`` pins high. In the A revisions the timing-driven global
placement buffered the two tie nets into trees, and the repairs of the place
and route stages added more. The same flow on B0's RTL (commit 89af1c1)
gave the same picture::

   tieoffs: b0 gplace: 35291 components, 2 tie cells of 15 um2, 1014 buffers and inverters behind ties
   tieoffs: b0 place: 36235 components, 920 tie cells of 6677 um2, 736 buffers and inverters behind ties
   tieoffs: b0 final: 91561 components, 920 tie cells of 6677 um2, 772 buffers and inverters behind ties
   tieoffs: FAIL, buffers and inverters behind ties above 0: b0 floorplan 8, b0 gplace 1014, b0 place 736, ...

Global placement now marks the tie nets dont_touch before its timing-driven
pass, so that the pass places their pins without buffering them. Then
``flow/ties.tcl`` takes out the synthesized ties (and any buffer or
inverter behind them), splits the constant pins of each value in halves
along the longer side until a group has at most eight pins within 100 um of
half-perimeter, and gives each group a tie cell at the middle of its pins.
The new ties and their nets are dont_touch, so no later repair splits or
buffers them. A first try split the nets after the first, untimed pass
instead: the timing-driven pass then moved the pins apart, and one group in
ten spanned more than 195 um. Splitting after the timing-driven pass keeps
every group of flop pins within 100 um.

A group reach of 60 um gave 1,119 tie cells (8,121 um2) and 100 um gave 801
(5,813 um2), with about 36,000 um of half-perimeter on the flops' tie nets
either way. The flow keeps 100 um. One
tie cell a pin would take 35,600 um2, and A0's ties and tie buffers took
12,026 um2.

The eight ``scan_out`` buffers of synthesis also sit behind a tie. They go
away only in synthesis, where ``set_tie_cells ... -per_port`` with
``set_port_buffer -none`` gives each constant port a tie of its own, which
scan stitching then removes. The two ``s_axi_rid``/``s_axi_bid`` and
``s_axi_rresp``/``s_axi_bresp`` pairs then share a net, and the port buffers
of the tree stage drive each port on its own. These lines are not in
``tools/synth.tcl`` yet, and every run here used a copy of it with them,
and without the revision A1 net check, which fails on B0's RTL.

``make tieoffs`` now counts B0 alone and fails where any stage has a buffer
or inverter behind a tie outside the spare clusters:

.. list-table::
   :header-rows: 1

   * - stage
     - tie cells
     - area (um2)
     - buffers behind ties, before
     - buffers behind ties, after
   * - synthesis
     - 10
     - 73
     - 8
     - 0
   * - floorplan
     - 10
     - 73
     - 8
     - 0
   * - global placement
     - 802
     - 5,821
     - 1,014
     - 0
   * - placement
     - 802
     - 5,821
     - 736
     - 0
   * - clock trees
     - 802
     - 5,821
     - 736
     - 0
   * - route stage before detailed routing
     - 802
     - 5,821
     - 772
     - 0
   * - detailed route and final
     - 802
     - 5,821
     - 772
     - 0

The "before" column is the flow without the split (commit 89af1c1), which
fails the target at every stage. The 908 BIST pins and 89 D pins tied low
take 174 of the ties, the BIST pins in groups along each macro's pin edge.

Spare flops behind a held-off clock gate
----------------------------------------

The grid keeps its 146 clusters at a 97 um pitch, and the spare cells take
3.04% of the cell area with every row within 69 um of a cluster. The 92
``core_clk`` spare flops hang on one ``sg13g2_slgcp_1`` in the middle of the
core, and the three ``ring_clk`` flops on another beside the ring logic. The
tree builder gives each gate a subtree of its own.

The gate was first wired as planned, GATE tied low and SCE on ``scan_en``.
The timer then took the gate's output for a constant even with ``scan_en``
at 1 (``GCLK logic value: 0``, ``SCE logic value: 1``), so the spare flops
had no clock in any mode, and the scan data pins behind them were
unconstrained (``check endpoints: FAIL``). The cell opens on GATE or on SCE
alike, so the pins were swapped: GATE takes ``scan_en`` and SCE is tied
low. The timer now clocks the spare flops in shift and in the flow, and
holds them off in ``func``. A metal-only change opens a gate by moving SCE
onto the tie-high net of the nearest cluster with a flop, which lies within
100 um.

A spare flop no longer ends a scan chain. Its output stays unknown after
reset now, because its clock never runs outside shift, so each chain ends
on the last flop that has a reset. ``make reset-check-netlist`` passes
(``RESET-X PASS (4843 checks, no X or Z on a control output)``), and
``make scan-check`` shifts all eight chains through the gated spare flops.

Pins
----

``place_pins`` chose B0's pin positions from B0's own placement, so they
would have moved with every RTL change. ``flow/pins.tcl`` now places each
signal pin with ``place_pin`` on the shape that A2's abstract gives it, from
``tests/cases/a2_pins.txt``, which ``make a2-pins`` writes from a release
1.5 build of A2. The supply pins are the grid's own shapes. ``make
pins-check`` compares B0's LEF with that list::

   pins: read 271 pins and 609 shapes from build/flow/exu.lef
   pins: PASS, 271 pins and the outline equal tests/cases/a2_pins.txt

With one pin moved by a track in a copy of the LEF it fails::

   pins: s_axi_awaddr[0]: expected pin s_axi_awaddr[0] INPUT SIGNAL Metal2 753.980 1346.220 754.180 1346.940
   pins: s_axi_awaddr[0]: found    pin s_axi_awaddr[0] INPUT SIGNAL Metal2 754.460 1346.220 754.660 1346.940
   pins: FAIL, 1 pins or the outline differ from tests/cases/a2_pins.txt

A missing LEF fails too. The global placement no longer runs its first
pass, which served only to place the pins.

What was not checked
--------------------

Sign-off ran only its slack and electrical checks, which pass (setup
+0.955 ns in ``func`` and +0.413 ns in ``func122`` at the slow corner, hold
+0.079 ns). ``make layout-check`` passes 12 of 12 (utilization 47.4%,
spare cells 3.03% of the cell area, every row within 71 um of a cluster).
The equivalence check,
the bench on the final netlist and the power figure were not run on these
layouts. The tie split was seen only on B0's netlists. A tie net that
reaches a port is left whole, which holds only for the ``scan_out`` ties
that stitching removes.
