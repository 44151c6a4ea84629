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
revision A0. The block comes in two revisions. A0 is the base design, and A1
is a metal-only respin of A0 that rounds MAC results half to even and adds a
sticky saturation flag for each slot (the Revision A1 section of
`doc/interface.rst`).

## Targets and results

Figures come from the runs named in the last column. "Release 1.1" is
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
3ffcc68, which built both revisions from the RTL (see Release 1.1 below).
Its figures equal those of the record runs (`signoff run --record` of both
configurations on the working tree, A0 after commit b11201d and A1 after
commit b285a5f), which are in `runs/signoff.csv`. "Release 1.0" is the same
command on commit d760b8a (`runs/closure.rst`). Run records are in `runs/`.

| target | specification | A0 | A1 | run |
|---|---|---|---|---|
| core clock at 115.2 MHz (`func`), setup at slow (1.08 V, 125 C) with 5% OCV and 260 ps uncertainty | 8.68 ns | +1.158 ns | +0.948 ns | release 1.1 |
| core clock at 122.88 MHz (`func122`), setup at slow | 8.138 ns | +0.616 ns | +0.406 ns | release 1.1 |
| hold at slow and fast, 50 ps uncertainty, every mode | met | +0.108 ns fast, +0.352 ns slow | +0.113 ns fast, +0.352 ns slow | release 1.1 |
| scan shift mode, both clocks 40 ns | met | setup +3.48 ns, hold +0.108 ns | setup +3.48 ns, hold +0.113 ns | release 1.1 |
| throughput at 115.2 MHz | 4,800 MACs per 48 kHz sample | 4,800 | 4,800 | `test=workload`, release 1.1 |
| throughput at 122.88 MHz | 2,560 cycles per sample | 5,120: the workload's 2.0 MACs per cycle (96 more MACs in 48 more cycles per pass) times 2,560 | 5,120 | `test=workload`, release 1.1 |
| size | about 31,000 cells | 30,820 synthesized, 28,377 without buffers and ties | 31,021, 28,643 | release 1.1 |
| outline, die-area goal | at most 2,367,000 um2, 1.3:1 | 1,753.44 x 1,346.94 um, 2,361,778 um2 (1.30:1) | same, frozen | release 1.1 |
| utilization of the rows before spare cells | 47% | 47.6% with the canyons counted as rows, 49.6% of the rows alone | same cells | `make layout-check` in release 1.1 |
| global-route overflow at the routing stage | none | 1 track over the adjusted capacity, on an edge with free tracks (open) | only ECO nets rerouted | `make layout` at e266dc8, d760b8a, b11201d and in release 1.1 |
| keep-out | 250 x 250 um southwest, no cells or routing | clear on every layer up to TopMetal1, fill included | same | `make layout-check`, release 1.1 |
| static IR drop | within 3% per rail | 0.13% (1.50 mV) from the generated feed points; 0.134% (1.60 mV) at 122.88 MHz | 0.13%; 0.134% at 122.88 MHz | release 1.1; power run at 122.88 MHz (`runs/speed-grade.rst`) |
| spare cells | 3% of cell area, no more than 100 um apart | 2.99%, every row within 77 um of a cluster | 68 of 1,366 used, 65 within 60 um | `make layout-check` in release 1.1, `doc/spare_cells.rst` |
| port budgets | AXI4 3.9 ns, streams 4.7 ns, ring 14 ns, scan 25%, at both grades | met, port skew 0.086 ns | met | release 1.1 |
| DRC and LVS | clean, no waiver | 0 DRC with the density rules, LVS clean | 0 DRC with the density rules, LVS clean | release 1.1 |
| layout below Metal1 | A1 equal to A0 | | identical; Metal2 to Metal5 and Via1 to Via4 differ | `make xor` in release 1.1 |
| A0 layout of the faster grade | release 1.0's | synthesized netlist, final DEF, merged GDS, netlist, SPEF and LEF byte for byte | | `make compare-a0` on release 1.1's build, `runs/speed-grade.rst` |
| equivalence of the final netlist with its RTL | proved | proved, no undecided point | proved | `make equiv-final` and `make a1-equiv` in release 1.1 |
| coverage | 90% of lines and branches | 99.7%, 98.9% | 99.7%, 99.3% | release 1.1 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | release 1.1 |
| power at the workload | | 28.5 mW at typical, 115.2 MHz; 30.4 mW at 122.88 MHz | 28.5 mW; 30.4 mW | release 1.1; power run at 122.88 MHz (`runs/speed-grade.rst`) |

## Status

Release 1.1 is the last release. Revision A0 and revision A1 each give
SIGNOFF PASS with `--release` in `func`, `func122` and `shift` at every
corner, and the project's own checks pass (scan shift through all eight
chains, the four-state reset checks on the RTL and the placed netlist, the
placed-design check and the reset arrival at slow and fast, which the
release run timed in `func` and which now also times `func122`). A0's
layout is release 1.0's byte for byte. The XOR of the two merged GDS shows no
difference outside the routing stack, and each final netlist is proved
equal to its RTL.

Open, and listed in `signoff/pending` or `doc/design_review.rst`:

- Global route leaves 1 track over the adjusted capacity at the routing
  stage, at the east mouth of the lower X bank pair's channel, on an edge
  that still has free tracks. The routing stage runs without the congestion
  allowance and detailed routing ends with no violations
  (`runs/groute-congestion.rst`). The specification asks for none.
- Review case R3-10: the ring side takes a new status word straight from
  the synchronized toggle, so a ring edge during a reset's assertion skew
  can load the status word of the core in reset. A free `ring_clk` spare
  flop is in reach and could register the strobe, but that delays the ring's
  status and acknowledge by one ring cycle and needs a testbench change,
  which waits for a later release.
- Sign-off times the standard cells with the flow platform's copy of the
  kit's Liberty (revision 0.1.3); the kit in `$PDK_ROOT` holds revision
  0.1.4, which synthesis, the layout flow and the hand-off views read. Run
  with 0.1.4 in place of the platform's copy, sign-off's timing still passes
  every mode of both revisions, but A1's round path keeps only +0.003 ns at
  122.88 MHz (A0 +0.372 ns, hold +0.080 ns). Both release figures stand as
  sign-off's; the thinner margin and what would widen it are in
  `runs/speed-grade.rst`.

RTL freeze is declared at commit de3ee90. The one change since, the
read-data selection of commit 909cf2f, has its reason in
`runs/groute-congestion.rst` and review case R3-1.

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
| `doc/interface.rst` | everything seen at the ports and registers, with a section on revision A1 |
| `doc/integration.rst` | pins, supplies, clocks, resets, port timing, both revisions and the hand-off views |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/spare_cells.rst` | the spare cells and those that revision A1 uses, with `spare_cells.csv` and a picture |
| `tb/README.rst` | the testbench, its runs and what each covers, for both revisions |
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
| `make synth` | the synthesized netlist in `build/synth` |
| `make layout` | revision A0, floorplan to GDS, SPEF, LEF and Liberty views in `build/flow` |
| `make a1-layout` | revision A1 by the ECO scripts on A0's routed database, in `build/a1/flow` |
| `make a1-paths` | the worst round, flag and status paths of revision A1 at the slow corner in `func122` (`PATHS_MODE` names another mode), with their spare stages |
| `make compare-a0 COMPARE_BUILD=DIR` | revision A0's netlists, DEF, GDS, SPEF and LEF against another build, byte for byte |
| `make signoff` | both revisions from the RTL to GDS, sign-off of each in `func`, `func122` and `shift`, the equivalence of each final netlist, the XOR and the project's own checks |
| `make handoff` | the hand-off views of both revisions in `build/handoff` (see `doc/integration.rst`) |
| `make own-checks` | scan shift through every chain, the four-state reset checks, the placed-design check and the reset arrival |

`.ci/run` installs what the checks need and runs `make ci`.
