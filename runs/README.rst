Runs
====

Each row is a run that decided something. Slack is setup at the slow
corner and hold at the fast corner, in ns. Overflow is the global-route
overflow in tracks, DRC the router's violations after detailed routing, and
area the standard-cell area in um2 (synthesis) or the utilization of the
rows before spare cells (layout). The record of each run gives the paths,
the diagnosis and the fix that followed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - register-file depth, 12 to 24
     - d158339
     - synthesis
     - -0.83 to -1.07 (ideal clocks)
     - 
     - 
     - 
     - 
     - 443,723 to 496,320
     - ``rf-depth.rst``
   * - first placement
     - 5c8989f
     - global route
     - +0.936
     - 0
     - 
     - 16,904
     - 
     - 45.4%
     - ``groute-congestion.rst``
   * - canyons opened
     - 25d1e8f
     - global route
     - +0.944 (+0.844 on global-route wires)
     - 0
     - 
     - 1,659
     - 
     - 44.9%
     - ``groute-congestion.rst``
   * - first whole sign-off
     - between 25d1e8f and f810883
     - GDS, SIGNOFF FAIL
     - +0.84
     - 0
     - +0.094
     - not recorded, above 0
     - 0
     - 
     - ``first-signoff.rst``
   * - whole sign-off
     - 85daef0
     - GDS, SIGNOFF PASS
     - +0.713
     - 0
     - +0.105
     - 2,534 at the routing stage
     - 0
     - 44.9%
     - ``signoff.rst``

   * - read-data change, canyons 67.2 um
     - 909cf2f
     - global route
     - +1.06 (placement)
     - 0
     - 
     - 1,555
     - 
     - 47.3%
     - ``groute-congestion.rst``
   * - outline of the die-area goal, mouths without rows
     - e266dc8
     - GDS
     - +1.014 (extracted)
     - 0
     - +0.082
     - 1 at the routing stage
     - 0
     - 47.6%
     - ``groute-congestion.rst``
   * - revision A1 by ECO
     - e266dc8
     - GDS
     - +0.561 (sign-off)
     - 0
     - +0.113
     - 
     - 0
     - 68 spares
     - ``a1-spares.rst``
   * - record runs of A0 and A1
     - e266dc8
     - GDS, SIGNOFF FAIL on density only
     - +1.158, +0.561
     - 0
     - +0.108, +0.113
     - 1 at the routing stage
     - 0
     - 47.6%
     - ``closure.rst``

   * - release, clean clone, both revisions
     - d760b8a
     - GDS with fill, SIGNOFF PASS twice (release)
     - +1.158, +0.561
     - 0
     - +0.108, +0.113
     - 1 at the routing stage
     - 0
     - 47.6%
     - ``closure.rst``
   * - 122.88 MHz grade: A0 rebuilt, compared with release 1.0's layouts
     - b11201d
     - GDS, byte for byte release 1.0's
     - +0.616 (``func122``)
     - 0
     - +0.108
     - 1 at the routing stage
     - 0
     - 47.6%
     - ``speed-grade.rst``
   * - A1 round tree by depth
     - 73697da
     - GDS
     - round +0.028 to +0.450 (``func122``, ``make a1-paths``)
     - 0
     - 
     - 
     - 0
     - 68 spares
     - ``speed-grade.rst``
   * - record runs of A0 and A1 at both grades
     - b11201d, b285a5f
     - GDS with fill, SIGNOFF PASS twice
     - +0.616, +0.406 (``func122``)
     - 0
     - +0.108, +0.113
     - 1 at the routing stage
     - 0
     - 47.6%
     - ``speed-grade.rst``
   * - release 1.1, clean clone, both revisions at both grades
     - 3ffcc68
     - GDS with fill, SIGNOFF PASS twice (release)
     - +0.616, +0.406 (``func122``)
     - 0
     - +0.108, +0.113
     - 1 at the routing stage
     - 0
     - 47.6%
     - ``speed-grade.rst``
   * - power and IR drop at 122.88 MHz, scratch configuration
     - 3ffcc68
     - power and ir checks only
     - 
     - 
     - 
     - 
     - 
     - 30.40 and 30.41 mW, drop 0.134%
     - ``speed-grade.rst``
   * - timing with the kit's Liberty 0.1.4, scratch configuration
     - 3ffcc68
     - timing checks only, PASS
     - +0.372, +0.003 (``func122``)
     - 0
     - +0.080, +0.082
     - 
     - 
     - 
     - ``speed-grade.rst``
   * - record runs of A0 and A1 with the kit's Liberty at every corner
     - 8a1a2f2
     - GDS with fill, SIGNOFF PASS twice
     - +0.372, +0.373 (``func122``)
     - 0
     - +0.080, +0.082
     - 1 at the routing stage
     - 0
     - 47.6%
     - ``kit-liberty.rst``
   * - power and IR drop at 115.2 MHz, scratch configuration
     - 8a1a2f2
     - power and ir checks only
     - 
     - 
     - 
     - 
     - 
     - 28.69 and 28.70 mW, drop 0.127%
     - ``kit-liberty.rst``
   * - release 1.2, clean clone, both revisions with the kit's Liberty
     - 1645bdf
     - GDS with fill, SIGNOFF PASS twice (release)
     - +0.372, +0.373 (``func122``)
     - 0
     - +0.080, +0.082
     - 1 at the routing stage
     - 0
     - 47.6%
     - ``kit-liberty.rst``
   * - skew-window check on A1's RTL (review case R3-10)
     - 4bd6948
     - zero-delay simulation, SKEW-WINDOW FAIL as required
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ring-strobe.rst``
   * - record runs of A0, A1 and A2 (registered status strobe)
     - ee63bfa
     - SIGNOFF PASS three times (record)
     - +0.372, +0.373, +0.373 (``func122``)
     - 0
     - +0.080, +0.082, +0.082
     - 1 at the routing stage (A0)
     - 0
     - 47.6%
     - ``ring-strobe.rst``
   * - release 1.3, clean clone, A0, A1 and A2
     - 4bd6948
     - GDS with fill, SIGNOFF PASS three times (release)
     - +0.372, +0.373, +0.373 (``func122``)
     - 0
     - +0.080, +0.082, +0.082
     - 1 at the routing stage (A0)
     - 0
     - 47.6%
     - ``ring-strobe.rst``

   * - simulation with delays of A0, A1 and A2, slow and fast SDF
     - 647d244
     - simulation of the final netlists; A2's ``branch`` (slow) and ``reset_ring`` listed misses
     - +1.051 on A2's worst ``func122`` path without margins, equal in the SDF
     - 
     - +0.192 without margins
     - 
     - 
     - 
     - ``gate-sim.rst``
   * - release 1.4, clean clone, A0, A1 and A2, then the simulation with delays
     - 38f11ff
     - GDS with fill, SIGNOFF PASS three times (release), ``make gls``
     - +0.372, +0.373, +0.373 (``func122``)
     - 0
     - +0.080, +0.082, +0.082
     - 1 at the routing stage (A0)
     - 0
     - 47.6%
     - ``gate-sim.rst``

   * - release 1.5, clean clone, A0, A1 and A2, then the simulation with delays at more seeds, the A2 late-reset sweep, the bench at the drive points and the tie-off count
     - 42e7687
     - GDS with fill, SIGNOFF PASS three times (release), ``make gls``, ``make bench-matrix``, ``make tieoffs``
     - +0.372, +0.373, +0.373 (``func122``)
     - 0
     - +0.080, +0.082, +0.082
     - 1 at the routing stage (A0)
     - 0
     - 47.6%
     - ``gate-sim.rst``, ``tieoffs.rst``

   * - revision B0, global-route overflow, four placements for each step
     - RTL of 89af1c1 and 1eb66f8
     - detailed route
     - +0.47 to +1.11 (global-route wires)
     - 0
     - +0.100
     - 0 at placement, 0 to 2 at the routing stage
     - 0
     - 
     - ``b0-overflow.rst``
   * - revision B0 layout: tie split, spare clock gates held off, A2's pins, routing fixes
     - RTL of 1eb66f8
     - GDS with fill and views, sign-off slack and electrical PASS, ``make tieoffs``, ``make pins-check``, ``make layout-check``
     - +0.955, +0.413 (``func122``)
     - 0
     - +0.079
     - 0 at placement and at the routing stage
     - 0
     - 47.4%
     - ``b0-tieoffs.rst``, ``b0-overflow.rst``
   * - revision B0 with the status gate on the holding register, routing stage
     - RTL of 657d07a, flow before 463ead2
     - detailed route
     - +0.518 (route stage estimate)
     - 0
     - +0.100
     - 0 at placement, 1 at the routing stage, at (410.4, 648.0)
     - 0
     - 
     - ``b0.rst``
   * - record run of B0 (``make signoff SIGNOFF_FLAGS=--record``)
     - 3f7b9b9
     - GDS, SIGNOFF FAIL on ``faults`` alone (fault patch stale), own checks 14 of 14
     - +0.738, +0.196 (``func122``)
     - 0
     - +0.074
     - 0 at placement and at the routing stage
     - 0
     - 47.3%
     - ``b0.rst``
   * - release 2.0, clean clone, B0, then the simulation with delays and the hand-off
     - 6e1ded5
     - GDS, SIGNOFF PASS with ``--release``, own checks 14 of 14, ``make gls`` 21 of 21
     - +0.738, +0.196 (``func122``)
     - 0
     - +0.074
     - 0 at placement and at the routing stage
     - 0
     - 47.3%
     - ``b0.rst``
   * - B0 with the control reset synchronizers, clean clone, then the figures recorded
     - 67a113c
     - GDS, SIGNOFF FAIL on ``record`` alone (release 2.0's figures), then SIGNOFF PASS with ``--record``; own checks 17 of 17
     - +1.086, +0.544 (``func122``)
     - 0
     - +0.084
     - 0 at placement and at the routing stage
     - 0
     - 48.2%
     - ``b0.rst``
   * - clean clone, B0 with the recorded figures, then the simulation with delays
     - 52c3d48
     - GDS, SIGNOFF PASS with ``--release``, own checks 17 of 17, ``make gls`` 22 passed, 1 failed (a listed miss's pattern)
     - +1.086, +0.544 (``func122``)
     - 0
     - +0.084
     - 0 at placement and at the routing stage
     - 0
     - 48.2%
     - ``b0.rst``, ``gate-sim.rst``
   * - release 2.1, clean clone, B0, then the simulation with delays and the hand-off
     - decb394
     - GDS, SIGNOFF PASS with ``--release``, own checks 17 of 17, ``make gls`` 23 of 23
     - +1.086, +0.544 (``func122``)
     - 0
     - +0.084
     - 0 at placement and at the routing stage
     - 0
     - 48.2%
     - ``b0.rst``, ``gate-sim.rst``
   * - scratch build of B0 with the ring end cleared at once: the IMEM stack's edge column kept off Metal2 and Metal4, and the canyons' Metal2 opened to every track
     - 9cdde11 with a changed flow, not kept
     - GDS
     - +1.028 (route stage estimate)
     - 0
     - +0.100
     - 2 at the routing stage, beside IMEM1, and the tree stage's global route off its tracks
     - 0
     - 
     - ``b0-overflow.rst``
   * - B0 with the ring end cleared at once, working tree, figures recorded
     - a35d246
     - GDS, SIGNOFF PASS with ``--record``, own checks 19 of 19, first ``make gls`` 21 passed, 2 failed (status sweep on the model's scan-data check, a listed miss that passed)
     - +0.707, +0.165 (``func122``)
     - 0
     - +0.070
     - 0 at placement, 1 at the routing stage, at (482.4, 950.4)
     - 0
     - 48.0%
     - ``b0.rst``, ``b0-overflow.rst``, ``gate-sim.rst``
   * - clean clone of the recorded commit
     - a35d246
     - GDS, SIGNOFF PASS with ``--release``, own checks 19 of 19, layout byte for byte as the record run's
     - +0.707, +0.165 (``func122``)
     - 0
     - +0.070
     - 0 at placement, 1 at the routing stage
     - 0
     - 48.0%
     - ``b0.rst``
   * - release 2.2, clean clone, B0, then the simulation with delays and the hand-off
     - 0c71909
     - GDS, SIGNOFF PASS with ``--release``, own checks 19 of 19, ``make gls`` 23 of 23
     - +0.707, +0.165 (``func122``)
     - 0
     - +0.070
     - 0 at placement, 1 at the routing stage
     - 0
     - 48.0%
     - ``b0.rst``, ``gate-sim.rst``
   * - release 2.2's layout scripts with the overflow measurement added (``make overflow-check-released``)
     - e389a61, on the RTL of 9cdde11
     - the routing stage's first global route, where the stage stops on overflow; ``make overflow-check`` FAIL as it must
     - 
     - 
     - 
     - 0 at placement, 1 at the routing stage's first route, Metal4 at (482.40, 950.40)
     - 
     - 
     - ``b0-overflow.rst``
   * - scratch builds, four placements each: release 2.2's flow, and the IMEM stack on the gcell grid
     - e389a61 and 056face, on the RTL of 9cdde11
     - the routing stage's antenna repair
     - +0.609 to +0.896, and +0.878 to +1.182 (global-route wires)
     - 0
     - +0.091 to +0.101
     - centred: 0 or 1 at placement, 0 to 6 at the routing stage; on the grid: 0 at every judged route
     - 
     - 
     - ``b0-overflow.rst``
   * - B0 with the IMEM stack on the gcell grid, working tree, figures recorded
     - 056face
     - GDS, SIGNOFF PASS with ``--record``, own checks 21 of 21, ``make equiv-final``, ``make gls`` 23 of 23
     - +1.207, +0.665 (``func122``)
     - 0
     - +0.085
     - 0 at placement and at the routing stage's three global routes
     - 0
     - 48.1%
     - ``b0.rst``, ``b0-overflow.rst``, ``gate-sim.rst``
   * - release 2.3, clean clone, B0, then the simulation with delays and the hand-off
     - 37443e3
     - GDS, SIGNOFF PASS with ``--release``, own checks 21 of 21, ``make gls`` 23 of 23, layout byte for byte as the record run's
     - +1.207, +0.665 (``func122``)
     - 0
     - +0.085
     - 0 at placement and at the routing stage's three global routes (``make overflow-check``)
     - 0
     - 48.1%
     - ``b0.rst``, ``b0-overflow.rst``, ``gate-sim.rst``

``signoff.csv`` holds the figures of the last whole sign-off run, written by
``signoff run --record``, against which later runs are compared.
