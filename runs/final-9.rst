final-9: the stager's wide nets, the top's tap rules and short resets
=====================================================================

This record holds the runs of one session. Every flow run used 7 threads a level, except T1
and T2, which used 4 threads, and T1's second run, which used 8.

* S1: the stager from its floorplan on, with the flow of commit 5d761c7 (wide nets split by
  placement, long wires buffered, the fanout bound gone); its detailed routing did not end;
* S2: the same with the long-wire bound at 150 um, in a folder of its own, to its first
  iteration of detailed routing;
* Q1: the quadrant from its tree stage on (its scan stitching script had changed since its
  last build in this folder), then its sign-off on the new RTL;
* T1, T2 and T3: the top alone from synthesis on run final-8's partitions, in folders of
  their own, to judge at global routing the tree builder's rule on the taps' root nets (T1),
  a placement density of 0.88 (T2, with T1's change) and rows cut over the west pin windows
  (T3, with T1's change). T1's first run was stopped by mistake at the end of its global
  route and run again from synthesis on 8 threads, with the same overflow and slack there.

The top on Q1's and S1's partitions with the new RTL (M1) waited for the stager and was not
started.

Short resets
------------

A bench run written for the quadrant's surviving mutants, ``test=reset_short``, gives core
resets of one and two cycles late in a store and along a tile load. It failed on the top of
commit 4bfa06e with 26 errors:

.. code-block:: text

   ERROR at 1273.5 ns, cycle 1274, test reset_short: unexpected L2 write addr 00001234d180 mask 00000000ffffffff
   ERROR at 1386.5 ns, cycle 1387, test reset_short: unexpected L2 write addr 00001234d1c0 mask 00000000ffffffff
   ERROR at 4318.5 ns, cycle 4319, test reset_short: unexpected L2 read request addr 00000ab12800 mask ffffffffffffffff

The handshake outputs were gated by the raw ``rst_n`` only, which rose again before the
stager's registers had cleared (they take their reset values at the third edge after
``rst_n`` falls). Commit ea18d98 gates them with the partitions' registered reset as well.
``test=reset_short`` then passes, as do the other eleven runs of the bench (Verilator, RTL),
and it joins every level's bench selection. A synthesis of the new top (not taken further)
maps each single gate as an AND3x1 of the stager's or the sequencer's output, ``rst_n``
and the partitions' reset register, whose inverted output reaches it through an INVx1;
``tok_release`` takes a NOR2 of the register's inverted output and a NAND2 of the two
resets. The quadrant's mutant run on the new RTL caught
29 of 30 and 18 of 20 (final-8: 28 and 18), mutant 16 now by ``test=reset_core``.

Top: the taps' root nets (T1, T2, T3)
-------------------------------------

The 1,475 markers left after eight iterations in run final-8 were not spread over the
channels: 1,068 lay at x 60 to 70 um, 687 in the north channel and 381 in the south one,
mid-channel (y 62 to 64 and 109 to 111 um). The nets with the most were placed sequencer
nets and two clock nets, ``clknet_0_clock_trunk_tap_c5_1_2_net`` (29) and
``clknet_0_clock_trunk_tap_c3_1_1_net`` (16). Those are the root nets of the trees that the
tree builder made below the taps of the groups at x 40 to 80 um (cells ``c3_1`` and
``c5_1``), each from a BUFx8 at x 60 um to eight BUFx12 at x 46 to 75 um, and the database
gave every such net a rule of the tree builder's own (``CTS_NDR_0`` to ``CTS_NDR_18``,
double spacing). The cells were not denser there than elsewhere in the channels (about 65%
of the north channel and 70% of the south one, evenly from x 12 to 95 um).

Commit f5cc3a1 has the tree builder apply no rule (``-apply_ndr none``). The three
experiments ran on final-8's partitions, in folders of their own:

.. list-table::
   :header-rows: 1

   * - Top, routing stage
     - final-8
     - T1: no tap rule
     - T2: T1 and density 0.88
   * - tree stage's balance target on global route (SS)
     - 475.2 ps
     - 508.6 ps
     - 541.2 ps
   * - global route overflow
     - 572
     - 231 (M4 108, M6 122)
     - 212
   * - wire length
     - 327.8 mm
     - 330.3 mm
     - 298.7 mm
   * - setup at the repair's end (SS)
     - +0.9 ps
     - -10.7 ps, one endpoint
     - -131.9 ps, 344 endpoints
   * - setup on the global route after the repair (SS)
     - -55.1 ps, TNS -0.36 ns
     - -36.6 ps, TNS -0.15 ns
     - -139.4 ps, TNS -17.5 ns
   * - detailed routing, markers after iterations 1 to 6
     - 27,075 12,338 11,175 5,190 3,397 2,596
     - 28,329 13,048 10,683 4,430 2,875 2,192
     - not run

T2's worst path is an input from the L2 read port into the stager, timed against a
sequencer register clocked at 709.6 ps: a group of the top's registers fed from stage 10 of
the delay line, where each stage drove three to six trunks at up to 146 ps of slew, read
far later on the routing stage's global route than on the tree stage's. T2 was stopped
there.

T1's markers after six iterations still sit where final-8's did: 554 in the north channel
and 319 in the south one at x 60 to 70 um, and 416 and 239 in the north channel at x 10 to
30 um. The tap rule explains part of the hot spot, not all of it. In the routing stage's
global route of T1 a sequencer register's clock read 647.0 ps against the 508.6 ps target
of the tree stage: the top's own groups still lose their balance between the two global
routes. T1 was stopped after its sixth iteration, to free the cores.

The flops of T1's routing-stage database, grouped as the tree stage grouped them and timed at
SS on the stored global routes, show how far the groups moved between the two global routes:

.. list-table::
   :header-rows: 1

   * - Group (flops)
     - tree stage's global route (ps)
     - routing stage's global route, mean (ps)
   * - ``w1`` (388)
     - 460.0
     - 577.5
   * - ``w2`` (431)
     - 467.1
     - 598.2
   * - ``w3`` (384)
     - 477.4
     - 605.1
   * - ``c3_0`` (119)
     - 491.8
     - 544.9
   * - ``c3_2`` (66)
     - 583.4
     - 386.5
   * - ``c5_1`` (110)
     - 494.3
     - 552.1

The partitions' pins read 255.1 ps (stager) and 325.7 to 338.4 ps (quadrants) there, so
their flops come at about 520 to 540 ps with the views' insertion, while the column's three
large groups, which hold most of the top's registers, read 70 to 95 ps later. The tree
stage balanced the groups on its own global route, and the routing stage's global route,
after the repair's 565 buffers and 292 resized cells, took the clock nets of the column on
other paths. A balance that holds needs the clock nets routed, or at least fixed, before the
signals' global route, or a second balancing pass on the routing stage's global route; the
flow has neither yet.

Of the cells that stand in the channels at x 60 to 70 um, 309 nets (249 in T1) join cells
in the north channel to cells in the south one, each with a via stack to M7 at both ends
to cross the stager, and the quadrants' and the stager's pin windows put about 176 partition
pins into each 10 um of both channels from x 50 to 90 um. T3 cut the channels' rows from x
56 to 93 um as well, to keep the top's cells out of the windows; its placement
(``global_placement`` with the I/O free) did not converge and stopped with ``GPL-0305`` at
an overflow of 0.996, so that floorplan was not judged.

Stager: wide nets and long wires (S1)
-------------------------------------

Commit 5d761c7 takes the fanout bound of 32 out of the stager's repair after global routing,
which in final-8 had strung ``turn_amount``'s inverted select into twelve buffers one after
another, and splits each net over 64 loads by placement instead
(``flow/common/fanout_split.tcl``): the loads are ordered along the axis of their spread and
cut into groups of at most 42, each with a buffer of its own at the group's centre, placed
with ``insert_buffer`` in the module of the net. The five slew pins of final-8 sat at the
ends of 130 um nets round the keep-out, so ``repair_design -max_wire_length 90`` runs on the
placement's parasitics before global routing. From the route stage's log:

.. code-block:: text

   fanout split: u_slice/net6204, 93 loads in 3 groups
   fanout split: 22 nets over 64 loads, 51 buffers
   [INFO RSZ-0037] Found 562 long wires.
   [INFO RSZ-0038] Inserted 605 buffers in 562 nets.
   [INFO GRT-0096] Final congestion report: ... Total ... 0
   [INFO RSZ-0034] Found 197 slew violations.
   [INFO RSZ-0038] Inserted 209 buffers in 140 nets.
   [INFO FLW-0009] Clock core_clk slack 20.283

After the repair on global-route parasitics, setup stood at +20.3 ps (the repair's margin is
20 ps) and hold at +1.2 ps (margin 10 ps, ``RSZ-0064``), design area 4,871 um2. Detailed
routing went 23,422, 6,718, 5,632, 895, 328, 219, 145, 80 after its first eight iterations
(final-8: 0 after 19) and reached 1 marker at iteration 43 (the router counts from 0). It was
still at 1 after iteration 52, and iteration 53 (stubborn tiles) ran for more than 50
minutes. The last markers lay at the
keep-out's north-east corner (x 94.5 to 95.5 um, y 15 um in the stager's frame), M3 shorts
between nets that turn round the corner, the broadcast ``q2_bc_b[58]`` among them (iteration
40's report):

.. code-block:: text

   violation type: Short
     srcs: net:net1018 net:q2_bc_b[58]
     bbox = (94.6440, 14.9230) - (94.6620, 15.2150) on Layer M3

The session ended before the stager's routing, so S1 has no final database, sign-off or
views, and the stager's figures stay final-8's.

The cells beside that corner on the stager's global-route database show the likely cause.
Nineteen repeaters of ``repair_design`` (``wire*``, BUFx3, BUFx2 and HB1xp67 of ``u_a_odd``,
``u_port1`` and ``u_port2``) stand in the first sites east of the 17 um gap without rows
above the keep-out, at x 95.6 to 96.0 um between y 13.2 and 18.4 um, beside two of the clock
tree's delay buffers, right where the wires that turn round the corner come down. Final-8's
stager had no such column. The repair before global routing with the 90 um bound inserted
605 of them on 562 nets, below the tool's own estimate for the bound (``RSZ-0065``: 173 um),
and whether those at the corner come from it or from the repair after global routing (209
buffers) was not separated. The next stager run buffers only the nets that crossed the gap
at over 0.32 ns in final-8, or keeps the repeaters clear of the gap's east edge.

A second stager run (S2, in a folder of its own, from synthesis) set the bound to 150 um on
the command line (``MXU_MAX_WIRE_LENGTH=150``), above the 130 um of final-8's slew nets but
below the tool's estimate:

.. list-table::
   :header-rows: 1

   * - Stager, route stage
     - S1 (90 um)
     - S2 (150 um)
   * - long wires buffered before global routing
     - 562 nets, 605 buffers
     - 49 nets, 77 buffers
   * - slew pins the repair after global routing met
     - 197, 209 buffers
     - 69, 77 buffers
   * - setup at the repair's end (SS)
     - +20.3 ps
     - +19.2 ps
   * - overflow
     - 0
     - 0
   * - ``wire*`` repeaters at x 95.5 to 96.1 um, y 11 to 19 um
     - 19
     - 2
   * - detailed routing, markers after the first iterations
     - 23,422 6,718 5,632 895 328 219 145 80
     - 21,821 after the first; stopped in the second by the session's end

Quadrant on the new RTL (Q1)
----------------------------

The quadrant's scan stitching script had changed since its last build in the main build
folder (commit 801171c), so its tree stage and everything after it ran again, with the same
inputs as final-8's release build. Sign-off on the RTL of ea18d98: ``SIGNOFF PASS``, 28
checks, setup +27.1 ps, hold +6.6 ps, power 27.6 mW, as in final-8.

Routing repair stage
--------------------

``flow/common/route_eco.tcl`` reads the detailed router's last report, takes the wires off
the signal nets at its markers and runs the router again from the guides that the routed
database keeps (26,431 of the stager's 26,443 nets have them). It runs in the final stage's
ECO step (``MXU_ECO_TCL``), between the fill and the final report, and does nothing when the
router left no marker. It was run once, on a copy of final-8's routed stager (0 markers) with
a report naming two nets at the keep-out corner (``q2_bc_b[58]`` and ``u_slice/_0921_``),
on 7 threads:

.. code-block:: text

   route eco: 1 markers after detailed routing, 2 nets
   route eco: wires of 2 nets destroyed
   [INFO DRT-0199]   Number of violations = 308.
   [INFO DRT-0199]   Number of violations = 276.
   [INFO DRT-0199]   Number of violations = 276.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   route eco: 0 markers after the repair

The router's first iteration takes every net again, so the repair costs about 28 minutes on
the stager, not a few. Commit b47a21c turns it on for the stager and the top, with 20
iterations. Neither level's flow has run with it yet.

Not run
-------

* The stager's detailed routing of S1 did not end, nor did S2's, so S1 has no final database, sign-off,
  views or hand-off, and the stager's and the top's figures in the README stay final-8's.
* The top was not built on the new RTL or on S1's partitions (M1 waited for the stager and
  was not started). No top sign-off, flat timing, clock table or hand-off was run.
* T1's detailed routing was stopped after six iterations, T2 at its global route.
* No ``make signoff`` and no ``--release`` run.
* The bench of the new RTL ran in Verilator (twelve runs) and through the quadrant's
  sign-off (lock, design, bench, coverage, mutants and the whole run); the CI run of commit
  f2ec670 passed in 14 minutes on a clean clone.
