Runs
====

One row for each run that decided something, newest last. Timing is at the
SS corner with 5% OCV and 30 ps setup uncertainty. Up to the clock tree it
rests on placement parasitics, with propagated clocks from the clock tree on;
a routed run's figures are ``signoff run``'s, the worst over both modes and
both corners on extracted parasitics. Utilization counts cells, taps and
macros over the core. Hold, overflow and DRC are not measured before the
clock tree and routing, and those cells are empty. Up to place-2 the commit
is that of the RTL (the flow scripts of place-1 were committed in 64c3622);
from place-4 on it is the commit of the flow that ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, cells)
     - Record
   * - synth-1
     - 65432df
     - all
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - quadrant 4,724 (``DOT_DEPTH`` 2), 3,317 (1)
     - synth-1
   * - place-1
     - 65432df
     - ``mxu_quadrant``, ``DOT_DEPTH`` 2
     - placement
     - +2.2
     - 0
     - 
     - 
     - 
     - 4,452
     - place-1
   * - place-1
     - 7ef72ac
     - ``mxu_quadrant``
     - placement
     - +133.2
     - 0
     - 
     - 
     - 
     - 2,999
     - place-1
   * - place-1
     - 7ef72ac
     - ``mxu_stager``
     - placement
     - +4.0
     - 0
     - 
     - 
     - 
     - 3,463
     - place-1
   * - place-1
     - 65432df
     - ``mxu``, ``DOT_DEPTH`` 2
     - placement
     - -204
     - -9.8
     - +16
     - 
     - 
     - 1,928
     - place-1
   * - place-2
     - d3f4e1c
     - ``mxu_quadrant``
     - placement
     - +135.6
     - 0
     - 
     - 
     - 
     - 2,999
     - place-2
   * - place-2
     - d3f4e1c
     - ``mxu_stager``
     - placement
     - +8.4
     - 0
     - 
     - 
     - 
     - 3,464
     - place-2
   * - place-2
     - d3f4e1c
     - ``mxu``
     - placement
     - +28.0
     - 0
     - 
     - 
     - 
     - 2,382
     - place-2
   * - place-4
     - 7d72612
     - ``mxu``
     - placement
     - +31.7
     - 0
     - 
     - 
     - 
     - 
     - 2,382
     - place-2
   * - cts-1
     - 959b3be
     - ``mxu_quadrant``
     - clock tree
     - +26.4
     - 0
     - +10.0
     - 
     - 
     - 739 hold buffers
     - cts-1
   * - cts-1
     - 959b3be
     - ``mxu``
     - clock tree, stopped
     - 
     - 
     - -104.4 (4,262 hold buffers, RSZ-0060)
     - 
     - 
     - 
     - cts-1
   * - route-1
     - 959b3be
     - ``mxu_quadrant``
     - GDS, signoff-1
     - +41.8
     - 0
     - +5.3
     - 0
     - 0
     - 3,144.5
     - signoff-1
   * - route-1
     - 959b3be
     - ``mxu_stager``
     - global route, stopped
     - 
     - 
     - 
     - 8,445 (3 iterations)
     - 
     - 
     - route-1
   * - route-2
     - b936a3b
     - ``mxu_stager``
     - global route
     - -6.7
     - 0.02
     - 
     - 2,331, then 0 at 10% derating
     - 
     - 
     - route-1
   * - cts-2
     - 5f2d3fb
     - ``mxu_quadrant``
     - clock tree
     - +9.6
     - 0
     - +9.4
     - 
     - 
     - 301 hold buffers
     - cts-2
   * - cts-2
     - a907ee9
     - ``mxu_stager``
     - clock tree
     - -15.6
     - 
     - +8.4
     - 
     - 
     - 3,829 (1,318 hold buffers)
     - cts-2
   * - cts-2
     - a907ee9
     - ``mxu``, views from the partitions' clock trees
     - clock tree
     - -19.4
     - 
     - +10.2
     - 
     - 
     - 104 hold buffers
     - cts-2
   * - final-1
     - 11b038a
     - ``mxu_quadrant``
     - GDS, sign-off 26 of 27
     - +15.0
     - 0
     - +5.4
     - 0
     - 0
     - 3,115.1
     - final-1
   * - final-2
     - a907ee9
     - ``mxu_stager``
     - detailed route, stopped
     - 
     - 
     - 
     - 
     - 4,488 after 3 iterations
     - 
     - final-2
   * - final-2
     - a907ee9
     - ``mxu``
     - global route, stopped
     - 
     - 
     - 
     - 112,262 (3 iterations)
     - 
     - 
     - final-2
   * - final-2
     - 5f2d3fb
     - ``mxu_quadrant``
     - GDS, sign-off OPEN, 26 of 27
     - +14.0
     - 0
     - +5.7
     - 0
     - 0
     - 3,115.0
     - final-2
   * - final-3
     - 68cc29f
     - ``mxu_quadrant``
     - GDS, sign-off PASS, 27 of 27
     - +27.1
     - 0
     - +6.6
     - 0
     - 0
     - 3,115.5
     - final-3
   * - final-3
     - 9f28076
     - ``mxu_stager``
     - detailed route, stopped in iteration 12
     - 
     - 
     - 
     - 0
     - 472 after 11 iterations
     - 
     - final-3
   * - final-3
     - 7a81bfb
     - ``mxu``
     - global route (placed database, 3 iterations), density 0.55
     - 
     - 
     - 
     - 28,387
     - 
     - 
     - final-3
   * - final-3
     - 3d49210
     - ``mxu``
     - global route (placed database, 3 iterations), density 0.8
     - 
     - 
     - 
     - 16,571
     - 
     - 
     - final-3
   * - final-3
     - 3d49210
     - ``mxu``
     - clock tree; global route (3 iterations)
     - +2.1
     - 0
     - +10.1
     - 19,952
     - 
     - 
     - final-3
   * - final-4
     - 68cc29f
     - ``mxu_quadrant``
     - GDS, sign-off PASS, 27 of 27 (empty build)
     - +27.1
     - 0
     - +6.6
     - 0
     - 0
     - 3,115.5
     - final-4
   * - final-4
     - 3f20a67
     - ``mxu_stager``
     - detailed route, stopped in iteration 12
     - +0.19
     - 
     - +5.99
     - 0
     - 269 after 11 iterations
     - 
     - final-4
   * - final-4
     - 48765b4
     - ``mxu_stager``
     - GDS, sign-off FAIL, 22 passed, 5 failed (in ``signoff/pending``)
     - -39.7
     - -0.27
     - -3.1
     - 0
     - 0 after 17 iterations
     - 3,832.3
     - final-4
   * - final-4
     - e44ff20
     - ``mxu``
     - global route (flow, 60 iterations), views from clock tree stage
     - +3.3
     - 
     - +9.6
     - 170
     - 
     - 
     - final-4
   * - final-4
     - fd362f4
     - ``mxu``
     - global route (flow, 30 iterations); incremental route after repair stopped
     - +0.03
     - 
     - +10.1
     - 0
     - 
     - 
     - final-4
   * - final-5
     - f162f83
     - ``mxu_quadrant``
     - GDS, sign-off PASS, 27 of 27 (empty build)
     - +27.1
     - 0
     - +6.6
     - 0
     - 0
     - 3,115.5
     - final-5
   * - final-5
     - f162f83
     - ``mxu_stager``
     - GDS, sign-off OPEN, 24 passed, 3 open (in ``signoff/pending``)
     - -39.7
     - -0.27
     - -3.1
     - 0
     - 0 after 17 iterations
     - 3,832.3
     - final-5
   * - final-5 (A)
     - f162f83
     - ``mxu``
     - GDS on clock tree views, sign-off FAIL, 17 passed
     - -307.2
     - -38.38
     - -468.6
     - 84
     - 37 after 10 iterations
     - 2,474.1
     - final-5
   * - final-5 (C)
     - e85296b
     - ``mxu``
     - GDS on clock tree views, flow's final report only
     - -60.7
     - -1.18
     - -16.4
     - 201
     - 49 after 10 iterations
     - 
     - final-5
   * - final-5 (B)
     - 9925fda
     - ``mxu``
     - GDS on final views, merged, sign-off FAIL (21 passed), then OPEN with the pending rows (22 passed)
     - -101.1
     - -1.99
     - -27.2
     - 159
     - 32 after 20 iterations
     - 2,593.0
     - final-5
   * - final-6 (A)
     - 2fbe46e
     - ``mxu``
     - detailed routing, stopped: the flow constraints asked 81 ns of hold on scan_en's paths to the ring registers
     - -157.3 (flow, in repair after global routing, when stopped)
     - 
     - 
     - 123
     - 
     - 
     - final-6
   * - final-6 (B)
     - c23056f
     - ``mxu``
     - GDS on final views, merged, sign-off FAIL (21 passed; failed only on the removed drop row and the record)
     - -81.0
     - -1.29
     - +18.6
     - 255
     - 45 after 20 iterations
     - 2,664.8
     - final-6
   * - final-6
     - f162f83
     - ``mxu_quadrant``
     - sign-off PASS, 27 of 27, in ``make signoff``
     - +27.1
     - 0
     - +6.6
     - 0
     - 0
     - 3,115.5
     - final-6
   * - final-6
     - f162f83
     - ``mxu_stager``
     - sign-off OPEN, 24 passed, 3 open, in ``make signoff``
     - -39.7
     - -0.27
     - -3.1
     - 0
     - 0 after 17 iterations
     - 3,832.3
     - final-6
   * - final-6
     - 6e1bb31
     - ``mxu``
     - GDS on final views, merged, ``make signoff`` in one piece: sign-off OPEN, 22 passed
     - -203.9
     - -1.54
     - +1.9
     - 255
     - 46 after 20 iterations
     - 2,670.6
     - final-6
   * - final-7
     - b72f7b8
     - ``mxu_quadrant``
     - sign-off PASS, 28 of 28, rebuilt from an empty build
     - +27.1
     - 0
     - +6.6
     - 0
     - 0
     - 3,115.5
     - final-7
   * - final-7
     - 390cb2f
     - ``mxu_stager``
     - sign-off OPEN, 26 passed, 2 open, rebuilt from an empty build
     - -21.4
     - -0.04
     - +5.4
     - 0
     - 0
     - 3,833.2
     - final-7
   * - final-7
     - 220ff57
     - ``mxu``
     - detailed routing stopped after 10 iterations; repair at global route -56.1 ps; run B stopped in global routing
     - -56.1 (global route)
     - -1.49 (global route)
     - met at global route
     - 377
     - 1,142 after 10 iterations
     - 
     - final-7
   * - final-7 B route
     - 307a0bd
     - ``mxu``
     - global route and its repair; stopped in the first iteration of detailed routing
     - -182.1 (global route)
     - -1.35 (global route)
     - met at global route
     - 351
     - 
     - 
     - final-8
   * - final-8 C
     - 2918579
     - ``mxu``
     - south quadrants on the die's south edge, on final-7's partitions; global route, two iterations of detailed routing, stopped
     - -201.2 (global route)
     - -11.64 (global route)
     - met at global route
     - 175
     - 15,619 after 2 iterations
     - 
     - final-8
   * - final-8
     - 801171c
     - ``mxu_quadrant``
     - sign-off PASS, 28 of 28, from an empty build in ``make signoff``
     - +27.1
     - 0
     - +6.6
     - 0
     - 0
     - 3,115.5
     - final-8
   * - final-8
     - 801171c
     - ``mxu_stager``
     - sign-off OPEN, 26 passed, 2 open, from an empty build in ``make signoff``
     - -25.3
     - -0.28
     - +4.5
     - 0
     - 0 after 19 iterations
     - 3,991.1
     - final-8
   * - final-8
     - 0d110f4
     - ``mxu``
     - global route in ``make signoff``; twenty-iteration routing stopped after two; the same global route routed with eight iterations, final stage and sign-off OPEN, 22 passed
     - -120.3
     - -4.67
     - -0.8
     - 572
     - 1,475 after 8 iterations
     - 2,689.0
     - final-8
   * - final-9 S1
     - 5d761c7
     - ``mxu_stager``
     - global route; detailed routing at 1 marker from its 45th iteration, not finished
     - +20.3
     - 0
     - +1.2
     - 0
     - 1 after 52 iterations
     - 4,871 (design area at global route)
     - final-9
   * - final-9 S2
     - 962d06b, ``MXU_MAX_WIRE_LENGTH=150``
     - ``mxu_stager``
     - global route; detailed routing started, not finished
     - +19.2
     - 0
     - 
     - 0
     - 21,821 after 1 iteration
     - 
     - final-9
   * - final-9 Q1
     - ea18d98
     - ``mxu_quadrant``
     - sign-off PASS, 28 of 28, on the RTL with the short-reset fix
     - +27.1
     - 0
     - +6.6
     - 0
     - 0
     - 3,115.5
     - final-9
   * - final-9 T1
     - f5cc3a1 (flow), 4bfa06e (RTL)
     - ``mxu``
     - six iterations of detailed routing, stopped; on final-8's partitions
     - -36.6
     - -0.15
     - +12.2
     - 231
     - 2,192 after 6 iterations
     - 
     - final-9
   * - final-9 T2
     - T1 with density 0.88
     - ``mxu``
     - global route, stopped
     - -139.4
     - -17.5
     - 
     - 212
     - 
     - 
     - final-9
   * - final-9 T3
     - f5cc3a1, rows cut from x 56 to 93 um
     - ``mxu``
     - global placement failed (``GPL-0305``)
     - 
     - 
     - 
     - 
     - 
     - 
     - final-9
   * - final-10 S3
     - 56ce938
     - ``mxu_stager``
     - sign-off FAIL, 25 passed, ``clocks`` failed (94.0 ps clock slew on one leaf), slack and electrical open
     - -20.4
     - -0.04
     - +3.3
     - 0
     - 0 after 9 iterations
     - 3,853.5
     - final-10
   * - final-10 S5
     - b5b4350
     - ``mxu_stager``
     - sign-off FAIL, 25 passed, ``clocks`` failed (port skew 52.4 ps against 50), slack and electrical open; views written
     - -18.3
     - -0.04
     - +6.6
     - 0
     - 0 after 10 iterations
     - 3,861.2
     - final-10
   * - final-10 T5
     - cddad82's first version, RTL ea18d98, density 0.8
     - ``mxu``
     - one iteration of detailed routing, stopped; on final-8's partitions
     - 
     - 
     - 
     - 1,174
     - 34,461 after 1 iteration
     - 
     - final-10
   * - final-10 T6
     - cddad82, RTL ea18d98, density 0.88
     - ``mxu``
     - twenty iterations of detailed routing, then the final stage's routing repair; on final-8's partitions
     - -12.1 (global route)
     - 
     - 
     - 83
     - 93 after 20 iterations
     - 
     - final-10
   * - final-11 REL quadrant
     - 9804f26 (clean clone, ``make signoff``)
     - ``mxu_quadrant``
     - sign-off PASS, 27 passed; ``--release``: PASS, 28 passed
     - +27.1
     - 0
     - +6.6
     - 0
     - 0
     - 3,115.5
     - final-11
   * - final-11 REL stager
     - 9804f26 (clean clone, ``make signoff``)
     - ``mxu_stager``
     - sign-off OPEN, 24 passed, slack, clocks and electrical open (final-10 S5's figures again)
     - -18.3
     - -0.04
     - +6.6
     - 0
     - 0 after 10 iterations
     - 3,861.2
     - final-11
   * - final-11 S6
     - 66c1772
     - ``mxu_stager``
     - sign-off FAIL, 25 passed, ``clocks`` failed only on its outdated pending row (port skew 32.1 ps), slack and electrical open; views written
     - -16.9
     - -0.07
     - +5.7
     - 0
     - 0
     - 3,857.8
     - final-11
   * - final-11 X4
     - 9804f26, density 0.94
     - ``mxu``
     - first global route of the routing stage, stopped; on the main build's partitions
     - 
     - 
     - 
     - 1,604
     - 
     - 
     - final-11
   * - final-11 REL top
     - 9804f26 (clean clone, ``make signoff``)
     - ``mxu``
     - eighteen of twenty iterations of detailed routing, not ended; on REL's partitions
     - -58.9 (global route)
     - 
     - 
     - 167
     - 266 after 16, 1,293 after 18
     - 
     - final-11
   * - final-11 T7
     - 66c1772
     - ``mxu``
     - twenty iterations of detailed routing; final stage's routing repair not ended; on S6's views
     - -134.2 (global route)
     - 
     - 
     - 191
     - 32 after 20
     - 
     - final-11
   * - final-12 REL quadrant
     - 2df7637 (clean clone, ``make signoff``)
     - ``mxu_quadrant``
     - sign-off PASS, 27 passed; ``--release``: PASS, 28 passed
     - +27.1
     - 0
     - +6.6
     - 0
     - 0
     - 3,115.5
     - final-12
   * - final-12 REL stager
     - 2df7637 (clean clone, ``make signoff``)
     - ``mxu_stager``
     - sign-off OPEN, 25 passed, slack and electrical open (final-11 S6's figures again); ``--release``: FAIL, 26 passed, slack and electrical failed
     - -16.9
     - -0.07
     - +5.7
     - 0
     - 0
     - 3,857.8
     - final-12
   * - final-12 REL top
     - 2df7637 (clean clone, ``make signoff``)
     - ``mxu``
     - routed to 32 markers after twenty iterations (final stage's repair: 44, not kept); sign-off FAIL, 21 passed, clocks failed on its outdated pending row; routing, drc, lvs, slack, electrical and levels open; ``--release``: FAIL, 22 passed
     - -200.9
     - -4.81
     - +9.4
     - 191
     - 32 after 20
     - 2,632.9
     - final-12
   * - final-12 S7
     - bd6fdb2
     - ``mxu_stager``
     - routing stage on from REL's tree; HB cells barred from the long-wire repair; sign-off OPEN, 26 passed, slack and electrical open
     - -9.6
     - -0.06
     - +6.6
     - 0
     - 0
     - 3,862.7
     - final-12
   * - final-12 T8
     - 02d756d
     - ``mxu``
     - end of the routing stage's global routing; scan output repeaters taken off; stopped
     - -244.9 (global route)
     - -14.52
     - 
     - 170
     - 
     - 
     - final-12
   * - final-12 T9
     - 0925f18
     - ``mxu``
     - twenty iterations of detailed routing; balance round taken back
     - -229.4 (global route)
     - -5.84
     - 
     - 170
     - 34 after 20
     - 
     - final-12
   * - final-13 P1
     - 5ea93db
     - ``mxu``
     - first global placement without pins, from cells spread over the west column (CI's floorplan, 4 and 7 threads)
     - 
     - 
     - 
     - 
     - 
     - 
     - final-13
   * - final-13 R13
     - 5ea93db
     - ``mxu_quadrant``
     - sign-off PASS, 28 passed (mended RTL, empty build)
     - +9.4
     - 0
     - +6.2
     - 
     - 0
     - 3,132.3
     - final-13
   * - final-13 R13
     - 5ea93db
     - ``mxu_stager``
     - sign-off OPEN, 25 passed; slack, clocks and electrical open
     - -45.2 (outputs)
     - -0.06
     - +4.1
     - 
     - 0
     - 3,811.9
     - final-13
   * - final-13 R13
     - 5ea93db
     - ``mxu``
     - routing stage; detailed routing stopped in its sixteenth iteration, not converging
     - -368.9 (global route)
     - -11.78
     - 
     - 353
     - 3,410 after 15
     - 
     - final-13
   * - final-14 X1
     - ec38f67
     - ``mxu``
     - routing stage, west pins in ordered groups (stopped in its hold repair; T14 repeats it)
     - -172.6 at the repair's start, +0.8 at its end (global route)
     - -3.94
     - 
     - 205
     - 
     - 
     - final-14
   * - final-14 S1
     - ec38f67 and port regions (not committed)
     - ``mxu_stager``
     - routing stage's global route failed (GRT-0116)
     - -3.4 (placement)
     - -0.01
     - 
     - 4,132
     - 
     - 
     - final-14
   * - final-14 S2
     - ec38f67 and port regions without the L2 write port's (not committed)
     - ``mxu_stager``
     - detailed placement's region check failed (DPL-0033)
     - 
     - 
     - 
     - 
     - 
     - 
     - final-14
   * - final-14 T14
     - ec38f67
     - ``mxu``
     - sign-off OPEN, 23 passed; routing, drc, lvs, slack, electrical and levels open (mended RTL, R13's partitions)
     - -270.9
     - -7.11
     - +10.6
     - 205
     - 240
     - 2,634.3
     - final-14
   * - final-15 S4
     - ab43ace with every cell of each quadrant port and every write port register in regions (not committed)
     - ``mxu_stager``
     - routing stage's first global route failed (GRT-0116)
     - +5.3 (placement)
     - 
     - 
     - 38
     - 
     - 
     - final-15
   * - final-15 S5
     - ab43ace
     - ``mxu_stager``
     - detailed routing, 268 markers after twenty iterations; stopped
     - +1.7 (placement)
     - 
     - 
     - 0
     - 
     - 
     - final-15
   * - final-15 T4
     - 3fc6fd8 on R13's partitions, 4 threads
     - ``mxu``
     - routing stage's global route (T2, T3 stopped there on DPL-0036)
     - +0.7 after the repair (global route)
     - 
     - +19.9
     - 268
     - 
     - 
     - final-15
   * - final-15 S7
     - 4dbbf72 (a trial copy of its hook, in a folder of its own)
     - ``mxu_stager``
     - detailed routing, 7,670 markers after its second iteration, still running when landed
     - +2.9 (placement)
     - 
     - 
     - 0
     - 
     - 
     - final-15
