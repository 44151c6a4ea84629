Aalborg-EXU implementation plan
===============================

Aalborg-EXU is the execute cluster of a four-slot VLIW audio DSP core, with
its instruction memory and its X and Y data memories. It is built in IHP
SG13G2 and runs at 115.2 MHz (8.68 ns) from the chip's audio PLL, which gives
2,400 core cycles for each 48 kHz sample. The chip is an automotive audio
processor with one such core. The core runs equalization, crossover and
noise-cancellation filters ahead of external class-D amplifiers.

The block is signed off flat, as the one level ``exu``. Everything you can
see at its ports and registers is in the Aalborg-EXU interface. This page
gives the targets, the units, the clocking, the floorplan and the sizes and
margins derived from them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock
     - 115.2 MHz (8.68 ns)
   * - ring clock
     - 25 MHz (40 ns), asynchronous to the core clock
   * - modes
     - ``func``, and scan shift (``shift``) with both clocks at 25 MHz
   * - throughput
     - two multiply-accumulates per cycle, 4,800 per 48 kHz sample
   * - setup
     - slow corner (1.08 V, 125 C) with 5% OCV and 260 ps uncertainty
   * - hold
     - slow and fast corners, 50 ps uncertainty
   * - port budgets
     - AXI4 3.9 ns, AXI4-Stream 4.7 ns, ring 14 ns, scan 25% of the period
   * - size
     - about 31,000 cells and ten SRAMs, ``RF_DEPTH`` from 12 to 24
   * - outline
     - rectangle of aspect 1.3:1, 47% utilization of the row area before spare cells
   * - keep-out
     - 250 x 250 um in the southwest corner, no cells or routing
   * - pin edges
     - AXI4 north, streams east, ring and scan south, ``core_clk`` just east of the keep-out
   * - layers
     - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the chip
   * - static IR drop
     - 3% of the supply on each rail, from the feed points
   * - spare cells
     - 3% of standard-cell area, clusters no more than 100 um apart

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``exu``
     - top level, macro wrappers, scan ports
   * - ``exu_fetch``
     - PC, next-PC select, two nested zero-overhead loops, branch redirect, run and halt, sticky status bits, bundle register
   * - ``exu_decode``
     - four slot decoders, operand selects, register-file read addresses, dead-write bits
   * - ``exu_regfile``
     - ``RF_DEPTH`` x 32 bits, six read and three write ports, clock-gated rows
   * - ``exu_bypass``
     - eight bypass registers, one result port for each slot
   * - ``exu_operand_mux``
     - one of eight operand muxes, 10:1 by 32 bits
   * - ``exu_alu``
     - add, subtract, logic, shift, compare, saturate, one in each slot
   * - ``exu_mac_slot``
     - slots 0 and 1: ALU, two-stage 24 x 24 multiply-accumulate, four 56-bit accumulators, round and saturate
   * - ``exu_ls_slot``
     - slots 2 and 3: address generator with four modulo pointers, load and store, ALU. Slot 3 also branches, loops, halts and moves stream data
   * - ``exu_dmem``
     - X or Y memory: four banks, pin registers, capture registers, bank mux, core and AXI arbitration
   * - ``exu_imem``
     - two 512 x 64 banks, fetch and AXI access
   * - ``exu_axi_slave``
     - AXI4 slave for IMEM, X and Y
   * - ``exu_stream_in``, ``exu_stream_out``
     - AXI4-Stream FIFOs, four words deep
   * - ``exu_ring``
     - ring chain and control in the ring clock domain, toggle handshakes to and from the core
   * - ``exu_sram_512x32``, ``exu_sram_512x64``, ``exu_clock_gate``, ``exu_sync``, ``exu_reset_sync``
     - wrappers around kit macros and cells

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - fetch and decode
     - MAC slots 0, 1
     - load/store slots 2, 3
   * - F0
     - PC to the IMEM pins, loop-end compare
     - 
     - 
   * - F1
     - IMEM access, bundle register at the macro pins
     - 
     - 
   * - D
     - decode, file read, one-hot operand selects registered
     - 
     - 
   * - E1
     - 
     - operand mux, ALU result to bypass, Booth partial products compressed to three rows
     - operand mux, ALU result to bypass, address and modulo step, store data, branch resolve (slot 3)
   * - E2
     - 
     - accumulator as the fourth row, one 4:2 level, 56-bit adder
     - bank pin registers drive the macros
   * - E3
     - 
     - round
     - SRAM access, capture register at the bank pins
   * - E4
     - 
     - saturate and pack, result to bypass
     - bank mux, result to bypass

The pipeline never stalls, so the latencies in the interface (ALU 1,
multiply-accumulate 4, load and stream input 4) are exact.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``ring_clk``
     - held by case analysis
   * - ``func``
     - 8.68 ns
     - 40 ns, asynchronous
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1

``core_clk`` enters on the south edge just east of the keep-out, where the
PLL sits, and its tree is rooted there. The SRAM clock pins are built about
0.3 ns early, which widens the read window and eases hold into the macros.
Clock gates (``sg13g2_slgcp_1`` behind ``exu_clock_gate``) sit on the
register-file rows, the accumulators, the multiplier stage registers, the
pointer registers, the capture registers and the FIFOs. Their test enable is
``scan_en``.

Control crosses from the ring to the core, and status back, by toggle
handshakes through ``exu_sync``. Each crossing carries a held word whose
path is bounded by a maximum delay below one core period, so that the word
is settled before its toggle arrives.

The core reset is asserted and released synchronously to ``core_clk``. It
first clears the memory enables and, one cycle later, the rest of the core,
so that an SRAM never sees an enable together with a changing address (see
the Aalborg-EXU interface, Resets, for the lengths). The ring reset is
asserted at once and released in the ring clock. Either reset clears both
ends of both handshakes. The status handshake's ends are cleared at once,
and its word is loaded through a clock gate whose latch decides for the whole
word. The ring end of the control handshake is cleared at once, with
``ring_clk`` stopped too. The core end takes the assertion from a reset
synchronizer whose last register has no clear, so that its registers are
cleared just after a ``core_clk`` edge and never change between edges while
the core runs.

Every flip-flop is scanned, on eight chains stitched by location after the
first global placement. Chains 0 to 6 hold ``core_clk`` flops and chain 7
the ``ring_clk`` flops, so that no chain crosses a domain, and no chain ends
on a synchronizer's first stage.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - north centre
     - AXI slave in a band along the north edge over its pins, then IMEM0 and IMEM1 stacked, pins facing south, an 80 um channel under each
   * - west edge, above the keep-out
     - X banks stacked as two pairs facing each other across 80 um channels that open east
   * - east edge
     - Y banks arranged the same way, channels opening west, stream ports and FIFOs beside them
   * - centre
     - from west to east slot 2, slot 0, register file and bypass crossbar, slot 1, slot 3, with the fetch and decode band under IMEM1
   * - south
     - ring logic and ring pins, ``core_clk`` entering just east of the keep-out
   * - southwest corner
     - 250 x 250 um keep-out for the audio PLL, blocked for placement and for routing on every layer up to TopMetal1

Macros keep R0 or MX and are never turned. The crossbar is kept compact,
because the ALU loop must close in one cycle with every bypass output
reaching all eight operand muxes. The ALUs sit next to it and the
multipliers further out.

Sizes
~~~~~

A 512 x 32 bank measures 416.64 x 191.34 um and a 512 x 64 bank 784.48 x
191.34 um. The X stack is the keep-out, four banks and two channels:

   250 + 4 x 191.34 + 2 x 80 = 1,175 um,

and about 1,230 um with the core margins. The three macro columns (416.64 +
784.48 + 416.64 um) and the two canyons between them set the width, and the
die-area goal of the specification, 2,367,000 um\ :sup:`2` at RTL freeze,
bounds it at 1,754 um for an aspect of 1.3. The final outline is 1,753.44 x
1,346.94 um (2,361,800 um\ :sup:`2`, aspect 1.30), derived from the canyons
below.

The ten macros cover 937,963 um\ :sup:`2`, the keep-out 62,500 um\ :sup:`2`,
and halos of about 10 um around the macros another 136,000 um\ :sup:`2`.
With the canyons and their mouths cleared of rows, 1,131,700 um\ :sup:`2` of
rows remain, and the placed standard cells before spare cells take 561,400
um\ :sup:`2` of them, 49.6%. Counting the canyons as the rows that the halos
would have left there (46,800 um\ :sup:`2`), so that clearing them does not
raise the figure, this is 47.6%, against the target of 47%.

Channels
~~~~~~~~

A facing pair of 512 x 32 banks brings 376 pins into its channel, and about
150 to 170 nets leave through the channel's mouth. An 80 um channel offers
about 380 raw tracks on Metal3 and Metal5 together, or about 250 after the
global-route adjustments, which leaves room for the nets that leave the
mouth.

No signal layer crosses a macro from north to south, because the SRAMs
block Metal1 to Metal4 and Metal5 runs east and west. Every wire between
the north of the block (AXI band, IMEM0 channel, upper bank channels) and
the core therefore passes one of the two canyons beside the IMEM stack. The
bank columns stand flush with the east, west and north edges of the core,
and the canyons take the rest of the width. They hold no rows, so the placer
keeps logic out of them and the straps make no via stacks there.

Read data of the memories is selected where it arises, so that as little of
it as possible crosses. Each bank pair's word is chosen in the pair's own
channel, and only the pair result travels on to the load/store slot. AXI
read data from the lower bank pairs and from IMEM1, which all lie south of
the canyons, is merged into one word before it crosses north to the AXI
slave. With that, the global route of the placement takes 217 nets across
the west canyon's south end and 244 across the east one's, where the old
selection took 259 and 300.

The canyon width follows from that demand. Metal2 and Metal4 run north and
south at a pitch of 0.48 um, and in the canyons both carry a global-route
adjustment of 0.05. The router keeps 14 of the 15 tracks of a 7.2 um gcell
on each, 3.89 tracks a micron. The die-area goal leaves a margin of 7.5%
for the east canyon:

   244 x 1.075 / 3.89 = 67.4 um,

so each canyon needs 67.68 um on the site grid, 263 tracks. The three
macro columns and two such canyons then make the die 1,753.44 um wide, and at
1.3:1 it is 1,346.94 um tall, 2,361,800 um\ :sup:`2` against the goal of
2,367,000 um\ :sup:`2`. A margin of 10% would need 69.0 um and an outline
over the goal. Revision B0 stands the IMEM stack with its west edge on the
global router's 7.2 um gcell grid, 2.08 um west of the centre, which gives
the west canyon 65.76 um and the east one, which carries more, 69.92 um
(Revision B0, change 6).

The wires that leave a canyon turn east or west toward their pins within a
few gcells of its mouth. A band 40 um deep at each mouth, 20 um wider than
the canyon on each side, has no rows, so it holds no cells and no strap via
stacks, and Metal2 is opened there as in the canyon. Metal3 carries an
adjustment of 0.35 and Metal4 of 0.05 in the whole die, Metal2 0.65 outside
the canyons and mouths, and Metal5 0.15. In revision A0 these settings left
1 track over the adjusted capacity in the global route of the placement and
in the one of the routing stage, on a gcell edge that still had free tracks,
where the lower X bank pair's channel opens east; revision B0 removes it
(Revision B0, change 6).

Spare cells
~~~~~~~~~~~

At 47% utilization, 3% of the standard-cell area is about 141
um\ :sup:`2` for each 100 x 100 um tile of rows. A grid cluster holds a
mux2, nand2, nor2, inverter, a21oi and an antenna diode, and every second
cluster also a scan flop, which keeps the grid within the budget. Larger
clusters sit at the round stage of each MAC slot (its registers of
accumulator bits 23:0 and the carry-in), and beside the ring and status
logic, where revision A1 works. One cluster with a ``core_clk`` flop sits
beside the driver of each slot's saturation net. Some of the flops at the
ring take ``ring_clk`` and join chain 7.

Power grid
~~~~~~~~~~

Metal1 rails feed the rows. Metal5 straps run east and west and cross the
macros' Metal4 supply pins, and TopMetal1 straps run north and south as the
block's supply pins. TopMetal2 is left to the chip. Static IR drop is judged
from feed points where the chip's TopMetal2 rails are assumed to cross the
TopMetal1 straps, and 3% of the supply is this block's own share. The chip's
rails carry their own budget, and the integration notes state the rail pitch
that was assumed.

Timing budget
-------------

Estimates at the slow corner, with 0.38 ns setup for a scan flop and 5%
derate.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - ALU loop
     - clock-to-Q 0.5, fanout 0.6, operand mux 1.2, adder 2.5, saturate 1.1, result select 0.8, setup 0.38, derate 0.35: 7.4 of the 8.42 ns left after uncertainty
   * - SRAM read to capture register
     - 6.46 access, 0.32 derate, 0.38 setup: 1.26 ns for wire and skew, plus what the early macro clock gives
   * - multiplier E1
     - operand path 2.3, Booth and partial products 1.0, four 3:2 levels 3.6, setup 0.38, derate 0.36: 7.6 ns
   * - accumulate E2
     - clock-to-Q 0.5, accumulator select 0.5, one 4:2 level 1.35, 56-bit prefix adder 2.9, setup 0.38, derate 0.3: 6.0 ns
   * - round E3
     - about 3 ns, leaving room for about 20 gates of the revision A1 rounding change

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty in, must come within 5% of the period (0.43 ns) before the RTL is
frozen.

Revision A1
-----------

Revision A0 is signed off with the spare cells placed. Revision A1 is a
metal-only respin with two changes, each left out of A0 only because it
awaits approval:

1. Accumulator-to-register moves round half to even instead of half up.
   The round stage keeps its sticky inputs, half bit, kept bit and
   rounding carry-in as named nets that synthesis preserves.
2. A sticky saturation flag for each slot, readable in status byte C0 bits
   7:4 and cleared by control byte C0 bits 7:4. Each slot's saturation
   condition is a named net, and the reserved control bits already reach the
   core.

Only spare cells and metal may change. No cell is added, moved or resized,
and a layout XOR must show every layer below Metal1, contacts included,
identical to A0. Each change is a script on the routed A0 database, proved
equivalent to the changed RTL and signed off again at the same targets.

Revision B0
-----------

Revision B0 is a full-layer revision with revision A2's function and pins,
the same outline, macro sizes and supply feed points, so that the chip takes
it with new views and no change at its boundary. The RTL, the flow and the
sign-off configuration of level ``exu`` describe B0, and revisions A0, A1 and
A2 are rebuilt from release 1.5's commit. B0's bench is the release 1.5
bench with the A1 and A2 bench and model patches applied. B0 makes seven
changes:

1. A1's rounding and saturation flags and A2's registered status strobe are
   ordinary RTL, and no net is preserved for a metal-only change. The spare
   grid stays at 3% and 100 um for B0's own metal-only changes.
2. Status at a core reset. A2's reset structure, minimum lengths and
   outcomes stay. ``ring_status_q`` is clocked through a clock gate that the
   strobe enables, so that one latch decides at the edge whether the whole
   word loads, and ``status_hold_q`` loads only while the core link reset is
   released, so that the word in flight stays as sent. Any core reset then
   leaves either the last word or the word in flight, whole.
3. Fetch power. IMEM is read on the first fetch after every start and
   whenever the fetch address differs from the previous one, so a
   one-bundle loop reads it once. AXI accesses to IMEM while halted move the
   macros' outputs, which is why every start reads afresh.
4. Clock power. Each group of registers that keeps its value for a material
   part of the workload or of normal use gets a clock gate whose enable is
   exactly the cycle in which the registers load, so that the equivalence
   check proves it, placed near the root of its group except where it would
   lengthen the clock path of a critical register. The spare flops sit
   behind a clock gate held off, which a metal-only change can open.
5. Tie-offs. Tie nets are split into one tie cell for each group of at most
   eight nearby loads before any repair sees them, so that no buffer or
   inverter outside the spare clusters is fed by tie cells alone.
6. Routing. Global route ends with no overflow at the placement and routing
   stages, without the congestion allowance. The TopMetal1 straps are the
   supply pins and stay, so the fix works on the channel, its rows, the via
   stacks at its mouth and the placement of the capture registers. The
   straps' rail via stacks take two cuts, a lane without rows runs beside
   each bank column from the lower channels to the canyons, and the partial
   gcell column at each bank column's inner edge is kept for the banks' own
   pins. The IMEM stack's west edge stands on the gcell grid, so that no
   partial gcell column lies beside it (Channels). The pins are placed on
   A2's shapes from a committed list, so that no RTL change can move them.
   ``make overflow-check`` measures the overflow of each of these global
   routes and fails on any.
7. Control at a reset. The core end of the control handshake is cleared by
   a reset synchronizer of its own, whose last register has no clear and
   takes the assertion at the first ``core_clk`` edge. The core then acts
   on a control word whole or not at all, whatever the lead of either reset
   before the edge that takes the word. The ring end, the release and the
   status handshake stay as in A2, so that a core reset leaves the core
   halted whatever ``ring_clk`` does.

B0 meets every target above, and its workload power in ``func122`` at
typical is at most 24.0 mW, against A2's 30.31 mW in release 1.5. The power
of A2 by group was 11.4 mW in flops (decode 1.8, fetch 1.3, the X and Y pin
and capture registers 2.4, AXI 0.9), 5.6 mW in clock-tree buffers, 10.7 mW
in the macros (7.5 mW of it in IMEM's two) and 2.4 mW in other cells
(``make power-groups`` on release 1.5's A2).
