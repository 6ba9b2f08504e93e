final-3: the quadrant signed off, the stager's detailed routing, the top's abstracts
===================================================================================

Quadrant
--------

Run final-2 left one miss: the static drop on VSS, 0.573% against 0.5%, at a bank's clock
buffer. The buffer and its twin stood at the end of the rows west of bank 0, on the VSS rail
that their two rows share. With an M5 offset of 0.3 um the nearest VSS and VDD straps fell
into the bank's halo, where the rails end, so that rail's last via stood 2.07 um from its end
(read from the final database). An offset of 1.9 um puts a VSS and VDD pair 0.07 um inside the
rails' ends there (``flow/mxu_quadrant/pdn.tcl``). The quadrant ran again from its floorplan
with the flow of commit 68cc29f, routed to 0 violations in 65 minutes on 7 threads, and
``make signoff-mxu_quadrant`` gave:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 781 s
   SIGNOFF PASS mxu_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first signoff run of this database failed only on the pending row of the old miss
("nothing fails under the pending row mxu_quadrant:ir:drop/VSS: remove the row"); the row was
removed and the run repeated. ``make scan-shift-mxu_quadrant`` passed through all eight chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-2
     - final-3
   * - setup slack (ps)
     - +14.0
     - +27.1
   * - hold slack (ps)
     - +5.7
     - +6.6
   * - static IR drop, worst of VDD and VSS
     - 0.573% (VSS)
     - 0.368% (2.58 mV, at bank 0's supply pins)
   * - power, workload (mW)
     - 27.6
     - 27.6
   * - hold buffers, SLVT, utilization
     - 1.16%, 25.0%, 53.4%
     - 1.22%, 24.98%, 53.4%
   * - signal wire length (um)
     - 99,329
     - 100,811

Stager
------

The stager's clock tree ran again (the scan stitcher of commit a907ee9 had changed), with the
same placement as cts-2, then global routing at the 10% derating and detailed routing on 7
threads. Detailed routing gives the same counts as in final-2 through its third iteration and
then goes on falling, at ten to thirty minutes an iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18852.
   [INFO DRT-0199]   Number of violations = 5436.
   [INFO DRT-0199]   Number of violations = 4488.
   [INFO DRT-0199]   Number of violations = 1241.
   [INFO DRT-0199]   Number of violations = 922.
   [INFO DRT-0199]   Number of violations = 788.
   [INFO DRT-0199]   Number of violations = 656.
   [INFO DRT-0199]   Number of violations = 579.
   [INFO DRT-0199]   Number of violations = 568.
   [INFO DRT-0199]   Number of violations = 534.
   [INFO DRT-0199]   Number of violations = 472.

The fall slows to tens of violations an iteration from the eighth on. The router writes its
violation report only when it ends, so where the last ones lie was not read; the run was
stopped in its twelfth iteration to commit this state, so the stager has no routed database, no
GDS and no sign-off run. The earlier diagnosis stands (route-1): the keep-out closes M1 to M6
over 15 of the stager's 40.5 um, and the A pair's traffic to the L2 read port and the east
quadrants crosses that cut, at 51% to 56% use of M2 and M4 over the whole stager. A next run
should end the router after a fixed number of iterations with a violation report
(``-drc_report_iter_step``), to see where the remaining violations lie before the floorplan
of the A pair is changed.

Top
---

The top's global routing overflowed by 112,262 in final-2. Three causes came out in turn, each
found on the top's own databases or on a probe, and each fixed before the next showed.

1. The abstracts closed the partitions' pins. ``flow/mxu/abstract.tcl`` now cuts a window out
   of each layer's cover at every signal pin. Global routing on the clock tree database with
   those windows (two pitches wide, on the pin's layer and the one above, see 2) and 15
   congestion iterations still overflowed by 97,666, nearly all on M3 and M5 over the
   quadrants and the stager.
2. The detailed router's pin access, which the flow's global route step runs first, stopped:

   .. code-block:: text

      [ERROR DRT-0073] No access point for u_stager/cfg_rd_limit[0] (mxu_stager).

   The router reaches a block's pin only by a via onto it, and the platform gives an
   obstruction the wide-metal spacing of 72 nm (``USEMINSPACING OBS OFF``), so windows of one
   pitch on the pin's layer left no legal via. A small block with the stager's abstract alone
   and a net on each pin reproduced the stop; with windows of two pitches on the pin's layer
   and the layer above, all 2,346 of its signal pins and all 329 of the quadrant's are
   reached. That probe is now ``scripts/pin_access.tcl``, run by ``make views-LEVEL``, and
   ``make pin-access-cases`` fails it on windows of one pitch. The windows rest on the
   partition's router keeping other nets out of them. A one-off reading of the quadrant's
   final DEF (a script outside the repository) found no wire segment of another net inside
   its 329 windows on M3 and M4; it read the segments' centre lines only, not vias or wire
   ends, and the stager has no final layout to read.
3. The guides showed the L2 read bus and the other vertical nets on M3 and M5 over the
   quadrants, and hardly any M7 (9% used). A probe with one quadrant's abstract and forty nets
   from the north to the south edge routed them round the quadrant. With the abstract's M6
   cover removed they went straight over it on M7, and still did with the same M6 cover as a
   routing obstruction of the block instead of the abstract's: global routing closes the layer
   above a block's highest closed layer. The abstracts now stop at M5, and the top closes M6
   over each partition after its grid (``flow/mxu/partition_m6.tcl``).

With all three fixes, on the top's clock tree database (partition views: the quadrant's from
final-3, the stager's from its clock tree stage), a global route of three congestion
iterations with the clock nets' rules taken off gave:

.. code-block:: text

   M3              253958         99675           39.25%             1 /  3 /  8
   M4              198277         84449           42.59%             5 /  0 / 2813
   M5              179854         37442           20.82%             1 /  4 /  9
   M6              114152         73352           64.26%             4 /  0 / 26989
   M7             1095282        111278           10.16%             2 /  6 / 894
   Total          2045109        507609           24.82%            17 / 13 / 31841

M7 now carries the vertical traffic over the partitions. The rest is horizontal, over
``u_quadrant0`` and the west half of the stager (x 0 to 80 um), on nets of the top's own
logic: the top has no horizontal layer over a partition, and its cells (2,600 um2 with the
port and repair buffers) spread from the west column along the whole channel north of the
stager and the north strip (picture ``runs/mxu-place-3.png``). The flow's own global route ran
its 30 congestion iterations without converging, began to take the clock nets' rules off, and
was stopped. The top also got BUFx4 port buffers (``BUFFER_PORTS_ARGS``; ``buffer_ports`` had
taken HB3xp67 delay cells) and its L2 read pins from 24 um west of the stager's read window
to its east end.

The top's logic then moved closer to the west column: with a placement density of 0.8
instead of 0.55 it no longer spreads along the whole north channel and strip
(``runs/mxu-place-4.png``). The same three-iteration global route, on the placed databases:

.. list-table::
   :header-rows: 1

   * - Placement density
     - Overflow
     - Wire length (mm)
   * - 0.55 (flow of 7a81bfb)
     - 28,387 (M6 24,402, M4 2,221)
     - 324.7
   * - 0.8 (flow of 3d49210)
     - 16,571 (M6 14,547, M4 1,115)
     - 252.3

The top then ran again to its clock tree with the flow of 3d49210 (partition views as above).
Its own timing after the tree, on placement parasitics: worst setup slack +2.1 ps, hold
+10.1 ps. Its core_clk reaches the quadrants' pins at 318 to 336 ps and the stager's at 165 ps
(SS), and its own flops at 494 to 593 ps (mean 521). The three-iteration global route on that
database:

.. code-block:: text

   M4              198277         53509           26.99%             5 /  0 / 1139
   M6              114152         46683           40.90%             5 /  0 / 17747
   M7             1095282         94913            8.67%             1 /  3 / 403
   Total          2044958        387993           18.97%            17 /  5 / 19952

Binned by region (on the placed database), the overflow lies over the west ends of
``u_quadrant0``, ``u_quadrant2`` and the stager (x 10 to 90 um): nets of the top's own logic
between the west column and the west ends of the channels and strips, which have no
horizontal layer between them but the channels' and strips' own. The flow's global route of
this database was still iterating when the run was stopped to commit this state. The top has
no routed database, no GDS and no sign-off run.
