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

![Layout of exu revision B0: X banks west, IMEM stack north centre between two canyons, Y banks east, the PLL keep-out in the southwest corner](doc/layout.png)

The picture is made by `make doc/layout.png` from the routed layout of
revision B0. Revision B0, the current design, is a full-layer revision with
the function, pins and outline of revision A2. It keeps the ring's status
word whole through any core reset, acts on a control word whole or not at
all whatever the lead of a reset, reads IMEM only when the bundle can have
changed, gates more register groups and splits its tie nets (`runs/b0.rst`,
and the Revision B0 sections of
`doc/interface.rst` and `doc/plan.rst`). Revisions A0, A1 and A2 were
released in release 1.5: A0 is the base design, A1 a metal-only respin that
rounds MAC results half to even and adds a sticky saturation flag for each
slot, and A2 a metal-only respin of A1 that loads the ring's status word
from a registered strobe. All four revisions are pin-compatible.

## Targets and results

The B0 column comes from release 2.3 (see Release 2.3 below), which
repeated the figures of the record run on the working tree of commit
056face, whose layout scripts then differed from that commit's in one
comment (`runs/b0.rst`). The A0, A1 and A2 columns are release 1.5's
(commit 42e7687), whose timing, size and layout figures repeat release
1.3's. Run records are in `runs/`.

| target | specification | A0, A1, A2 (release 1.5) | B0 (release 2.3) |
|---|---|---|---|
| core clock at 115.2 MHz (`func`), setup at slow (1.08 V, 125 C) with 5% OCV and 260 ps uncertainty | 8.68 ns | +0.914, +0.915, +0.915 ns | +1.207 ns |
| core clock at 122.88 MHz (`func122`), setup at slow | 8.138 ns | +0.372, +0.373, +0.373 ns | +0.665 ns |
| hold at slow and fast, 50 ps uncertainty, every mode | met | +0.080, +0.082, +0.082 ns fast, +0.304 ns slow | +0.085 ns fast, +0.311 ns slow |
| scan shift mode, both clocks 40 ns | met | setup +3.44 to +3.45 ns, hold +0.080 to +0.082 ns | setup +3.47 ns, hold +0.085 ns |
| Liberty of every timing reader | the kit's | standard cells 0.1.4, SRAMs 1.0.4, from `$PDK_ROOT` at every corner | same |
| throughput at 115.2 MHz | 4,800 MACs per 48 kHz sample | 4,800 | 4,800 |
| throughput at 122.88 MHz | 2,560 cycles per sample | 5,120: the workload's 2.0 MACs per cycle times 2,560 | 5,120, the same workload |
| size | about 31,000 cells | 30,820, 31,021, 31,069 synthesized | 31,617 synthesized, 28,795 without buffers and ties |
| outline, die-area goal | at most 2,367,000 um2, 1.3:1 | 1,753.44 x 1,346.94 um, 2,361,778 um2 (1.30:1) | same outline, pins equal to A2's (`make pins-check`) |
| utilization of the rows before spare cells | 47% | 47.6% with the canyons counted as rows | 48.1% with the canyons, 50.1% of the rows alone |
| global-route overflow at the placement and routing stages | none | 1 track at the routing stage (open in those layouts) | 0 at the placement stage, and 0 at the routing stage's first global route, its update after the repairs and its update after the antenna repair (`make overflow-check`, which fails on release 2.2's layout); detailed routing with 0 violations |
| keep-out | 250 x 250 um southwest, no cells or routing | clear on every layer up to TopMetal1, fill included | same |
| static IR drop | within 3% per rail | 0.136% at 122.88 MHz | 0.255% at 122.88 MHz |
| spare cells | 3% of cell area, no more than 100 um apart | 2.99%, every row within 77 um of a cluster | 3.05%, every row within 76 um, spare flops behind two clock gates held off |
| port budgets | AXI4 3.9 ns, streams 4.7 ns, ring 14 ns, scan 25%, at both grades | met, port skew 0.085 ns | met, port skew 0.083 ns |
| DRC and LVS | clean, no waiver | 0 DRC with the density rules, LVS clean | 0 DRC with the density rules, LVS clean |
| equivalence of the final netlist with its RTL | proved | proved | proved (`make equiv-final`) |
| B0's RTL against A2's | the changes allow it | | proved with six named differences left out (`make equiv-a2`) |
| coverage | 90% of lines and branches | 99.7% of lines, 98.9 to 99.3% of branches | 99.7% of lines, 99.3% of branches |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| ring's status word at a core reset, at any lead | last word or word in flight, whole | A0, A1: mixed in the link reset's skew (R3-10). A2: mixed or unknown for leads of 0.85 to 4.5 ns | whole at every point, none in reset: 25,600 points with delays at slow and fast (`make b0-status-sweep`) |
| control word at a ring reset, at any lead | a ring reset sends nothing to the core | A2: a halted core sent `START` = 0x155 started at 0x111 or went unknown at leads of 1.30 to 1.80 ns (slow) and 0.40 to 0.55 ns (fast) | whole or not at all at every point: 8,352 points with delays at slow and fast (`make b0-control-sweep`), and 2,082 at zero delay with one clear 0.6 ns late (`make control-window`) |
| control word at a core reset with `ring_clk` stopped or slow | the core stays halted until the next `ring_update` with `RUN` = 1 | not run | halted at 15 of 15 points, `ring_clk` stopped through core resets of 8 to 16 cycles and at 5 MHz (`make core-reset-ring-stopped`); release 2.1 restarted the core at all 15 |
| IMEM reads of a one-bundle loop | once | every cycle | once (`make imem-reads`), 580 reads in 1,612 fetch cycles of the workload |
| buffers and inverters fed by tie cells alone | none | 785 cells, 5,349 um2 | 0 at each of 8 stages, 809 tie cells of 5,871 um2 (`make tieoffs`) |
| power at the workload, `func122`, typical | at most 24.0 mW (goal) | 30.50, 30.51, 30.31 mW | 22.59 mW |
| simulation with delays, slow and fast SDF, bench at 8.138 ns, scan shift, reset check, status and control sweeps | | every entry passes but `gls_scan_data_model` on A0 and A1 | every entry passes, `make gls` 23 of 23 |

## Status

Revision B0 is the main line, and release 2.3 is its current release. The
RTL is frozen at commit 9cdde11. Closed in B0: review case R3-10 and A2's
band `a2_status_window` (the ring's status word is whole at any core reset),
review case R10-1 (a control word is taken whole or not at all at any
reset), review case R11-1 (a core reset leaves the core halted whatever
`ring_clk` does), the buffers behind tie cells, the workload power, 22.59 mW
against the goal of 24.0 mW, `gls_scan_data_model`, since B0's runs with
`scan_en` at 0 read an SDF without the scan flops' `SCD` checks, and the
global-route overflow: every global route of the placement and routing
stages ends with none (`make overflow-check`). Open in B0, and listed in
`tb/pending`, `doc/design_review.rst` or `runs/`:

- The bank columns stand flush with the die's west and east edges, so
  their inner edges leave partial gcell columns that no position of the
  IMEM stack can align. The judged global routes kept clear of them in four
  placements; the clock tree stage's global route, which only feeds that
  stage's repairs and is not judged, left one track there in two of them
  (`runs/b0-overflow.rst`).
- Three of the new clock gates (B(s,1), the IMEM pin registers and the X and
  Y pin registers) agree with revision A2 only in reachable states, which
  the equivalence check in settled mode does not take. They are named among
  the six differences that `make equiv-a2` leaves out, and the bench, the
  own checks and sign-off's `gatesim` cover them (review case R9-3).
- `make status-reset` cannot tell a per-bit load enable from the clock gate
  at zero delay. `make skew-window` and the sweep with delays do.
- The control sweeps drive `ring_rst_n` only. A core reset reaches the
  control handshake through the same synchronizer, so the same decision
  applies, but no sweep with delays drives `core_rst_n` against a control
  word. `make control-window` holds back only the clears of `ctrl_valid_q`
  and `ctrl_run_q`, by one lag of 0.6 ns. `make core-reset-ring-stopped`
  runs at zero delay.
- The ring end's clear can change `control_hold_q`'s load enable between
  `ring_clk` edges. That the core never acts on such a load rests on the
  handshake (no toggle leaves while the ring end is held, and every toggle
  reloads the register) and on the sweeps, in which the judge allows these
  violations, not on a check of its own.
- How the control synchronizer's last flop settles when its own stage falls
  inside its window, and the status gate's latch likewise, is outside the
  simulation's model: the simulation takes one outcome.

Revisions A0, A1 and A2 stay as release 1.5 left them, and their open items
stay open in those layouts: the one track of global-route overflow, R3-10 in
A0 and A1, `a2_status_window` in A2, the 785 buffers behind tie cells and
`gls_scan_data_model` in A0 and A1. DRC and LVS treat the two kit SRAMs as
black boxes in every revision (sign-off's note).

## Revisions A0, A1 and A2

The A revisions are rebuilt from release 1.5's commit, whose own make builds
them. `make r15-src` unpacks that commit into `build/r15`. Then, in that
folder:

| command | result |
|---|---|
| `make signoff SIGNOFF_FLAGS=--release` | all three revisions from the RTL to GDS with their sign-off, equivalences, XORs and own checks, as in release 1.5 |
| `make gls` | their simulation with delays |
| `make a1-views a2-views handoff` | their hand-off folders |

`make equiv-a2` in this checkout reads A2's RTL from there.

## Release 2.3

Release 2.3 is commit 37443e3, with the records and documents that follow
it. It lays revision B0 out again with the IMEM stack's west edge on the
global router's gcell grid (commit 056face), with the RTL of 9cdde11
unchanged, so that every global route of the placement and routing stages
ends with no overflow, without the congestion allowance: release 2.2's
routing stage had left one track beside IMEM1's top west corner. The new own
check `make overflow-check` measures the overflow of each of those routes,
and `make overflow-check-released` shows it failing on release 2.2's layout
(`runs/b0-overflow.rst`). The layout was rebuilt whole; no ECO script
serves it, and no B0 layout has one. `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of it, with `build/` linked to an empty folder, built
B0 from the RTL in 23 minutes and ended:

    SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
    own-checks: 21 passed, 0 failed
    signoff: 3 passed, 0 failed

The report says release true and leaves no check unrun, the record check
matched `runs/signoff.csv` (16 of 16), and the final netlist was proved
equal to the RTL. The synthesized netlist, final DEF, GDS, netlist, SPEF and
LEF equal those of the record run in the working tree byte for byte, and
the synthesized netlist equals release 2.2's. Worst setup at slow
and hold at fast, in ns:

| mode | setup | hold |
|---|---|---|
| `func`, 8.68 ns | +1.207 | +0.085 |
| `func122`, 8.138 ns | +0.665 | +0.085 |
| `shift`, 40 ns | +3.467 | +0.085 |

The worst `func122` path runs from `s_axi_arlen[0]` to `u_axi.target_q[1]`.
Power at the workload is 22.59 mW at typical in `func122`, against the goal
of 24.0 mW, and the static drop 0.255%. Among the own checks,
`overflow-check` read 0 tracks at the placement stage's global route and at
the routing stage's first route, its update after the repairs and its
update after the antenna repair, and `overflow-check-released` saw the
check fail on 1 track at the routing stage's first route with release
2.2's layout scripts.
Then `make gls` in the same checkout ran in 28 minutes and ended `23 passed,
0 failed`: the SDF comparison, all twelve bench entries at slow and fast at
8.138 ns, the entries that cross between the clocks at four more seeds, the
scan shift through every chain at both corners, the four-state reset check,
the status sweep of B0 (12,800 points at each corner, none mixed, unknown,
in reset or void) and A2's band, the control sweep of B0 (4,176 points at
each corner, none bad or void) and that of A2's netlist, which shows its
wrong starts (88 and 32 bad points), the crossing table, and nine bad
inputs that failed with their own messages. The 419 judged runs reported
5,916 timing-check violations on 23 flop and check pairs, each allowed by a
rule, and no run failed. `make handoff` then wrote `build/handoff/B0`.
Closed in this release: the global-route overflow at the routing stage.
Open: the items listed under Status.

## Release 2.2

Release 2.2 is commit 0c71909, with the records and documents that follow
it. Release 2.3 replaces its layout. It lays revision B0 out again with the ring end of the control
handshake cleared at once (commit 9cdde11), which closes review case R11-1:
a core reset with `ring_clk` stopped or slow left release 2.1's core end
taking the last control word again, so that a halted core restarted its old
program. The layout was rebuilt whole; no ECO script serves it. `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of it, with `build/`
linked to an empty folder, built B0 from the RTL in 26 minutes and ended:

    SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
    own-checks: 19 passed, 0 failed
    signoff: 3 passed, 0 failed

The report says release true and leaves no check unrun, the record check
matched `runs/signoff.csv` (16 of 16), and the final netlist was proved
equal to the RTL. The synthesized netlist, final DEF, GDS, netlist and SPEF
equal those of the record run in the working tree at a35d246 byte for byte.
Worst setup at slow and hold at fast, in ns:

| mode | setup | hold |
|---|---|---|
| `func`, 8.68 ns | +0.707 | +0.075 |
| `func122`, 8.138 ns | +0.165 | +0.075 |
| `shift`, 40 ns | +4.576 | +0.070 |

The worst `func122` path runs from `u_decode.slot_data[259]` to
`u_bypass.g_slot[2].stage0[30]`, on the ungated decode group of review case
R9-6. Power at the workload is 22.75 mW at typical in `func122`, against the
goal of 24.0 mW, and the static drop 0.334%. Among the own checks,
`core-reset-ring-stopped` passed at 15 points and failed, as it must, at all
15 on the RTL of release 2.1, and `control-window` passed at 2,082 points
and failed at 48 on release 2.0's RTL and on its fault patch.
Then `make gls` in the same checkout ran in 32 minutes and ended `23 passed,
0 failed`: the SDF comparison, all twelve bench entries at slow and fast at
8.138 ns, the entries that cross between the clocks at four more seeds, the
scan shift through every chain at both corners, the four-state reset check,
the status sweep of B0 (12,800 points at each corner, none mixed, unknown,
in reset or void) and A2's band, the control sweep of B0 (4,176 points at
each corner, none bad or void) and that of A2's netlist, which shows its
wrong starts (88 and 32 bad points), the crossing table, and nine bad
inputs that failed with their own messages. The 419 judged runs reported
5,135 timing-check violations on 23 flop and check pairs, each allowed by a
rule, and no run failed. B0's runs with `scan_en` at 0 read an SDF without
the scan flops' `SCD` checks (`runs/gate-sim.rst`). `make handoff` then
wrote `build/handoff/B0`.
Closed in this release: review case R11-1 and `gls_scan_data_model` in B0.
Open: the items listed under Status, among them the one track of overflow
at the routing stage.

## Release 2.1

Release 2.1 is commit decb394, with the records and documents that follow
it. Release 2.2 replaces its layout. It lays revision B0 out again with the
control reset synchronizers of commit 16d8cf1, which close review case R10-1: each end of the control
handshake takes a reset's assertion at an edge of its own clock, so that a
ring reset never halts a running core or starts a halted one at a wrong
bundle. The layout was rebuilt whole; no ECO script serves it. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of it, with `build/` linked to
an empty folder, built B0 from the RTL in 24 minutes and ended:

    SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
    own-checks: 17 passed, 0 failed
    signoff: 3 passed, 0 failed

The report says release true and leaves no check unrun, the record check
matched `runs/signoff.csv` (16 of 16), and the final netlist was proved
equal to the RTL. The synthesized netlist, final DEF, GDS, netlist and SPEF
equal those of the record run on a clean clone of 67a113c byte for byte.
Worst setup at slow and hold at fast, in ns:

| mode | setup | hold |
|---|---|---|
| `func`, 8.68 ns | +1.086 | +0.090 |
| `func122`, 8.138 ns | +0.544 | +0.090 |
| `shift`, 40 ns | +3.769 | +0.084 |

Power at the workload is 22.98 mW at typical in `func122`, against the goal
of 24.0 mW, and the static drop 0.260%. Among the own checks,
`control-window` passed at 2,082 points and failed, as it must, at 48 points
on the released RTL of release 2.0 and on its fault patch. Then `make gls` in the
same checkout ran in 30 minutes and ended `23 passed, 0 failed`: the SDF
comparison, all twelve bench entries at slow and fast at 8.138 ns, the
entries that cross between the clocks at four more seeds, the scan shift
through every chain at both corners, the four-state reset check, the status
sweep of B0 (12,800 points at each corner, none mixed, unknown, in reset or
void) and A2's band, the control sweep of B0 (4,176 points at each corner,
none bad or void) and that of A2's netlist from release 1.5, which shows
its wrong starts (88 and 32 bad points), the crossing table, and nine bad
inputs that failed with their own messages. The 419 judged runs reported
6,247 timing-check violations on 30 flop and check pairs, each allowed by a
rule. One run, `reset_core` at seed 109 at slow, failed as the listed miss
`gls_scan_data_model` says. `make handoff` then wrote `build/handoff/B0`.
Closed in this release: review case R10-1 and the reset crossing entry that
covered more than its reason. Open: the items listed under Status.

## Release 2.0

Release 2.0 is commit 6e1ded5, with the records and documents that follow
it, and the first release of revision B0. Release 2.1 replaces its layout. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of it, with `build/` linked
to an empty folder, built B0 from the RTL in 23 minutes and ended:

    SIGNOFF PASS exu: 31 passed; not applicable: frozen, rebuilt, levels
    own-checks: 14 passed, 0 failed
    signoff: 3 passed, 0 failed

The report says release true and leaves no check unrun, the record check
matched `runs/signoff.csv` (16 of 16), and the final netlist was proved
equal to the RTL. The synthesized netlist, final DEF and merged GDS equal
those of the record run byte for byte. Worst setup at slow and hold at
fast, in ns:

| mode | setup | hold |
|---|---|---|
| `func`, 8.68 ns | +0.738 | +0.074 |
| `func122`, 8.138 ns | +0.196 | +0.074 |
| `shift`, 40 ns | +3.095 | +0.074 |

Power at the workload is 22.66 mW at typical in `func122`, against the goal
of 24.0 mW, and the static drop 0.254%. Then `make gls` in the
same checkout ran in 24 minutes and ended `21 passed, 0 failed`: the SDF
comparison, all twelve bench entries at slow and fast at 8.138 ns, the
entries that cross between the clocks at four more seeds, the scan shift
through every chain at both corners, the four-state reset check, the status
sweep of B0 (12,800 points at each corner, none mixed, unknown, in reset or
void) and that of A2's netlist from release 1.5, which still shows its band
(304 and 96 bad points inside it), the crossing table, and nine bad inputs
that failed with their own messages. The 323 judged runs reported 5,837
timing-check violations on 37 flop and check pairs, each allowed by a rule.
One run, `reset_core` at seed 109 at slow, failed as the listed miss
`gls_scan_data_model` says. `make handoff` then wrote `build/handoff/B0`,
whose summary names the release run's report. Closed in this release:
revision B0 with review cases R9-1, R9-2 and R9-4 to R9-6, the global-route
overflow, the status word at a core reset, the tie-fed buffers and the
power goal. Open: the items listed under Status.

## Earlier releases

Releases 1.0 to 1.5 signed off revisions A0, A1 and A2. Their commands ran
in their own checkouts, and the targets they name stay in release 1.5's
commit.

### Release 1.5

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

### Release 1.4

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

### Release 1.3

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

### Release 1.2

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

### Release 1.1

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

### Release 1.0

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
| `doc/plan.rst` | targets, units, pipeline, clocking, floorplan, the sizes and margins derived from them, and revision B0's changes |
| `doc/interface.rst` | everything seen at the ports and registers, with sections on revisions A1, A2 and B0 |
| `doc/integration.rst` | pins, supplies, clocks, resets, port timing, the revisions, simulation with delays and the hand-off views |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/spare_cells.rst` | B0's spare cells and clusters, with `spare_cells.csv` and a picture, made by `make spare-map` |
| `tb/README.rst` | the testbench of release 1.5, its runs and what each covers; B0 runs it with the A1 and A2 bench patches |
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
| `make bench` | the testbench, every run, in the simulator, on the copy that `make bench-src` patches |
| `make synth` | the synthesized netlist in `build/synth` |
| `make groute` | the layout to the placement's global route, with its congestion report and pictures |
| `make layout` | floorplan to GDS, SPEF, LEF and Liberty views in `build/flow` |
| `make signoff` | the layout from the RTL, sign-off in `func`, `func122` and `shift`, the equivalence of the final netlist and the project's own checks |
| `make own-checks` | scan shift through every chain, the four-state reset checks, the placed-design check, the reset arrival, the skew-window, status-reset, IMEM-read, control-window and core-reset checks with their bad inputs, the tie-off count, the pin comparison with A2, and the overflow of every global route at the placement and routing stages (`make overflow-check`), with release 2.2's layout as its bad input (`make overflow-check-released`) |
| `make equiv-a2` | B0's RTL against revision A2's, leaving out the differences named in `checks/equiv_a2` (`make equiv-a2-bad` must fail) |
| `make power-groups` | the workload power by group and the clock gating by unit, from the sign-off run |
| `make sdf` | SDF views of the final layout at slow and fast, and their copies for the kit's SRAM model, in `build/gls` |
| `make gls` | every simulation with delays: the bench at both corners and at more seeds, the scan shift, the reset check, the status and control sweeps of B0 and of A2 (the bad inputs) and the bad inputs that must fail (`runs/gate-sim.rst`) |
| `make handoff` | the hand-off views of B0 in `build/handoff/B0` (see `doc/integration.rst`) |
| `make compare COMPARE_BUILD=DIR` | the netlists, DEF, GDS, SPEF and LEF against another build, byte for byte |

`.ci/run` installs what the checks need and runs `make ci`.
