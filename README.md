# Aalborg-EXU

Aalborg-EXU is the execute cluster of a four-slot VLIW audio DSP core, with
its instruction memory and its X and Y data memories, in IHP SG13G2 at
115.2 MHz (8.68 ns), with a faster speed grade at 122.88 MHz (8.138 ns) on
the same layout. Each cycle it issues one 128-bit bundle of four
operations: two slots with an ALU and a 24 x 24 multiply-accumulate into
56-bit accumulators, and two load/store slots with modulo address generators,
one of which also branches, loops and moves stream data. Ten SRAMs hold 512
bundles of program and 2 x 2,048 words of data. An AXI4 slave loads program
and coefficients, AXI4-Stream ports carry samples, and a byte-wide register
ring, clocked at 25 MHz, holds control and status.

![Layout of exu: X banks west, IMEM stack north centre between two canyons, Y banks east, the PLL keep-out in the southwest corner](doc/layout.png)

The picture is made by `make doc/layout.png` from the routed layout of
revision A0. The block comes in three revisions. A0 is the base design, A1
is a metal-only respin of A0 that rounds MAC results half to even and adds a
sticky saturation flag for each slot (the Revision A1 section of
`doc/interface.rst`), and A2 is a metal-only respin of A1 that loads the
ring's status word from a registered strobe, so that no reset can load a
word (the Revision A2 section). All three are pin-compatible.

## Targets and results

Figures come from the runs named in the last column. Release 1.5 (commit
42e7687, see Release 1.5 below) repeated, by the same command, every timing,
size and layout figure that the table gives for release 1.3. Power at the
workload came out 0.4% lower and the IR drop 0.001 points higher, because the
bench's draws changed, and the rows of this release's own runs are new. Release 1.4 (commit 38f11ff) added the simulation with
delays. "Release 1.3" is
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
4bd6948, which built all three revisions from the RTL and timed every
corner with the process kit's own Liberty (see Release 1.3 below). Its
figures equal those of the record runs (`make signoff SIGNOFF_FLAGS=--record`
on the working tree at commit ee63bfa), which are in `runs/signoff.csv`.
"Release 1.2" is the same command on commit 1645bdf (`runs/kit-liberty.rst`),
whose A0 and A1 figures release 1.3 repeats. "Release
1.1" is the same command on commit 3ffcc68 (`runs/speed-grade.rst`) and
"release 1.0" on commit d760b8a (`runs/closure.rst`), both timed with the
flow platform's older copy of the standard-cell Liberty. Run records are in
`runs/`.

| target | specification | A0 | A1 | A2 | run |
|---|---|---|---|---|---|
| core clock at 115.2 MHz (`func`), setup at slow (1.08 V, 125 C) with 5% OCV and 260 ps uncertainty | 8.68 ns | +0.914 ns | +0.915 ns | +0.915 ns | release 1.3 |
| core clock at 122.88 MHz (`func122`), setup at slow | 8.138 ns | +0.372 ns | +0.373 ns | +0.373 ns | release 1.3 |
| hold at slow and fast, 50 ps uncertainty, every mode | met | +0.080 ns fast, +0.304 ns slow | +0.082 ns fast, +0.304 ns slow | +0.082 ns fast, +0.304 ns slow | release 1.3 |
| scan shift mode, both clocks 40 ns | met | setup +3.45 ns, hold +0.080 ns | setup +3.44 ns, hold +0.082 ns | setup +3.45 ns, hold +0.082 ns | release 1.3 |
| Liberty of every timing reader | the kit's | standard cells 0.1.4, SRAMs 1.0.4, from `$PDK_ROOT` at every corner | same | same | release 1.3, `doc/integration.rst` (Liberty) |
| throughput at 115.2 MHz | 4,800 MACs per 48 kHz sample | 4,800 | 4,800 | 4,800 | `test=workload`, release 1.3 |
| throughput at 122.88 MHz | 2,560 cycles per sample | 5,120: the workload's 2.0 MACs per cycle (96 more MACs in 48 more cycles per pass) times 2,560 | 5,120 | 5,120 | `test=workload`, release 1.3 |
| size | about 31,000 cells | 30,820 synthesized, 28,377 without buffers and ties | 31,021, 28,643 | 31,069, 28,721 | release 1.3 |
| outline, die-area goal | at most 2,367,000 um2, 1.3:1 | 1,753.44 x 1,346.94 um, 2,361,778 um2 (1.30:1) | same, frozen | same, frozen | release 1.3 |
| utilization of the rows before spare cells | 47% | 47.6% with the canyons counted as rows, 49.6% of the rows alone | same cells | same cells | `make layout-check` in release 1.3 |
| global-route overflow at the routing stage | none | 1 track over the adjusted capacity, on an edge with free tracks (open) | only ECO nets rerouted | only ECO nets rerouted | `make layout` at e266dc8, d760b8a, b11201d, in releases 1.1, 1.2 and 1.3 |
| keep-out | 250 x 250 um southwest, no cells or routing | clear on every layer up to TopMetal1, fill included | same | same | `make layout-check`, release 1.3 |
| static IR drop | within 3% per rail | 0.136% (1.63 mV) at 122.88 MHz from the generated feed points; 0.127% (1.52 mV) at 115.2 MHz | 0.136%; 0.127% at 115.2 MHz | 0.136% | release 1.5; power run at 115.2 MHz (`runs/kit-liberty.rst`) |
| spare cells | 3% of cell area, no more than 100 um apart | 2.99%, every row within 77 um of a cluster | 68 of 1,366 used, 65 within 60 um | 72 of 1,366 used: A1's 68 and 4 of the ring's clusters | `make layout-check` in release 1.3, `doc/spare_cells.rst` |
| port budgets | AXI4 3.9 ns, streams 4.7 ns, ring 14 ns, scan 25%, at both grades | met, port skew 0.085 ns | met | met | release 1.3 |
| DRC and LVS | clean, no waiver | 0 DRC with the density rules, LVS clean | 0 DRC with the density rules, LVS clean | 0 DRC with the density rules, LVS clean | release 1.3 |
| layout below Metal1 | A1 and A2 equal to A0 | | identical; Metal2 to Metal5 and Via1 to Via4 differ | identical; Metal2 to Metal5 and Via1 to Via4 differ, Metal1 unchanged | `make xor` and `make a2-xor` in release 1.3 |
| A0 and A1 layouts | release 1.0's and release 1.3's | synthesized netlist, final DEF, merged GDS, netlist, SPEF and LEF byte for byte equal to release 1.0's | the same six files byte for byte equal to release 1.3's | | `make compare-a0` and `make compare-a1` on release 1.3's build |
| equivalence of the final netlist with its RTL | proved | proved, no undecided point | proved | proved | `make equiv-final`, `make a1-equiv` and `make a2-equiv` in release 1.3 |
| coverage | 90% of lines and branches | 99.7%, 98.9% | 99.7%, 99.3% | 99.7%, 99.3% | release 1.5 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | release 1.5 |
| bench on the RTL at the drive points of the simulation with delays | | every entry at 1.0, 5.0, 5.79 and 7.0 ns and four seeds, 192 of 192; `branch` at seeds 100 to 160, 61 of 61 | 192 of 192; 61 of 61 | 192 of 192; 61 of 61 | `make bench-matrix` in release 1.5 |
| ring keeps the last status word through a core reset | as the interface states (Register ring) | not met when a ring edge falls in the link reset's clear skew (R3-10, listed miss) | not met, as A0 | met for a core reset outside the last 0.85 to 4.5 ns before a ring edge at which the strobe is set; inside that band the word is not defined (listed miss `a2_status_window`) | `make skew-window-a1` (fails), `make skew-window` in release 1.3, `make a2-reset-window` in release 1.5 |
| simulation with delays, slow and fast SDF, bench at 8.138 ns, scan shift, reset check | | 24 bench runs, 2 scan runs and the reset check pass; the 40 runs at four more seeds pass but one, `reset_core` at seed 209 at fast (listed, the model's scan data check) | same as A0 | 24 bench runs and the 40 runs at four more seeds pass; scan and reset check pass | `make gls` in release 1.5 (`runs/gate-sim.rst`) |
| A2's status at a core reset before the load edge, with delays, leads in 25 ps steps at 64 phases | as the interface states (Resets in revision A2) | | | word in flight up to 3.225 to 3.500 ns (slow) and 1.200 to 1.300 ns (fast) by phase, last word from 3.675 ns and 1.375 ns, mixed or unknown bits between; no reloaded word at 16,000 points | `make a2-reset-window` in release 1.5 |
| ring keeps the last status word through a core reset, with delays | as the interface states | | sweep void (the compare swallows the pulse), zero-delay evidence stands | word kept at all 324 offsets | `make gls` in release 1.5 (`runs/gate-sim.rst`) |
| power at the workload | | 30.5 mW at typical, 122.88 MHz; 28.7 mW at 115.2 MHz (release 1.3's bench) | 30.5 mW; 28.7 mW | 30.3 mW over a longer window (the bench waits one more ring cycle per status read) | release 1.5; power run at 115.2 MHz for A0 and A1 (`runs/kit-liberty.rst`) |
| buffers and inverters fed by tie cells alone | none expected | 785 cells, 5,349 um2, in front of 3,870 `RESET_B` and 109 `D` pins (open finding) | same 785 | same 785 | `make tieoffs` (`runs/tieoffs.rst`) |

## Status

Release 1.5 is the last release. Revisions A0, A1 and A2 each give SIGNOFF
PASS with `--release` in `func`, `func122` and `shift` at every corner,
timed with the process kit's own Liberty, and the project's own checks pass
(scan shift through all eight chains, the four-state reset checks on the
RTL and the placed netlist, the placed-design check, the reset arrival at
slow and fast in `func` and `func122`, and on A2 the skew-window check, scan
shift, the four-state reset check of its final netlist and its reset
arrival). A0's layout is release 1.0's and A1's is release 1.2's, byte for
byte. The XORs of A1 and A2 against A0 show no difference outside the
routing stack, and each final netlist is proved equal to its RTL.

Open, and listed in `signoff/pending` or `doc/design_review.rst`:

- Global route leaves 1 track over the adjusted capacity at the routing
  stage, at the east mouth of the lower X bank pair's channel, on an edge
  that still has free tracks. The routing stage runs without the congestion
  allowance and detailed routing ends with no violations
  (`runs/groute-congestion.rst`). The specification asks for none.
- Review case R3-10 stays in revisions A0 and A1, whose layouts are fixed:
  the ring side loads a status word straight from a compare of two flops
  that the link reset clears, so a core reset alone can leave the ring
  holding a status word mixed from two core cycles until the core runs
  again (`make skew-window-a1` fails, `runs/ring-strobe.rst`). Revision A2
  closes it for every core reset outside the band below.
- Revision A2 keeps R3-10 for a core reset that falls between 0.85 ns and
  4.5 ns before a `ring_clk` edge at which the status strobe is set
  (`a2_status_window`). The cleared strobe reaches the data pins of
  `ring_status_q` inside that lead, so the edge can leave a word mixed from
  the last word and the word in flight, or unknown bits, until the first
  word after the release, and with sign-off's margins timing cannot rule
  out the core's reloaded status either. The interface's Resets in revision
  A2 states the band and the lead of 4.5 ns that keeps the last word at
  every corner (`make a2-reset-window`, `runs/gate-sim.rst`).
- The final netlists of all three revisions hold 785 buffers and inverters
  (5,349 um2, 0.86% of the standard-cell area) whose only input is a tie
  cell, in front of 3,870 `RESET_B` pins tied high and 109 `D` pins. They
  serve no function. 723 come from the buffering inside the timing-driven
  global placement, 60 from the route stage's repairs and 2 from synthesis,
  and the layouts are fixed (`make tieoffs`, `runs/tieoffs.rst`).
- In the simulation with delays, `reset_core` at seed 209 of A0 and A1 at
  the fast corner puts an unknown bit on `ring_dout` because the kit's flop
  model checks the scan data pin while `scan_en` is 0, which the chip's flop
  ignores (`gls_scan_data_model`).

The final netlists of A0, A1 and A2 are simulated with SDF delays at the
slow and the fast corner (`make gls`, `runs/gate-sim.rst`): every bench
entry at 8.138 ns, the entries that cross between the clocks at four more
seeds, the scan shift through every chain and the four-state reset check
pass, with every timing-check violation allowed by a listed rule, except
the two runs of `gls_scan_data_model`. The R3-10 sweep keeps the status word
in A2 at every offset and is void on A1, whose compare swallows the pulse,
so A1's R3-10 evidence stays the zero-delay run. DRC and LVS treat the two
kit SRAMs as black boxes and do not check inside them (sign-off's note).

RTL freeze is declared at commit de3ee90. The one change since, the
read-data selection of commit 909cf2f, has its reason in
`runs/groute-congestion.rst` and review case R3-1.

## Release 1.5

Release 1.5 is commit 42e7687, with the records and documents that follow
it. It fixes the bench's draws and the timing of its waiting cases, judges
A2's status load at a late core reset by a corrected interface, runs the
simulation with delays at more seeds with the clocks' offsets recorded,
sweeps A2's late core reset with delays and counts the buffers behind tie
cells. The layouts are unchanged. `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of it, with `build/` linked to an empty folder,
rebuilt all three revisions from the RTL in 96 minutes and ended:

    SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS exu-a1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS exu-a2: 32 passed; not applicable: rebuilt, levels
    own-checks: 9 passed, 0 failed
    signoff: 9 passed, 0 failed

All three reports say release true and leave no check unrun, and the record
check matched `runs/signoff.csv` (16 of 16 items in each). Timing equals
release 1.3's: setup +0.914, +0.915 and +0.915 ns in `func`, +0.372,
+0.373 and +0.373 ns in `func122`, hold +0.080, +0.082 and +0.082 ns for
A0, A1 and A2. Power at the workload is 30.50, 30.51 and 30.31 mW (30.62,
30.63 and 30.42 mW before), because the bench's draws changed. Mutants are
30 of 30 and 20 of 20 and coverage 99.7% of lines in each revision. Then,
in the same checkout, `make gls` ran in 50 minutes and ended `34 passed, 0
failed`: every entry of each revision at both corners, the entries that
cross between the clocks at four more seeds, scan shift, reset checks, the
sweeps and the crossing table, with A2's `branch` and `reset_ring` passing
at every seed and seven bad inputs failing with their own messages. Two
runs, `reset_core` at seed 209 at fast on A0 and A1, failed as the listed
miss `gls_scan_data_model` says. `make compare-a1` and `make compare-a2`
first reported the LEF missing, because `make a1-views a2-views` writes it;
after those, `make compare-a0`, `make compare-a1` and `make compare-a2`
against release 1.4's build found the synthesized netlist, final DEF,
merged GDS, netlist, SPEF and LEF of each revision equal byte for byte.
`make tieoffs` and `make bench-matrix` gave the figures in the table.
Closed in this release: the two A2 bench misses of release 1.4 (the
bench's draw, and a case that the corrected interface now judges), review
cases R8-1, R8-2, R8-4 and R8-5. Open: the items listed under Status, with
A2's late-reset band (`a2_status_window`, R8-3) and the model's scan data
check (`gls_scan_data_model`).

## Release 1.4

Release 1.4 is commit 38f11ff, with the records and documents that follow
it. It adds the simulation with delays of all three revisions at the slow
and the fast corner, with no layout change. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of it, with `build/` linked
to an empty folder, rebuilt all three revisions from the RTL in 124 minutes
and ended:

    SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS exu-a1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS exu-a2: 32 passed; not applicable: rebuilt, levels
    own-checks: 9 passed, 0 failed
    signoff: 9 passed, 0 failed

All three reports say release true and leave no check unrun, and the record
check matched `runs/signoff.csv` (16 of 16 items in each). Every figure
equals release 1.3's: setup +0.914, +0.915 and +0.915 ns in `func`, +0.372,
+0.373 and +0.373 ns in `func122`, hold +0.080, +0.082 and +0.082 ns, and
power 30.62, 30.63 and 30.42 mW for A0, A1 and A2. The bench now takes its
drive and read point from `+drive_ns` (1.0 ns by default, as before). In the
same checkout, `make a1-views a2-views`, then `make compare-a0`, `make
compare-a1` and `make compare-a2` against release 1.3's build found each
revision's synthesized netlist, final DEF, merged GDS, netlist, SPEF and LEF
equal byte for byte, so A0 is release 1.0's layout, A1 release 1.2's and A2
release 1.3's. Then `make gls` in the same checkout ran every simulation with
delays in 30 minutes and ended `21 passed, 0 failed`: the SDF comparison,
all twelve bench entries of each revision at slow and fast at 8.138 ns, the
scan shift at both corners and the reset check, with A2's `branch` at slow
and `reset_ring` at both corners failing exactly as their listed misses
say; the three bad inputs failed with their own messages, A2's R3-10 sweep
kept the status word at all 324 offsets, and A1's was void because its
compare swallows the pulse. The 81 judged runs reported 1,452 timing-check
violations on 35 flop and check pairs, each allowed by a rule, and no
unknown output. Its violation table and sweeps equal those of the run on
the working tree at 647d244 that `runs/gate-sim.rst` records. `make
handoff` then wrote the three hand-off folders, each with its slow and fast
SDF, their copies for the kit's SRAM model and the list of flops whose
timing checks are off. Closed in this release: the simulation with delays
and review cases R7-1 to R7-6. Open: the items listed under Status, with
A2's two bench misses (`gls_a2_branch`, `gls_a2_status`).

## Release 1.3

Release 1.3 is commit 4bd6948, with the records and documents that follow
it. It adds revision A2, a metal-only ECO on A1's routed database that
registers the ring side's status strobe with two `ring_clk` spare flops and
two spare inverters of the ring's clusters, and closes review case R3-10 in
A2. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it,
with `build/` linked to an empty folder, rebuilt all three revisions from
the RTL in 110 minutes and ended:

    SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS exu-a1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS exu-a2: 32 passed; not applicable: rebuilt, levels
    own-checks: 9 passed, 0 failed
    signoff: 9 passed, 0 failed

All three reports say release true and leave no check unrun, and the record
check matched `runs/signoff.csv` (16 of 16 items in each). The equivalence
of each final netlist with its RTL, the XORs of A1 and A2 against A0 and the
skew-window check on A2 passed in the same run. Worst setup at slow and
hold at fast, in ns:

| mode | A0 setup | A0 hold | A1 setup | A1 hold | A2 setup | A2 hold |
|---|---|---|---|---|---|---|
| `func`, 8.68 ns | +0.914 | +0.080 | +0.915 | +0.082 | +0.915 | +0.082 |
| `func122`, 8.138 ns | +0.372 | +0.080 | +0.373 | +0.082 | +0.373 | +0.082 |
| `shift`, 40 ns | +3.445 | +0.080 | +3.444 | +0.082 | +3.452 | +0.082 |

A2's worst paths in the functional modes are A1's. Its new flops have
+28.77 ns of setup (to `scan_out[7]`) and +0.212 ns of hold on their worst
paths (`make a2-paths` on the record run's layout, which the release
rebuilt byte for byte). Power at the workload is 30.42 mW for A2 against
30.63 mW for A1, over a window 1.3% longer because the bench waits one
more ring cycle for each status read; the energy is 0.6% higher. In the
same checkout, `make compare-a0` against a build of release 1.0's commit
d760b8a and `make compare-a1` against release 1.2's build found A0's and
A1's synthesized netlist, final DEF, merged GDS, netlist, SPEF and LEF equal
byte for byte, and `make a1-views a2-views handoff` wrote the three
hand-off folders, whose summaries name the release run's reports. Closed in
this release: revision A2, the corrected Resets section of the interface,
and review cases R3-10 (in A2) and R6-1 to R6-6. Open: the items listed
under Status. `runs/ring-strobe.rst` has the runs and paths.

## Release 1.2

Release 1.2 is commit 1645bdf, with the records and documents that follow
it. It times every corner of both revisions with the process kit's own
Liberty (standard cells 0.1.4, SRAMs 1.0.4), judges power and IR drop at
122.88 MHz, and takes A1's round carry off the increment's ripple. `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of it, with `build/`
linked to an empty folder, rebuilt both revisions from the RTL in 72
minutes and ended:

    SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS exu-a1: 32 passed; not applicable: rebuilt, levels
    signoff: 6 passed, 0 failed

Both reports say release true and leave no check unrun, and the record
check matched `runs/signoff.csv` (16 of 16 items in each). Worst setup at
slow and hold at fast, in ns:

| mode | A0 setup | A0 hold | A1 setup | A1 hold |
|---|---|---|---|---|
| `func`, 8.68 ns | +0.914 | +0.080 | +0.915 | +0.082 |
| `func122`, 8.138 ns | +0.372 | +0.080 | +0.373 | +0.082 |
| `shift`, 40 ns | +3.445 | +0.080 | +3.444 | +0.082 |

A0's worst setup path in both functional modes is that of the earlier
releases, from `u_decode.slot_data[65]` through the bypass crossbar; A1's
is now the same path, since its round tree no longer feeds the ripple (it
kept +0.003 ns at `func122` with this Liberty before). Power at the
workload is 30.62 mW (A0) and 30.63 mW (A1) at 122.88 MHz, static drop
0.135%. In the same checkout, `make compare-a0` against a build of
release 1.0's commit d760b8a found A0's synthesized netlist, final DEF,
merged GDS, netlist, SPEF and LEF equal byte for byte, and `make a1-views
handoff` wrote both hand-off folders, whose summaries name the release
run's reports. Closed in this release: sign-off with the kit's Liberty,
A1's round carry off the ripple, power judged at the faster grade, and
review cases R5-1 to R5-5. Open: the items listed under Status.
`runs/kit-liberty.rst` has the runs and paths.

## Release 1.1

Release 1.1 is commit 3ffcc68, with the records and documents that follow
it, and adds the 122.88 MHz grade (`func122`) to both revisions. `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of it, with `build/`
linked to an empty folder, rebuilt both revisions from the RTL in 85
minutes and ended:

    SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS exu-a1: 32 passed; not applicable: rebuilt, levels
    signoff: 6 passed, 0 failed

Both reports say release true and leave no check unrun. Worst setup at slow
and hold at fast, in ns:

| mode | A0 setup | A0 hold | A1 setup | A1 hold |
|---|---|---|---|---|
| `func`, 8.68 ns | +1.158 | +0.108 | +0.948 | +0.113 |
| `func122`, 8.138 ns | +0.616 | +0.108 | +0.406 | +0.113 |
| `shift`, 40 ns | +3.478 | +0.108 | +3.476 | +0.113 |

`make compare-a0` then found A0's synthesized netlist, final DEF, merged
GDS, netlist, SPEF and LEF equal byte for byte to those of release 1.0's
commit d760b8a, built in a separate clone. `make a1-views handoff` in the
same checkout wrote both hand-off folders, each with `exu_func122.sdc`.
Closed in this release: the 122.88 MHz grade of both revisions, the A1
round tree rebuilt by depth, power and IR drop at 122.88 MHz (by a separate
power run), and review cases DR-4 and R4-1 to R4-3. Open: the items listed
under Status. `runs/speed-grade.rst` has the runs and paths.

Release 1.1 was timed with sign-off's default standard-cell Liberty, the
flow platform's revision 0.1.3; later releases time every corner with the
kit's revision 0.1.4 (Release 1.2).

## Release 1.0

Release 1.0 is commit d760b8a, with the records and documents that follow
it. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it
rebuilt both revisions from the RTL and ended:

    SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS exu-a1: 32 passed; not applicable: rebuilt, levels
    signoff: 6 passed, 0 failed

`make handoff` builds the hand-off views of both revisions in
`build/handoff/A0` and `build/handoff/A1`: merged GDS, netlist, SPEF, LEF,
Liberty at three corners, plain SDC of each mode, the sign-off report and
its summary, the spare-cell map and, for A1, the XOR report. The files are
listed in `doc/integration.rst`, and `runs/closure.rst` has the runs.

## Documents

| document | content |
|---|---|
| `doc/plan.rst` | targets, units, pipeline, clocking, floorplan, and the sizes and margins derived from them |
| `doc/interface.rst` | everything seen at the ports and registers, with sections on revisions A1 and A2 |
| `doc/integration.rst` | pins, supplies, clocks, resets, port timing, the three revisions, simulation with delays and the hand-off views |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/spare_cells.rst` | the spare cells and those that revisions A1 and A2 use, with `spare_cells.csv` and a picture |
| `tb/README.rst` | the testbench, its runs and what each covers, for A0 and A1; A2's test is described in `runs/ring-strobe.rst` |
| `runs/README.rst` | the table of layout and sign-off runs |
| `tools/README.rst` | the tools, their versions and the step each one runs |

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, the installed design tools listed
in `tools/README.rst`, and the `signoff` command, which is the project's
sign-off. Make `build/` a link to a folder outside the checkout if you want
results to survive a fresh checkout.

| command | result |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), the flow through global placement with the placed-design check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed DEF. It ends with `N passed, N failed` |
| `make bench` | the testbench, every run, in the simulator |
| `make a1-bench` | the revision A1 testbench on the patched copy of the sources |
| `make a2-bench` | the revision A2 testbench, A1's patched further |
| `make synth` | the synthesized netlist in `build/synth` |
| `make layout` | revision A0, floorplan to GDS, SPEF, LEF and Liberty views in `build/flow` |
| `make a1-layout` | revision A1 by the ECO scripts on A0's routed database, in `build/a1/flow` |
| `make a2-layout` | revision A2 by the strobe ECO on A1's routed database, in `build/a2/flow` |
| `make a2-paths` | the status strobe's paths in revision A2 at slow and fast |
| `make skew-window`, `make skew-window-a1` | the skew window of review case R3-10 on A2's RTL (passes) and on A1's (fails, the listed miss) |
| `make a1-paths` | revision A1 at the slow corner in `func122` (`PATHS_MODE` names another mode): each MAC slot's worst path to the rounded result, the round tree's path to bit 0, and the flag and status paths, with their spare stages |
| `make compare-a0 COMPARE_BUILD=DIR` | revision A0's netlists, DEF, GDS, SPEF and LEF against another build, byte for byte (`make compare-a1` and `make compare-a2` for A1's and A2's) |
| `make signoff` | all three revisions from the RTL to GDS, sign-off of each in `func`, `func122` and `shift`, the equivalence of each final netlist, the XORs of A1 and A2 against A0 and the project's own checks |
| `make sdf` | SDF views of each revision's final layout at slow and fast, and their copies for the kit's SRAM model, in `build/gls` |
| `make sdf-compare` | A2's worst setup path at slow and hold path at fast, stage by stage in the SDF against timing |
| `make gls` | every simulation with delays: each revision's bench at both corners, the scan shift and the reset check, the bad inputs that must fail and the R3-10 sweeps (`runs/gate-sim.rst`) |
| `make handoff` | the hand-off views of the three revisions in `build/handoff` (see `doc/integration.rst`) |
| `make own-checks` | scan shift through every chain, the four-state reset checks, the placed-design check, the reset arrival, the skew-window check on A2, and scan, reset and reset-arrival checks on A2's final netlist |

`.ci/run` installs what the checks need and runs `make ci`.
