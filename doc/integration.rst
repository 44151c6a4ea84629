Integration notes
=================

``exu`` is delivered as a hard block with its ten SRAMs inside. This page
lists what you need to place it on the chip, connect it and bring it up. The
behaviour at the ports is in the Aalborg-EXU interface, and the targets and
floorplan in the implementation plan.

Revisions
---------

Revisions A0, A1 and A2 are handed off from release 1.5 and revision B0
from release 2.0. Revision A0 is the base design.
Revision A1 is a metal-only respin of A0, in which spare
cells that A0 already placed are wired into the logic, and revision A2 is a
metal-only respin of A1 in the same way. All three revisions have
the same outline, pins, supply straps, keep-out, cell placement and clock
trees, so A1 and A2 drop into A0's place on the chip with no change to the
floorplan or to the routing around the block. They are pin-compatible, and
their views differ only in timing. The differences are in
behaviour:

- MAC results are rounded half to even in A1, where A0 rounds half up.
- A1 has a sticky saturation flag for each of the four slots, read and
  cleared through bits 7:4 of ring byte C0, which A0 reads as 0 and ignores.

.. list-table::
   :header-rows: 1

   * - ring byte
     - bits
     - revision A0
     - revision A1
   * - status C0
     - 7:4
     - read 0
     - ``SAT``\ [3:0], bit 4 + s for slot s, sticky
   * - control C0
     - 7:4
     - reserved, write 0
     - ``SAT_CLEAR``\ [3:0], 1 clears ``SAT``\ [s], 0 leaves it

The rounding rule, the events that set a flag, the clear and reset rules and
the ring latencies are given in the Revision A1 section of the Aalborg-EXU
interface. Software written for A0 runs on A1 unchanged, except where it
depends on the result of a rounding tie or on status bits 7:4 reading 0.

Revision A2 behaves as A1, except at the ring side of the status handshake.
Its load of the status word is strobed by a register, so that no reset can
load a word, and the ring keeps the last status word through a core reset in
every case. Each status word then reaches the ring one ``ring_clk`` cycle
later than in A0 and A1:

.. list-table::
   :header-rows: 1

   * - with both clocks at speed
     - revisions A0 and A1
     - revision A2
   * - oldest status that a capture returns
     - 8 ring cycles
     - 10 ring cycles
   * - capture that reads a saturation flag cleared, after the clearing update
     - 12 ring cycles
     - 14 ring cycles
   * - first status word after a reset, in ``ring_clk`` edges after the reset port rises
     - sixth
     - seventh

A ring master that polls status with margin over these figures needs no
change. After a ring reset, a capture as the first command allowed by the
ring's rules reads 0 in A2; capture one cycle later to see the first word.
The Revision A2 section of the Aalborg-EXU interface gives the handshake and
its resets in full.

Revision B0
~~~~~~~~~~~

Revision B0 is a full-layer revision with A2's function. Its pins, outline,
macro sizes, keep-out and supply straps are A2's (``make pins-check``
compares its abstract with A2's pin by pin), so it takes A2's place on the
chip with new views and no change at the boundary. Cell placement, clock
trees and timing are new, so every view of B0 replaces A2's: GDS, LEF,
Liberty at each corner, netlist, SPEF, SDC and SDF.

Two things change in behaviour, neither visible to software:

- A core reset at any time leaves the ring's status word either the last
  word loaded or the word in flight, whole. A2 could leave a mixed or
  unknown word for a reset 0.85 to 4.5 ns before a ``ring_clk`` edge.
  Asserting ``core_rst_n`` at least 4.5 ns before a ``ring_clk`` edge still
  keeps the last word, as in A2.
- IMEM is read only on the first fetch after a start and when the fetch
  address moves, so a one-bundle loop reads it once.

B0 also gates more register groups and splits its tie nets. At the workload
in ``func122`` at typical it draws 22.59 mW, against A2's 30.31 mW, and its
static IR drop is 0.255% from the same feed points (release 2.3, with the
power by group in the run record of revision B0). Budget the chip's supply for the lower figure
only where the program, like the workload, spends its time in one-bundle
loops or halted. The ring's status figures of the table above are A2's.

The spare flops of each clock sit behind a clock gate of their own
(``spare_gate_N_clock_gate``, ``sg13g2_slgcp_1``) whose ``GATE`` takes ``scan_en`` and
whose ``SCE`` is tied low, so that the spare flops shift with the chains and
hold still in functional use. A metal-only change opens them by moving
``SCE`` onto a nearby spare cluster's tie-high net.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``s_axi_*`` on the middle 400 um of the edge (AXI4 slave, next to the interconnect)
   * - east
     - ``s_axis_*``, ``m_axis_*`` (towards the serial audio ports)
   * - south
     - ``core_clk`` and ``core_rst_n`` just east of the keep-out, then ``ring_*``, ``scan_*``, ``ring_clk`` and ``ring_rst_n``

The southwest corner holds a 250 x 250 um keep-out for the audio PLL. The
block places no cell and routes no wire there on any layer up to TopMetal1,
so you can place the PLL in it and route its clock straight to
``core_clk``. Signals use Metal1 to Metal5 only. TopMetal2 is free over the
whole block for the chip's own routing and supply rails.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the SRAM
arrays (``VDDARRAY!``). Its supply pins are the TopMetal1 straps that run
north and south at a pitch of 100.8 um. Connect them from the chip's
TopMetal2 rails with vias wherever those rails cross.

The static IR drop limit of the specification, 3% of the supply, is this
block's own budget. It is measured from feed points at the crossings of the
TopMetal1 straps with the chip's TopMetal2 rails, which are assumed to run
east and west at a pitch of 200 um, the first 100 um above the block's south
edge. Each rail feeds the straps of its own net. Crossings inside the
keep-out are left out, because no strap enters it.

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal1 straps, x from the block's west edge
   * - ``VSS``
     - 25.2 um and every 100.8 um beyond
   * - ``VDD``
     - 75.6 um and every 100.8 um beyond

``make power-sources`` computes the points from the final DEF and writes
them into the sign-off configuration, and ``make power-sources-check`` fails
if the configuration no longer matches the DEF. If your rails have another
pitch or offset, the drop was not measured for them. The drop in the chip's
rails down to the feed points is the chip's budget and comes on top.

The block's GDS holds density fill on Activ and on every metal layer from
Metal1 to TopMetal2. The block draws no TopMetal2 of its own, and its
TopMetal2 fill is kept out of a band 20 um either side of each assumed rail
line (y = 100 um and every 200 um above), so you can draw the rails there
without touching fill. If your rails lie elsewhere or are wider than 40 um,
remove the TopMetal2 fill under them and check the TopMetal2 density again.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - source
     - requirement
   * - ``core_clk``
     - audio PLL, 115.2 MHz, or 122.88 MHz in the faster speed grade
     - may be stopped or slowed at any time. The ring handshake keeps the last control word
   * - ``ring_clk``
     - ring master, 25 MHz
     - asynchronous to ``core_clk``
   * - ``core_rst_n``
     - reset controller
     - low for at least 8 ``core_clk`` cycles with the clock running, whatever ``ring_clk`` does. The core then stays halted until the next ``ring_update`` with ``RUN`` = 1 from the fourth ``ring_clk`` edge after ``core_rst_n`` rises. In revision A2, to keep the last status word readable through the reset, it must not fall in the last 4.5 ns before a ``ring_clk`` rising edge (the interface, Resets in revision A2)
   * - ``ring_rst_n``
     - reset controller
     - low for at least 3 ``ring_clk`` cycles. Wait 4 ``ring_clk`` cycles after release before the next ring command

After power-up, assert both resets together. The core comes up halted. Load
the program and coefficients over AXI, then write the ring control bytes
with ``RUN`` = 1 and the start bundle.

Speed grades
------------

Both revisions are signed off at two speed grades of ``core_clk`` with the
same layout. The 115.2 MHz grade gives 2,400 core cycles per 48 kHz sample
and the 122.88 MHz grade 2,560. ``ring_clk``, the port delays below and the
scan shift rates are the same at both.

.. list-table::
   :header-rows: 1

   * - grade
     - ``core_clk`` period
     - sign-off mode
     - plain SDC
   * - 115.2 MHz
     - 8.68 ns
     - ``func``
     - ``exu_func.sdc``
   * - 122.88 MHz
     - 8.138 ns
     - ``func122``
     - ``exu_func122.sdc``
   * - scan shift
     - 40 ns
     - ``shift``
     - ``exu_shift.sdc``

The Liberty views serve both grades. They hold the block's arcs and port
checks, which do not depend on the clock period, so the top sets the period
of the grade that it is built for. The ring and reset crossings are bounded
at 8.68 ns in every mode, which is safe at both grades because each side
acts on a word at least two of its own clock edges after it captures the
toggle.

Liberty
-------

Every reader of timing in the project reads the process kit's own Liberty
under ``$PDK_ROOT/ihp-sg13g2/libs.ref``: the standard cells at revision
0.1.4 (November 2025) in ``sg13g2_stdcell/lib`` and the SRAMs at revision
1.0.4 in ``sg13g2_sram/lib``. None reads the flow platform's copies, whose
standard cells are revision 0.1.3. The corners are
``sg13g2_stdcell_slow_1p08V_125C``, ``_typ_1p20V_25C`` and
``_fast_1p32V_m40C``; the SRAM views are ``_slow_1p08V_125C``,
``_typ_1p20V_25C`` and ``_fast_1p32V_m55C``, the kit's only fast SRAM
corner.

.. list-table::
   :header-rows: 1

   * - reader
     - script
     - standard cells
     - SRAMs
   * - synthesis
     - ``tools/synth.tcl``, ``tools/tools.mk``
     - slow
     - slow
   * - layout stages, placement to routing, and the A1 and A2 ECOs
     - ``flow/config.tcl``, ``flow/corners.tcl``
     - slow and fast
     - slow and fast
   * - timing views of every revision
     - ``flow/views.tcl``
     - the view's corner
     - the view's corner
   * - reset arrival (``make reset-arrival``)
     - ``checks/reset_arrival.tcl``
     - slow and fast
     - slow and fast
   * - scan shift check (``make scan-check``), cell functions only
     - ``checks/scan_shift.py``
     - typical
     - none; the SRAMs are simulated from their models
   * - A1 path report (``make a1-paths``)
     - ``flow/eco_paths.tcl``
     - slow
     - slow
   * - A2 strobe path report (``make a2-paths``)
     - ``flow/strobe_paths.tcl``
     - slow and fast, one session each
     - slow and fast
   * - hand-off SDC, written and read back
     - ``flow/write_sdc.tcl``
     - slow
     - slow
   * - sign-off
     - the limits' ``[[corner]]`` entries; both ``[[macro]]`` entries of ``signoff/exu_common.toml``
     - slow, typical and fast
     - slow, typical and fast

Releases 1.2 and 1.3 sign off every revision with these files. Releases 1.0 and 1.1
were signed off with sign-off's default standard-cell Liberty, the flow
platform's revision 0.1.3, and the platform's copy of the 512x64 SRAM
views; their figures stand as they were run. The hand-off's timing views
are characterized from the kit's revision 0.1.4 in every release.

Port timing
-----------

The block was closed against these external delays, counted from the mean
clock arrival at the block's registers, with an ``sg13g2_buf_4`` driving
every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay
   * - ``s_axi_*``
     - ``core_clk``
     - 3.9 ns
   * - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - 4.7 ns
   * - ``ring_*``
     - ``ring_clk``
     - 14 ns
   * - ``scan_*``
     - each chain's clock
     - 25% of the period

Test
----

In scan shift both clocks run at 25 MHz with ``scan_en`` and ``scan_mode``
high. ``scan_mode`` takes both resets straight from their ports. Chains 0 to
6 are clocked by ``core_clk`` and chain 7 by ``ring_clk``. The SRAMs' BIST
ports are tied off inside the block.

Simulation with delays
----------------------

Each hand-off folder holds an SDF of the final layout at the slow corner
(``exu_slow_1p08V_125C.sdf``) and at the fast corner
(``exu_fast_1p32V_m40C.sdf``). Both are written by OpenSTA from the routed
wires, extracted as sign-off extracts them, with the wire capacitance scaled
by 1.12 at slow and 0.88 at fast and the Liberty of that corner. They hold
cell and interconnect delays and the Liberty's setup, hold, recovery,
removal and width checks, without derate or uncertainty. Each value is a
(min::max) pair with the typical value empty. Take the maximum at slow and
the minimum at fast. The hierarchy divider is a period, and the block's
flattened names escape their own periods.

To annotate the block in a chip-level simulation:

1. Compile the final netlist ``exu.v`` with the kit's Verilog cell models
   and the SRAM models ``RM_IHPSG13_1P_core_behavioral_bm_bist.v``,
   ``RM_IHPSG13_1P_512x32_c2_bm_bist.v`` and
   ``RM_IHPSG13_1P_512x64_c2_bm_bist.v``, all without ``FUNCTIONAL``, so that
   their specify blocks act. The clock gate is the kit's ``sg13g2_slgcp_1``.
2. Annotate the SDF at the ``exu`` instance, with negative timing checks
   enabled, notifiers active and a time precision of 1 ps (the cell models
   set 10 ps). Apply the interconnect entries that end on the block's output
   ports.
3. Use the ``_sim.sdf`` copy with the kit's SRAM model. The Liberty puts the
   condition of each macro check on both ends and labels the byte-mask
   checks with the read-or-write condition, while the model conditions only
   the clock edge and checks the mask on writes. In the plain SDF those
   7,024 entries therefore apply to nothing and the model's 1.0 ns limits
   stand instead. The copy moves each condition to the clock end and the
   mask checks onto the write condition, and changes nothing else. The
   model's BIST clock path has no Liberty arc and keeps its default. That
   clock is tied low in every macro.
4. Turn off the timing checks, not the delays, of the cells in
   ``exempt.txt`` (18 in revision B0, 14 in the A revisions). They are the
   first stages of the synchronizers, the flops of the reset synchronizers
   whose clear comes straight from a reset port and, in B0, the last flop of
   the control reset synchronizer, which has no clear and takes its own
   stages' assertion at an edge, and the clock gate of the ring's status
   word, whose latch decides at one edge whether the word loads. Each can see
   its data or its clear change inside its window, which the next stage or
   the flops that it clears all together resolve. Holding each one's ``notifier`` at a constant
   serves.
5. In a functional simulation, with ``scan_en`` held at 0, leave out the
   scan flops' checks on ``SCD``. The kit's flop model checks that pin in
   every mode, and its notifier then turns the flop unknown. When a reset
   is asserted, a flop whose scan source is a cleared flop can therefore go
   unknown in simulation although the silicon takes ``D``. The project's
   ``_func.sdf`` copy (``gls/scan_data_sdf.py``) drops exactly the four
   ``SCD`` checks of each scan flop and keeps the rest. Scan simulations
   keep them.

A flop whose clear is tied high settles from unknown after power-up through
its buffers and can report a recovery violation at the first clock edge
before any reset is released.

Hand-off views
--------------

``make handoff`` fills ``build/handoff/B0`` with the files below. Release
1.5's checkout fills ``build/handoff/A0``, ``build/handoff/A1`` and
``build/handoff/A2`` alike. It
takes the layouts, views and sign-off reports as they were built and
rebuilds none of them, so run ``make layout``, ``make a1-layout``,
``make a2-layout``, ``make a1-views``, ``make a2-views`` and the sign-off of
each revision first. It stops with a list of what is missing if any input is
absent, if the DEF or GDS is not the one that the revision's sign-off read,
if that sign-off did not end in PASS or OPEN, or if a view is older than the
DEF. A folder is replaced only when every step has passed.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner or mode
   * - ``exu.gds``
     - layout, merged with the kit's cell and SRAM GDS
     - 
   * - ``exu.v``
     - final netlist with scan and spare cells, without fill
     - 
   * - ``exu_nominal.spef``
     - parasitics of the routed wires
     - every corner, nominal RC
   * - ``exu.lef``
     - abstract, 1,753.44 x 1,346.94 um, pins on Metal2 to Metal4, supply on TopMetal1
     - 
   * - ``exu_slow_1p08V_125C.lib``
     - timing model of the functional mode
     - slow, 1.08 V, 125 C
   * - ``exu_typ_1p20V_25C.lib``
     - timing model of the functional mode
     - typical, 1.20 V, 25 C
   * - ``exu_fast_1p32V_m40C.lib``
     - timing model of the functional mode
     - fast, 1.32 V, -40 C
   * - ``exu_func.sdc``
     - constraints written out as plain SDC
     - functional mode at 115.2 MHz
   * - ``exu_func122.sdc``
     - constraints written out as plain SDC
     - functional mode at 122.88 MHz
   * - ``exu_shift.sdc``
     - constraints written out as plain SDC
     - scan shift mode
   * - ``signoff_report.json``
     - the sign-off report of the revision, with its verdict, figures and every check
     - every mode and corner that sign-off times
   * - ``signoff_summary.txt``
     - the same report as text, one line for each check, with its notes and figures
     - 
   * - ``spare_cells.csv``
     - map of the spare cells
     - 
   * - ``xor.rpt``
     - layout XOR of the revision against A0, in the A1 and A2 folders only
     - 
   * - ``exu_slow_1p08V_125C.sdf``, ``exu_fast_1p32V_m40C.sdf``
     - delays and timing checks of the final layout (see Simulation with delays)
     - slow and fast
   * - ``exu_slow_1p08V_125C_sim.sdf``, ``exu_fast_1p32V_m40C_sim.sdf``
     - the same, with the SRAM checks on the kit model's conditions
     - slow and fast
   * - ``exempt.txt``
     - the flops whose timing checks must be turned off, each with its crossing
     - 
   * - ``MANIFEST``
     - size and SHA-256 of every other file in the folder
     - 

The timing models include the functional constraints' 5% derates, so do not
derate the ``exu`` cell again at the top. They have no arcs for ``scan_en``
and ``scan_mode``, which the functional mode holds at 0. A1's views are made
from A1's database, and A2's from A2's, by the same script as A0's, one
session a corner, so that each view carries only its own corner's delays.

The platform's extraction rules for this kit hold a single, nominal model,
so only one SPEF exists, and it serves all three corners. Sign-off times the
slow and fast corners on it with the wire capacitance scaled by 1.12 and
0.88. Scale it the same way if you time the block with its netlist. The kit
also carries minimum and maximum rule files for another flow, which this
block's extraction does not use.

The SDC files are written by OpenSTA from the final netlist and SPEF at the
slow corner, after reading the mode's constraints, and each is read back to
check that it gives the same worst setup and hold slack. Every port delay is
a plain ``set_input_delay`` or ``set_output_delay`` value, counted from the
clock arrival at one reference register (``-reference_pin``). That register
is the one nearest the mean clock arrival at the slow corner, which is how
the budgets in Port timing are defined. Sign-off chooses the reference
register at each corner on its own, so at the typical and fast corners your
port timing with these files can differ slightly from the sign-off's. Read
the files together with ``exu.v``, since the reference pins and the
exceptions name the block's registers.
