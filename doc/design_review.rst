Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second reading
of the plan and the requirements later added cases R2-1 to R2-3. The
read-data change and the floorplan fitted to the die-area goal changed the
architecture, and a reviewer who had no part in them read both against the
requirements, which added cases R3-1 to R3-10. A reading of the
122.88 MHz speed grade against the requirements, the plan and the limits
added cases R4-1 to R4-3. A reading of sign-off with the kit's own Liberty
at every corner against the requirements, the plan and the new limits added
cases R5-1 to R5-5. A reading of the requirements, the plan, the RTL of the
ring's status handshake and the plan for revision A2 added cases R6-1 to
R6-6. A reading of the requirements, the plan, the bench, the ring's resets,
the kit's cell and SRAM models and the plan for the simulation with delays,
with small simulations of single cells, added cases R7-1 to R7-6. A reading
of the requirements, the plan, the bench, the A2 patches, the ring's RTL and
the interface, with zero-delay runs of ``branch`` in a scratch copy and a
count of the buffers behind tie cells in the netlists of a clean build,
added cases R8-1 to R8-5. A reading of the requirements, the plan, the
released RTL and A2's patches, the interface, the locked bench and the kit's
SRAM model and Liberty, with the power instances of A0's workload run in
release 1.5 and zero-delay runs of the bench on scratch copies of A2's RTL
with one revision B0 change each, added cases R9-1 to R9-6. A reading of
the resets of revision B0's control handshake against the rule that either
reset may be asserted at any time, with a simulation of the released RTL in
which one clear of the core end was held back, added case R10-1. A reading
of both handshakes' resets against each reset's minimum length, with
``ring_clk`` stopped or slow, and a simulation of release 2.1's RTL, added
case R11-1. Each row
gives the failing case, its severity, the fix, and the test or run that
covers it. A row is closed only when that test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - Stereo input started at a random phase. An empty FIFO reads 0 and ``tlast`` reaches nothing that the program reads, so L and R of adjacent frames are paired
     - serious
     - slot 3 branches on input empty, head word has ``tlast`` and output full
     - ``test=streams`` stereo alignment from four start phases, ``test=branch`` stream conditions
     - closed
   * - DR-2
     - A reset of one domain alone clears one end of a toggle handshake, and the other end sees a word or not depending on the parity of earlier ring updates
     - serious
     - either reset clears both ends of both handshakes, each end released in its own clock. A ring reset sends nothing, and after a core reset the core stays halted until the next update
     - ``test=reset_core`` and ``test=reset_ring`` after one to four updates, ``test=ring`` ring reset after odd and even word counts
     - closed
   * - DR-3
     - Run arrives at beat 100 of a 256-beat IMEM burst. Fetch and the beat need the single-port macro together, and no single response fits
     - serious
     - the response is decided once a burst at address acceptance, a run waits until no IMEM burst is open, and no new IMEM address is accepted while a run waits
     - ``test=axi`` run requested at beats 0, 8 and 15 of an IMEM burst
     - closed
   * - DR-4
     - The revision A1 clear bits need ``ring_clk`` flops, and every spare flop was on ``core_clk``. Unloaded reserved bits are removed by synthesis
     - serious
     - spare clusters beside the ring logic carry ``ring_clk`` flops on chain 7, and the reserved control bits are kept registers that reach the core. Revision A1 then needed no ``ring_clk`` flop. Its sticky flags are ``core_clk`` registers on the spare flops of clusters ``sat0`` to ``sat3``, and the clear reaches them as ``ctrl_valid`` and ``ctrl_spare`` through the existing control crossing. The three ``ring_clk`` spares (``spare_ring_0_flop_6``, ``spare_ring_2_flop_6`` and ``spare_ring_4_flop_6``, at x 1326.7, 1378.6 and 1349.3 um, y 283.5, 283.5 and 275.9 um) stay free
     - ``make layout-check`` keeps all 97 flops of chain 7 on ``ring_clk``, the three spares among them. SIGNOFF PASS exu-a1 in the release run of d760b8a (``runs/closure.rst``)
     - closed
   * - DR-5
     - 40 um bank channels overflow at their mouths, and IMEM0 sat on the back of the top X bank
     - serious
     - 80 um channels, and both IMEMs stacked in the north centre with an 80 um channel under each
     - global route of the placement (``make groute``) and of the routing stage (``make layout``) at e266dc8 and d760b8a, run record ``runs/groute-congestion.rst``
     - open while ``signoff/pending`` lists ``groute_overflow``: 1 track over the adjusted capacity on 1 gcell edge, which still has free tracks, where the lower X bank pair's channel opens east. The routing stage runs without the congestion allowance, and detailed routing ends with no violations
   * - DR-6
     - Radix-4 Booth leaves 13 rows. With the accumulator, E2 needed three more compressor levels, about 8.3 ns of 8.42
     - serious
     - E1 compresses to three rows. E2 adds the accumulator with one 4:2 level and a 56-bit prefix adder
     - placement timing at the slow corner (``make place``), run record ``runs/groute-congestion.rst``
     - closed
   * - DR-7
     - A loop operation at p with its end at p + 1 writes the loop registers after fetch has already compared p + 1 to p + 3 against the old end
     - moderate
     - a loop end must be at least four bundles after the loop operation
     - ``test=loops`` shortest loops, counts 0, 1, 2047 and 65,535
     - closed
   * - DR-8
     - A pass of a T-tap FIR needs T + 8 slot-3 operations, so the figure as first defined never reaches 4,800
     - moderate
     - the workload runs two tap counts and divides the difference in MACs by the difference in cycles
     - ``test=workload`` prints ``macs_per_sample`` 4800
     - closed
   * - DR-9
     - A taken branch at 0x10 while fetch is at the loop end 0x13. Both claim the next PC, and the count is decremented for an iteration that never runs
     - moderate
     - the branch wins and no count is decremented. A branch out of the body ends that loop
     - ``test=loops`` branches in the last bundles of a body, nested loops ending together
     - closed
   * - DR-10
     - With ``core_clk`` stopped, two updates toggle the request back to its old value, and the core never sees either
     - moderate
     - the ring side loads its holding register only after an acknowledge, and sends again when another update was written meanwhile
     - ``test=ring`` updates with ``core_clk`` stopped and with a 97.3 ns ``core_clk``
     - closed
   * - DR-11
     - ``core_rst_n`` falls just before a write edge. Address flops clear at different times and the macro writes a wrong word
     - moderate
     - registers at the macro pins have no asynchronous reset, and the enables are cleared synchronously first (see R2-2)
     - ``test=reset_core`` resets at random phases around memory writes, then all 6,144 words read
     - closed
   * - DR-12
     - A spare cluster with a scan flop in every 100 um tile costs 2 to 7% more than the 3% budget
     - moderate
     - a scan flop only in every second grid cluster, dense clusters only at the MAC writebacks and the ring
     - the placed-design check reports the spare share (3.0%) and the largest spacing
     - closed
   * - DR-13
     - The budgets used 0.15 ns setup, and the scan flop needs about 0.38 ns
     - moderate
     - budgets use 0.38 ns
     - the plan's timing budget uses 0.38 ns
     - closed
   * - DR-14
     - Sources at the chip's TopMetal2 crossings measure only this block's drop
     - moderate
     - no change. The 3% is this block's share from those feed points, and the integration notes state the assumed rail pitch
     - sign-off ``ir`` check with feed points at the assumed chip rail crossings, 0.13% (``runs/signoff.rst``)
     - closed
   * - DR-15
     - Four live writes with slots 0 and 3 both to ``r5``. The port rule drops slot 3, the same-entry rule keeps it
     - minor
     - the port rule first, then the same-entry rule among the writes that got a port
     - ``test=conflicts`` four live writes with slots 0 and 3 on one register
     - closed
   * - DR-16
     - ``core_clk`` on the west side of the keep-out, where the keep-out and bank X0 block every route
     - minor
     - ``core_clk`` and ``core_rst_n`` on the south edge just east of the keep-out
     - the placed-design check holds the pin sides
     - closed
   * - DR-17
     - A FIR reading one coefficient bank in every cycle holds an AXI burst to that bank without bound
     - minor
     - banks interleaved on the two low word-address bits, with the bound stated in the interface
     - ``test=workload`` AXI burst into Y while the kernel runs, at most 3 cycles a beat
     - closed
   * - R2-1
     - The core runs after an odd number of control words. ``ring_rst_n`` falls just before a ``core_clk`` edge, and reset-tree skew clears the synchronized toggle before its last-seen copy, so their XOR loads a word that is being cleared
     - serious
     - the new-word strobe is a register cleared by the same reset, so a skewed XOR can only set it for less than a cycle, while the reset holds it clear
     - ``test=ring`` ring reset 0.1 ns before and after a ``core_clk`` edge. ``make reset-arrival`` on the final layout: the link resets reach all their clear pins within 1.12 ns (core) and 0.23 ns (ring) of one another at slow, well inside a period, and recovery and removal are met at slow and fast. No gate-level simulation with delays was run
     - closed
   * - R2-2
     - A store in E1 when ``core_rst_n`` falls 1 ns before the edge. Pointer flops clear and change the address while the enable's synchronous clear misses the edge, so a wrong word is written
     - serious
     - the core reset is asserted synchronously. Its first stage clears the memory enables, and the rest of the core is reset two edges later from a register
     - ``test=reset_core`` core resets at random phases around memory writes, and the load in the cycle of assertion. ``make reset-arrival`` on the final layout: the core reset reaches its 553 clear pins within 3.18 ns at slow, so every pointer clears in the second cycle after the enables, and the enable registers meet setup and hold at slow and fast. No gate-level simulation with delays was run
     - closed
   * - R2-3
     - A one-bundle wait loop takes its exit branch, and the three bundles behind it, all the same branch, redirect again, so the exit bundle issues four times
     - serious
     - a taken ``BR`` or ``HALT`` cancels the ``BR`` and ``HALT`` operations in the three bundles behind it, while their other operations execute
     - ``test=branch`` one-bundle loop around a waiting branch, whose target issues once
     - closed
   * - R3-1
     - The die-area goal leaves each canyon beside the IMEM stack about 68 um, 263 tracks. The read data of four banks was selected in one multiplexer, which the placer put between north and south, and 259 and 300 nets crossed the canyons' south ends
     - serious
     - each bank pair's word is selected first and only the pair result travels on, each IMEM macro returns its own words, and AXI read data south of the canyons is merged by OR into one word before it crosses. Sources return zero when they hold no read
     - the bench (12 runs), coverage and mutants, the equivalence of the synthesized and final netlists with the RTL, and the canyon demand of 217 and 244 nets in the global-route congestion record
     - closed
   * - R3-2
     - The canyon mouths were only blocked for placement. Their rows kept rails, and the TopMetal1 straps at x = 428.4, 452.9, 478.8, 1285.2 and 1303.3 um made via stacks there, on exactly the gcells that the last overflow sat on
     - moderate
     - the rows are taken out of the mouths as out of the canyons
     - global route of the placement and of the routing stage, 1 track over the adjusted capacity each, against 4 and 5
     - closed
   * - R3-3
     - The canyon width assumed 3.96 tracks a micron. The router keeps 14 of 15 tracks a gcell and layer, 3.89 a micron, so the stated 12% margin is about 8%
     - moderate
     - the derivation uses 3.89 tracks a micron and states the 7.5% margin that the die-area goal leaves
     - the plan, Sizes
     - closed
   * - R3-4
     - The plan and the congestion record gave 192 nets at the west canyon's south end, counted on a guide file older than the floorplan
     - minor
     - the figures are counted again on the guides of the final placement (217 and 244)
     - ``make groute`` prints the demand
     - closed
   * - R3-5
     - ``flow/canyon_demand.py`` printed 0 nets and passed on a guide with renamed layers
     - minor
     - it fails when no Metal2 or Metal4 box is read or an end has no crossing
     - the renamed guide now fails
     - closed
   * - R3-6
     - The global route of the placement, its picture and the placed-design check were older than the routed layout, because the routing stage does not rebuild them
     - minor
     - ``make groute layout-check`` is run on each final placement, and ``make signoff`` leaves them to the run record
     - the run record of the closing sign-off
     - closed
   * - R3-7
     - The utilization of 47% counts the canyons as rows. Of the rows alone the cells take 49.6%, and the tolerance of 3 points is the project's own
     - minor
     - no change to the measure, which keeps the canyons from raising the figure. The placed-design check now prints both figures
     - ``make layout-check``
     - closed
   * - R3-8
     - Nothing keeps the pair multiplexers in their channels. The X lower pair's drivers sit at x 793 to 840 um, east of the X column, and the upper pair's in the AXI band
     - minor
     - the plan says that placement decides where the pair and side multiplexers go. The comment in ``exu_dmem`` states the intent and stays as frozen. Fewer nets cross either way, which the canyon demand measures
     - the canyon demand in ``make groute``
     - closed
   * - R3-9
     - The plan's Sizes still gave the first outline of 1,770 x 1,360 um and its row and cell areas
     - minor
     - Sizes gives the final outline and areas
     - the plan, Sizes
     - closed
   * - R3-10
     - The ring side's new-status strobe is the XOR of two flops cleared by the ring link reset, not a register. Their clears arrive up to 0.23 ns apart at slow, and a ``ring_clk`` edge inside that window loads the status holding word, which the core side reloads in every cycle of a core reset
     - minor
     - none in A0 or A1. The loaded word is ``status_hold_q`` at that edge: the last word that the core loaded before ``core_rst_n`` fell, the running core's status at the first ``core_clk`` edge after it, or a mix of the two. No word is sent while the core is held in reset, so it stays for the whole reset (the interface, Resets, corrects the earlier "replaced within 8 ring cycles"). Revision A2 registers the strobe with two ``ring_clk`` spare flops and two spare inverters of the ring's clusters (the interface, Revision A2; R6-1 to R6-6)
     - ``make skew-window-a1`` fails on A1 (``SKEW-WINDOW FAIL``, A1 loads the next word W' in the window) and ``make skew-window`` passes on A2; A2's bench ``a2_status``; A2's sign-off in release 1.3 (``runs/ring-strobe.rst``). ``make reset-arrival`` gives the spread. With delays (``make gls``), A2's sweep keeps W at every offset, while A1's is void: the two flops of A1's compare share one clear net, their outputs fall 21 ps apart at slow and the compare's 0.40 ns delay swallows the pulse, so the zero-delay evidence stands (``runs/gate-sim.rst``)
     - closed in A2; A0 and A1 keep it, listed in ``signoff/pending``
   * - R4-1
     - The crossing bounds of 8.68 ns are justified as one functional ``core_clk`` period, which is 0.54 ns wrong in ``func122``, and editing the crossing constraints changes an input of A0's synthesis and layout
     - moderate
     - the bound stays 8.68 ns in every mode, and its comment gives the reason at both grades: the receiving side acts at least two of its own edges after capture, 16.28 ns at 122.88 MHz. Only comments and the new mode file change in A0's constraints
     - A0 rebuilt from the new constraints gives a synthesized netlist, final DEF, merged GDS, netlist, SPEF and LEF byte for byte those of release 1.0's layouts rebuilt from d760b8a (``runs/speed-grade.rst``)
     - closed
   * - R4-2
     - Release 1.0 cannot be signed off again beside the new limits, because its configurations lack ``func122``
     - moderate
     - release 1.0's layouts are rebuilt from d760b8a in a separate clone (``make layout a1-layout``) and compared file by file, with no sign-off there. Release 1.0's sign-off rests on its recorded release runs
     - the same comparison (``runs/speed-grade.rst``)
     - closed
   * - R4-3
     - A depth-5 OR tree of like-polarity NOR and NAND spares ends active-low, and the A1 ECO joined only an active-high OR, leaving an inverter or a mux select on the late side
     - minor
     - the round ECO builds the tree by depth, NOR and NAND levels alternating with every input at a NOR level, inverts ``round_carry_in`` and joins both in one NOR-type gate beside the adder
     - A1's worst round paths at ``func122`` before and after (``make a1-paths``, ``runs/speed-grade.rst``)
     - closed
   * - R5-1
     - The increment's first ripple gate needs only ``round_lsb AND round_carry_in``, yet A1 fed it ``round_carry``, so the spare OR tree and its join sat in series with the 34-bit ripple for no purpose; with the kit's Liberty A1 kept +0.003 ns at ``func122``
     - serious
     - the round ECO moves only the xor2 of bit 0 to ``round_carry`` and leaves the AND or NAND that starts the ripple on ``round_carry_in``. Identity: ``round_carry = round_carry_in AND (round_lsb OR sticky)``, so ``round_lsb AND round_carry = round_lsb AND round_carry_in``. No spare is taken and none freed
     - ``make a1-equiv`` EQUIVALENT; A1's worst ``func122`` paths to ``e4_rounded`` at slow with the kit's Liberty before and after (``make a1-paths``, ``runs/kit-liberty.rst``)
     - closed
   * - R5-2
     - The A1 path report followed the net ``round_carry``, which after the fix reaches bit 0 alone and would show a gain that the ripple does not have
     - moderate
     - ``make a1-paths`` reports each slot's worst path to any ``e4_rounded`` D pin, then the tree's own path to bit 0 and the flag paths
     - the report before and after, its worst A1 path compared with sign-off's (``runs/kit-liberty.rst``)
     - closed
   * - R5-3
     - Sign-off takes a macro's Liberty from the flow platform's folder before the kit's, so the 512x64 IMEM banks were timed with the platform's copies, whose ``A_DOUT`` ``max_capacitance`` is a string
     - moderate
     - both ``[[macro]]`` entries of the sign-off configurations name the kit's SRAM Liberty by role; the timing readers of the project and the files they read are listed in the integration guide, Timing views
     - the list of timing readers and the release run
     - closed
   * - R5-4
     - A hand-off built before the release run would carry the record run's sign-off report
     - moderate
     - ``make a1-views handoff`` runs after the release run, in the same checkout
     - the hand-off summaries name the release run's report
     - closed
   * - R5-5
     - Rewriting past run records to the kit's Liberty would misstate what release 1.1 signed off
     - minor
     - past records stay as they were run; the kit-Liberty figures go into a new run record, ``runs/kit-liberty.rst``
     - none, a rule for the records
     - closed
   * - R6-1
     - A test that forces a register inside the design cannot be part of the sign-off bench, which also runs on the flat netlists and may not reach inside the design, so every netlist run of A2 would fail
     - serious
     - the skew window is an RTL check of its own, ``checks/skew_window_tb.sv``, built from A1's and from A2's patched sources; A2's bench tests the handshake's resets through the ports only
     - ``make skew-window-a1`` (fails) and ``make skew-window`` (passes); A2's bench on its netlists in A2's sign-off (``runs/ring-strobe.rst``)
     - closed
   * - R6-2
     - Expecting "the last word sent before the reset" lets A1 pass: at the only edges where forcing one flop matters, A1 loads W', which has been sent
     - serious
     - the check expects W, the last word loaded, forces after the acknowledge has left, checks that both flops hold 1 there, and fails as void when W' equals W or the flops are not both 1
     - the same runs; void shown once with the core halted (W' = W) and once on a word whose toggle is 0
     - closed
   * - R6-3
     - The crossing entries name ``u_ring.status_seen_q`` as the toggle that the core synchronizes, and every configuration includes them. Feeding the core's synchronizer from a spare flop would leave the entry matching nothing in A2, and naming the spare would fail A0 and A1
     - moderate
     - ``status_seen_q`` stays the acknowledge, and the new flop ``status_taken_q`` stands ahead of it
     - the crossing check of all three revisions in release 1.3
     - closed
   * - R6-4
     - ``ring_link_reset_n`` drives 7 clear pins, and no cell may be added, so two more clears could pass the fanout limit of 8
     - moderate
     - the ECO counts the loads of the net that clears ``status_seen_q`` and takes a pair of spare inverters only where two more would pass 8. In A1's final layout that net drives 5 clear pins and a buffer to the other 2, so the new clears bring it to 8 and no pair is taken
     - the ECO log (``runs/ring-strobe.rst``), sign-off's electrical check of A2, and ``make a2-reset-arrival``, which finds 9 sinks of the ring link reset
     - closed
   * - R6-5
     - The spare flop clears to 0 and has only Q, while the existing compare gives 1 for hold, so a strobe wired straight from the XNOR to the enables would load at every ring edge while the link is in reset
     - moderate
     - a spare inverter on each side of the strobe flop: the XNOR drives the flop's D through one, and the flop's Q drives the existing enable net through the other, so a cleared strobe holds
     - A2's bench ``a2_status``, the skew-window check on A2, and ``make a2-equiv``
     - closed
   * - R6-6
     - A2 moves the status figures stated for A0 and A1 (8 ring cycles, about 4 after a ring reset, the A1 flag timing), and R3-10 called the loaded word one of the core in reset, although the core runs to the fourth ``core_clk`` edge after ``core_rst_n`` falls
     - minor
     - the interface's Revision A2 section restates each figure beside A0's and A1's, and the corrected Resets section says which word is loaded
     - A2's bench waits by the new figures (``a2_status`` checks the first word at the seventh edge)
     - closed
   * - R7-1
     - The bench drives and reads the ports 1.0 ns after the ``core_clk`` edge, before the clock reaches the registers at slow, so every annotated run would fail because of the bench
     - serious
     - the drive and read point is a plusarg (``+drive_ns``, 1.0 ns by default), and the simulation with delays sets it at each corner from the port budgets and the SDF (``gls/points.py``)
     - the twelve zero-delay bench runs print the same lines as before; every annotated bench run of ``make gls`` at the point in ``runs/gate-sim.rst``. A2's ``branch`` fails at that point at zero delay too, a listed miss (``gls_a2_branch``)
     - closed
   * - R7-2
     - Most SRAM setup and hold checks of the SDF are not applied to the kit's model, whose own 1.0 ns hold then flags violations at fast that sign-off does not
     - serious
     - ``gls/sram_sdf.py`` moves each macro check's condition to the clock end and the byte-mask checks onto the write condition, as the model has them, and ``make sdf`` writes that copy for simulation
     - the annotation check of every ``make gls`` run, with all 86,398 check entries applied
     - closed
   * - R7-3
     - With inertial delays the compare's pulse in A1 is likely shorter than the gate's delay, so A1 could hold W at every offset and A2's pass would show nothing
     - serious
     - the sweep is void on A1 unless the net that enables ``ring_status_q`` moves around the edge, and R3-10 keeps its zero-delay evidence
     - the status sweeps of A1 and A2 in ``make gls``: A1's is void for this reason and A2's passes (``runs/gate-sim.rst``)
     - closed
   * - R7-4
     - At an asynchronous release every flop of an ``exu_reset_sync`` sees a recovery violation and goes unknown, and a ring reset alone clears core-side flops that enable ``status_hold_q``, so the exemptions as first written failed the reset entries for the wrong reason
     - serious
     - the timing checks of the reset synchronizers' directly cleared flops are off as well as those of the synchronizers' first stages (``gls/exempt.txt``), and a violation within one period after a reset's assertion reaches a flop or a cleared flop that feeds it is reported and allowed
     - ``reset_core``, ``reset_ring`` and ``reset_both`` with delays in ``make gls``, every reported violation listed in ``runs/gate-sim.rst``
     - closed
   * - R7-5
     - Bad inputs set from sign-off's slacks, which hold 5% derate and 0.26 ns or 0.05 ns of uncertainty, can fail to fail in a simulation without them
     - serious
     - both timing bad inputs are set from the SDF's own delays
     - ``make gls-bad-setup`` and ``make gls-bad-hold``, expected to fail in ``make gls``
     - closed
   * - R7-6
     - The parasitics are one nominal SPEF that sign-off scales at slow and fast, the qualified and ``shift`` crossing entries have no synchronizer flop, and the four-state reset check runs at its own 8.68 ns
     - minor
     - the SDF scales the capacitance as sign-off does and is compared with timing within 2% of the path; the exemption list is checked against the synchronizer and reset entries only; the reset check keeps its period
     - ``make sdf-compare``, ``gls/exempt.py``, ``make a0-gls-reset-x`` and its A1 and A2 twins
     - closed
   * - R8-1
     - The ``branch`` miss of A2 with delays is the bench's draw, which followed the whole history before the case, not A2's extra ring cycle: the one-bundle loop offered its sample a drawn number of cycles after the fork that sends the run command, and a draw below about 65 failed in every revision (A0 at 5.79 ns failed at seeds 104, 106, 119, 123, 143, 146 and 155 of 100 to 160)
     - serious
     - every case draws from a state of its own, seeded from the seed and its title, and the engine's per-edge draws from another; both waiting cases offer the sample a drawn number of cycles after the program's first output word, with thresholds derived from the lowest draw and the cycles to the wait bundle
     - ``make bench-matrix``: every entry of A0, A1 and A2 on the RTL at drive points 1.0, 5.0, 5.79 and 7.0 ns and four seeds, and ``branch`` at seeds 100 to 160 (count = draw - 11 in every row); A2's ``branch`` with delays at both corners in ``make gls``
     - closed
   * - R8-2
     - Extra seeds do not move the chained entries, which reseed from ``+then_seed``, and the ring's drift of 0.69 ns a ring cycle against ``core_clk`` makes the starting phase say little about any one crossing
     - serious
     - ``make gls`` runs every entry that moves data or a reset between the clocks at four more seeds per revision and corner, each setting ``+seed`` and ``+then_seed``, and reports the clock offset at each crossing
     - the extra-seed steps of ``make gls`` and their offset tables (``runs/gate-sim.rst``)
     - closed
   * - R8-3
     - During a core reset the core side reloads ``status_hold_q`` at every ``core_clk`` edge, possibly before the ring side's cleared strobe takes effect, and the failing A2 case ran with the core halted, where the reloaded word equals the word in flight
     - serious
     - both paths are timed from ``core_rst_n`` and swept with delays with a running core whose words differ in at least four bits. No reloaded word was seen, but the edge can leave a mix of the last word and the word in flight, or unknown bits, for leads of 0.85 to 4.5 ns; the interface states that band, and it is listed as a design miss of A2 (``a2_status_window``). The bench judges the 1 ns case by the interface and adds cases with the core running
     - ``make a2-reset-window``; A2's ``a2_status`` cases at 4.5, 3.5 and 1.3 ns before and 1 ns after the load edge, at zero delay and with delays
     - open for the band, listed
   * - R8-4
     - The lead time of release 1.4 (4.0 ns at slow, 1.6 ns at fast) left out sign-off's derate and uncertainty
     - moderate
     - the interface gives one lead of 4.5 ns for every corner, from 4.452 ns at slow with sign-off's derate and uncertainty, with the path that sets it, and the bench takes it as ``STATUS_RESET_LEAD_NS``
     - ``make a2-reset-window-timing``
     - closed
   * - R8-5
     - The first count of the tie-off buffers was wrong at synthesis and did not add up across the stages
     - minor
     - ``make tieoffs`` counts them in every saved stage of each revision and names the commands of the stage that adds each group. Synthesis has 2 tie cells and 8 buffers that drive the ``scan_out`` ports, not flop pins
     - ``make tieoffs`` (``runs/tieoffs.rst``)
     - closed
   * - R9-1
     - Asserting the link resets synchronously and holding ``status_hold_q`` in reset fails the ``a2_status`` cases of ``reset_ring`` (18 checks at 8.68 ns, 13 at 8.138 ns: a core reset 1 ns after the edge that sets the strobe gives 0x1 for 0x230f7), and with ``core_clk`` stopped a ring reset no longer reaches the core end, which then runs the old control word again
     - serious
     - A2's reset structure stays. ``ring_status_q`` is clocked through a clock gate that the strobe enables, so one latch decides for the whole word, and ``status_hold_q`` loads only while the core link reset is released
     - the bench; ``make skew-window``; ``make status-reset`` (core and ring resets at speed, with ``core_clk`` stopped and slow, R9-1's case among them) and its bad input ``make status-reset-bad-sync``; the sweep with delays, 12,800 points at each corner with no mixed, unknown or reset word (``make b0-status-sweep``), and ``make a2-status-sweep`` as the bad input (``runs/b0.rst``)
     - closed
   * - R9-2
     - Reading IMEM only on an address change or a write takes a stale bundle after an AXI read while halted (run to bundle 120, read 106, run at 120), which the bench does not see
     - serious
     - IMEM is read on the first fetch after every start and whenever the fetch address differs from the previous one
     - ``make imem-reads`` (one-bundle loops of 1, 2, 5 and 100 passes, a straight line, R9-2's sequence and a write while halted) and ``make imem-reads-bad`` on R9-2's fault
     - closed
   * - R9-3
     - Gating B(s,1) on the slot's result fails 7 of the 12 bench entries (``test=latency`` reads 0x2000 for 0x3000)
     - serious
     - each new gate's enable is the cycle in which its registers load. B(s,1) opens in the cycle after a result. The write flags stay ungated
     - the bench. ``make equiv-a2`` proves every new gate against A2's RTL except three whose agreement holds only in reachable states (B(s,1), the IMEM pin registers and the X and Y pin registers), which the checker does not take and which are named among its left-out differences
     - open for the three, listed
   * - R9-4
     - The TopMetal1 straps are the supply pins and the feed points sit on them, so the overflow fix must leave them
     - moderate
     - the fix works on the channel, its rows, the via stacks at its mouth and the capture registers' placement
     - ``make pins-check`` (271 pins and the outline equal to A2's) and ``make overflow-check``, no overflow at any global route of the placement and routing stages in release 2.3, and a failure on release 2.2's layout (``runs/b0.rst``, ``runs/b0-overflow.rst``)
     - closed
   * - R9-5
     - Every spare cluster holds a tied inverter by design, and one tie cell per load would take about 35,600 um2
     - moderate
     - tie nets are split into one tie cell for each group of at most eight nearby loads before any repair, and ``make tieoffs`` leaves the spare clusters out
     - ``make tieoffs``: no buffer or inverter behind a tie at any of 8 stages, 801 tie cells of 5,813 um2 (``runs/b0-tieoffs.rst``)
     - closed
   * - R9-6
     - The worst ``func122`` path starts at an ungated decode flop with 0.088 ns of common-path credit, which a gate at the decode group's root would reduce
     - moderate
     - the decode group stays on the free clock
     - sign-off's timing of B0: the worst ``func122`` path, +0.665 ns at slow in release 2.3, runs from ``s_axi_arlen[0]`` to ``u_axi.target_q[1]``; in release 2.2 it started at ``u_decode.slot_data``, at +0.165 ns (``runs/b0.rst``)
     - closed
   * - R10-1
     - ``ring_rst_n`` falls 0.3 ns before the ``core_clk`` edge at which the core acts on a control word. The link reset clears ``ctrl_valid_q`` and the word registers up to 1.12 ns apart at slow, and their loads take the cleared values along paths of different delay, so that edge sees part of a word: a running core sent ``RUN`` = 1 and ``CLEAR`` = 1 halts, and a halted core sent ``RUN`` = 1 and ``START`` = 0x155 starts at bundle 0
     - serious
     - the core end of the control handshake has a reset synchronizer whose stages hold the assertion and whose last register, with no clear, takes it at the first ``core_clk`` edge, so that the core end's registers are cleared just after one edge. The ring end (R11-1) and the status handshake keep A2's link resets, and the crossing entries of both reset inputs give the reason for each clock
     - ``make control-window`` (the lead of ``ring_rst_n`` swept in 50 ps steps across the edge that takes a word, one clear of the core end held 0.6 ns, core running and halted), which fails on the released RTL and on ``make control-window-bad``; ``make b0-control-sweep`` with delays at slow and fast, with ``make a2-control-sweep`` as the bad input; ``make reset-arrival``, in which the cleared outputs reach their loads within the period
     - closed
   * - R11-1
     - ``ring_clk`` is stopped low after a word with ``RUN`` = 1 has run a program to its ``HALT``, and ``core_rst_n`` is held low for 8 ``core_clk`` cycles. A ring end that takes the assertion only at a ``ring_clk`` edge keeps ``control_req_q`` at 1, and the core end, cleared and released in ``core_clk`` alone, takes the last word again: the core starts at ``START`` with no ``ring_update``, and once more when ``ring_clk`` returns. A 5 MHz ``ring_clk`` does the same for a reset that falls between its edges
     - serious
     - the ring end of the control handshake is cleared at once by the ring link reset, with ``ring_clk`` stopped too. Only the core end takes the assertion at an edge (R10-1). A load of ``control_hold_q`` that the clear disturbs is never acted on, because no toggle leaves while the ring end is held and every toggle reloads it
     - ``make core-reset-ring-stopped`` (core halted and running, ``ring_clk`` stopped through core resets of 8 to 16 cycles and checked for 240 cycles after the release and after ``ring_clk`` returns, and a 5 MHz ``ring_clk``), which fails on release 2.1's RTL (``make core-reset-ring-stopped-released``); ``make control-window`` and ``make b0-control-sweep`` still pass
     - closed

