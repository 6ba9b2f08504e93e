final-8: the release run, and the top's floorplan at the south edge
=================================================================

This record holds three runs of one session, all on 7 threads a level:

* final-7 B, route: the top's routing stage on run final-7 B's tree stage (flow of commit
  307a0bd), to see where its global route stood;
* final-8 C: the top alone, from synthesis, with its south quadrants moved to the die's
  south edge (commit 2918579), on final-7's partitions, to the first iterations of detailed
  routing;
* final-8: ``make signoff`` from a clean clone with an empty build folder, the release run.

final-7 B, route
----------------

The routing stage's global route ended at 351 overflow (run A: 377) in 15 min, on 297.5 mm
of wire. After the flow's repair on global-route parasitics the top stood at -182.1 ps of
setup on 39 endpoints (TNS -1.35 ns), 99 pins over the slew limit and hold met. The worst
path is a counter of the ring station:

.. code-block:: text

   Startpoint: u_ring_station.err_count[10]$_SDFFE_PN0P_
   Endpoint: u_ring_station.err_count[15]$_SDFFE_PN0P_
     3   17.57  225.57  153.48  792.43 ^ u_ring_station.err_count[10]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     2   16.03  309.97  148.27 1446.73 ^ _30420_/CON (HAxp5_ASAP7_75t_L)
     1   21.28  336.57  172.20 1706.89 ^ _29155_/Y (AND3x1_ASAP7_75t_R)
                               -182.13   slack (VIOLATED)

The worst slew pins were on nets of the same kind:

.. code-block:: text

   _30141_/B  873.82 ps: NAND2x1 at (9, 2) um, its sink at (94, 1) um
   _22807_/B  684.90 ps: HAxp5 at (26, 1) um, its sink at (8, 1) um
   _27750_/A2 596.76 ps: BUFx3 at (8, 63) um, 13 sinks from x 6 to 93 um in the south channel

On the placed database the ring station's registers stood 146 in the west column and 218 in
the two rows under the south quadrants (y below 3 um), which run along the whole die, and
the sequencer had 308 registers in the south channel, 266 in the north channel and 86 in the
north strip. The placer had strung the ring station along a strip two rows high, and its
nets ran up to 85 um along it on cells sized for a few um. The run was stopped in its first
iteration of detailed routing, since its timing already ruled it out.

final-8 C
---------

Commit 2918579 moves the south quadrants from 2.45 um to 1.35 um above the die's south edge
(``MXU_SOUTH_EDGE``), cuts the rows left under them east of the column and widens the channel
south of the stager from 6 to 7.1 um, still within 12 um (Floorplan page, Sizes). The
``core_clk`` pin follows the channel's middle (y 63.76 um).

On the placed top the ring station's 369 registers all stood in the column, and the
sequencer had 1,172 in the column, 388 in the south channel, 278 in the north channel, 164 in
the north strip and 103 in the channel between the south quadrants. The routing stage's
global route then ended at 175 overflow (final-7 B: 351) but took 30 min and 338.2 mm of
wire (+14%). After the repair the top stood at -201.2 ps on 373 endpoints (TNS -11.6 ns),
with 120 slew pins: the worst path is a sequencer register whose output the hold repair had
given a delay cell (HB4xp67) that drove 32 fF at 750 ps of slew. The ring station's counter
no longer misses. The tree stage's global route read the partitions 26 to 72 ps later than
its estimate (``u_quadrant2`` 577.0 ps routed, 504.7 ps placed) and balanced every group to
577.0 ps. Detailed routing began at 31,722 violations after its first iteration (run A:
24,358; final-6: 20,716).

The floorplan change went into the release run; whether its timing at global route is worse
than final-7 B's because of the change or of the denser channel's routes was not separated.

final-8, the release run
------------------------

A clean clone of commit 801171c with an empty build folder ran ``make signoff`` on 7
threads a level from 20:49 UTC. The partitions were built side by side from empty. Before
the top's flow began, the run was paused for 11 minutes (SIGSTOP on the parent make while
the partitions' last stage ran) and the checkout moved to commit 2918579, which changes only
the top's floorplan files and the Floorplan page; it was then stopped at the top's views and
started again at commit 0d110f4, which lets the partitions' sign-off runs go on beside the
top's flow (``make signoff``'s recipe). Every partition stage then read "inputs unchanged",
so the partitions are those of the first start, built from empty, and their stage inputs
are the same at 0d110f4.

Quadrant
~~~~~~~~

Unchanged flow; the same figures as final-7, to the digit (setup +27.1 ps at SS, hold +6.6 ps
at FF, power 27.6 mW, utilization 53.4%): ``SIGNOFF PASS``, 28 checks. Four of the
quadrant's own mutants survive, as in final-7; they are listed in the Design review page,
Surviving mutants, without analysis.

Stager
~~~~~~

Commit 801171c ends each chain on the flop of its clock nearest its ``scan_out`` pin (the
stitch log shows each chain's end 2.9 to 3.9 um from its pin, in place of flops 12.7 to
212.7 um away) and bounds the fanout at 32 in the repair after global routing. Detailed
routing reached 0 violations. Sign-off: ``SIGNOFF OPEN``, 26 checks passed, slack and
electrical open:

.. list-table::
   :header-rows: 1

   * - Stager, sign-off
     - final-7
     - final-8
   * - setup, internal, SS
     - met
     - -25.3 ps, 21 of 11,828 endpoints (``u_slice/turn_amount[1]`` to ``u_slice/l2w_slice[35]``)
   * - setup, outputs, SS
     - -21.4 ps (``scan_out[0]``), 3 endpoints
     - -12.1 ps (``q0_bc_b[10]``), 4 endpoints; no ``scan_out`` miss
   * - hold, FF
     - +5.4 ps
     - +4.5 ps
   * - slew pins over 0.32 ns (SS)
     - 19 (worst 0.3289 ns)
     - 5 (worst 0.3819 ns at ``u_port3/_1183_/B``)
   * - clock slew, worst
     - passes (figure not recorded)
     - 46.4 ps, passes
   * - power, workload
     - 42.8 mW
     - 42.8 mW

The chains' change did what it was for. The fanout bound cured the wide select net but cost
the internal path: the repair split ``turn_amount``'s inverted select into a chain of twelve
buffers one after the other (``load_slew8825`` to ``load_slew8678``, about 500 ps), where a
tree was wanted, and the path misses by 25.3 ps. The five slew pins sit on nets of about
130 um from x 57 to 77 um to ``u_port1``'s and ``u_port3``'s gates at x 188 to 191 um, each on
one BUFx5 or BUFx3 that the routed repair left. The next stager run takes the bound out and
splits that one net by placement instead.

Top
~~~

The top ran at commit 0d110f4 from synthesis on the release's partition views (flow of
2918579 for its files). Its tree stage took 14 min; on its global route the partitions read
461.3 to 475.2 ps at SS against 500.0 to 504.7 ps on the estimate, and every group was
balanced to that target. The routing stage's global route ended at 572 overflow in 16 min
(327.8 mm of wire), and its repair left -55.1 ps of setup on 16 endpoints (TNS -0.36 ns),
114 slew pins and hold met: the worst path is the sequencer's ``recent_load_buffer[0]`` to
``slot_mma_met[13]``.

Detailed routing with the flow's twenty iterations began at 27,075 violations after the
first and 12,338 after the second. At that pace it would not have ended within the session,
so the release run was stopped there (00:35 UTC), after the partitions' sign-off runs. In
parallel, the same global route's database was copied to a folder of its own and routed
with eight iterations (``DETAILED_ROUTE_END_ITERATION=8`` on the command line, the routing
stage's ORFS steps after the global route only), then taken through the final stage. Up to
the eighth iteration both routings gave the same counts, as the fixed thread count makes
them. The eight-iteration routing was made by hand, not by a goal of the Makefile, with
the release clone's routing stage called on the copied folder (``DONT_USE_CELLS`` as the
flow sets it):

.. code-block:: text

   cp -a BUILD/flow/mxu CAPPED/mxu   # after the routing stage's global route
   ln -s BUILD/flow/mxu_quadrant BUILD/flow/mxu_stager CAPPED/
   for stage in route final; do
     make -f $FLOW_HOME/Makefile -f flow/flow.mk FLOW_BUILD=CAPPED flow_level=mxu \
       DESIGN_CONFIG=flow/mxu/config.mk RESULTS_DIR=CAPPED/mxu LOG_DIR=CAPPED/mxu/logs \
       REPORTS_DIR=CAPPED/mxu/reports OBJECTS_DIR=CAPPED/mxu/objects NUM_CORES=7 \
       flow-stage flow_stage=$stage 'flow_steps.route=do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc' \
       DETAILED_ROUTE_END_ITERATION=8
   done

Its sign-off ran as ``signoff run signoff/mxu.toml --record -j 8 --out build/signoff/mxu
-D flow_build=CAPPED`` and the scripts with ``FLOW_BUILD=CAPPED``. The counts:

.. code-block:: text

   final-6:  20716  7484  6272  1803   874   541   428   346   290 ...
   final-7:  24358 11119  9194  4070  2924  2600  2123  1894  1639  1421  1142
   final-8:  27075 12338 11175  5190  3397  2596  2203  1878, 1475 after the last

Of the 1,475 markers left, 1,107 lie in the two channels beside the stager at x 60 to 80 um
(727 in the north channel, 380 in the south one), where the top's logic spilled from the
column is densest: 547 on M2, 414 on M3 and 300 on M4, mostly end-of-line keep-outs (600),
shorts (393) and spacing (206). The clock net with the most is
``clknet_0_clock_trunk_tap_c5_1_2_net`` (29). The top's figures below come from this
database, which is not a clean routing and goes into no release.

Sign-off of the top on the eight-iteration routing: ``SIGNOFF OPEN``, 22 passed; open
routing, drc, lvs, slack, clocks, electrical and levels (the stager's OPEN):

.. code-block:: text

   OPEN  slack   fail setup/func/SS: -0.120281 ns, u_sequencer.list_head[0][11] to
                 u_sequencer.u_line_check.line_high[13]; 170 of 6914 endpoints miss, by 4.666 ns in all
                 fail output_setup/func/SS: -0.011277 ns, u_ring_station.ring_register[13] to scan_out[2]
                 fail hold/func/FF: -0.000815 ns, l2r_rsp_data[121] to u_stager/l2r_rsp_data[121]
   OPEN  electrical  slew/func/SS: 204 pins over; worst _16889_/B 0.75 ns
   OPEN  clocks  port_skew/func/SS/core_clk: 0.053199 ns (at most 0.05), u_sequencer.cmd_ready
   OPEN  lvs     shorts: 92 shorts: VDD to VSS to _00446_ to _00612_, ...
   OPEN  drc     3 of 18 items passed; M4.W.3: 275 markers

Static drop 0.432% (limit 1.5%), power 161.3 mW for the whole design, the clock slew and
hold between the clocks pass. The top's drc run gave no note that it took the banks as their
LEF pins, although ``signoff/mxu.toml`` names the banks' LEF under ``[[macro]]``; all 275
``M4.W.3`` markers (352 marker shapes over the 98 windows) lie within 2.5 um of a bank's
outline, placed from each partition's origin and orientation. That measure is now the
project's stand-in check, ``make bank-markers`` (``scripts/bank_markers.tcl``), run on this
database after the session's sign-off run: it passes (all 352 marker shapes within 2.5 um of
one of the 12 banks) and fails on its bad case, a marker 65.8 um from every bank
(``make bank-markers-cases``).

The project's scripts on the same database (``FLOW_BUILD`` set to its folder):

* Flat timing: func at SS setup -120.3 ps (TNS -5.4 ns), and -72.7 ps on the scan link from
  ``u_quadrant1`` to ``u_quadrant2``; hold -8.0 ps at FF in both modes, from the sequencer's
  ``load_issued_high[8]`` into the stager's ``load_tile[0]``. Shift at SS passes.
* Clock table (``doc/clock_table.rst``, generated): skew 158.5 ps at SS and 103.6 ps at FF,
  worst sink 610.2 ps at SS, 28 budget misses. Partition pins at 259 ps (stager) and 333 to
  354 ps (quadrants); the stager's flops 240 to 310 ps after its pin (69.7 ps spread, budget
  40), the quadrants' 185 to 212 ps; the top's own flops 415 to 540 ps after the pin. The
  partitions' flops landed within about 70 ps of each other; the top's groups, balanced on
  the tree stage's global route, did not keep that balance once routed.
* Level reports: pass (hold buffers 1.22%, 3.00% and 4.62%; SLVT 24.98%, 15.10% and 11.03%;
  every channel within 12 um, the south one 7.18 um).
* Scan shift through every chain of every level, and its bad cases: pass.
* ``make handoff``: 27 files; LEF and netlist checks pass at all levels, the quadrant's timing
  views at all corners; the stager's views miss by up to 37.2 ps, the top's by up to 54.4 ps.
* ``make layout-view``: ``runs/mxu-final-8.png`` and ``runs/mxu_stager-final-8.png``.

Not run or not measured
~~~~~~~~~~~~~~~~~~~~~~~

* The top's detailed routing with the flow's twenty iterations did not finish; the
  eight-iteration database is no release candidate.
* ``signoff run --release`` was not run at any level: the top has no clean routed database
  and every level but the quadrant has open rows.
* ``make signoff`` did not run in one piece (see above).
* Whether final-8 C's worse timing at global route than final-7 B's came from the floorplan
  change or from its denser channels was not separated; the release run's top, with the
  same floorplan and the new stager views, stood at -55.1 ps there.
