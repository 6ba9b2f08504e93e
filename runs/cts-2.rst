cts-2: clock trees with HB delay cells, the top on trunks
========================================================

The partitions' clock trees of this run come from commit a907ee9, the
quadrant's with its 2.7 um grid (committed in 5f2d3fb) and the stager's with
its A SRAMs at the west end, and the top's from the same commit, built on timing views of the
partitions' clock tree databases (``FLOW_ABSTRACT_FROM=cts``) in a build
folder of its own, because the partitions' final databases were not ready.
Latencies include the partitions' 220 ps source latency.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - ``mxu_quadrant``
     - ``mxu_stager``
     - ``mxu``
   * - flops, min / mean / max (ps)
     - 407.9 / 423.6 / 437.9
     - 489.4 / 521.5 / 548.7
     - 507.1 / 545.7 / 607.2
   * - banks, mean (ps)
     - 382.3
     - 493.6
     -
   * - hold buffers
     - 301
     - 1,318 (3.51% of cell area)
     - 104
   * - setup slack after repair (ps)
     - +9.6
     - -15.6
     - -19.4

With the HB delay cells free, hold repair at the quadrant needed 301 cells
instead of 739, and at the stager 1,318 instead of 3,372 (8.04% of cell
area, over the limit, in the stager's first clock tree). The top's trunks
and delay buffers brought every partition's flops (pin arrival plus its
view's insertion) and the top's own within 17 ps of each other:

.. code-block:: text

   cts: balancing every group to 532.9 ps at slow
   cts: top flops at 543.3 ps
   cts: u_quadrant0 at 549.0 ps
   cts: u_quadrant1 at 535.8 ps
   cts: u_quadrant2 at 546.2 ps
   cts: u_quadrant3 at 532.5 ps
   cts: u_stager at 534.6 ps

The top's first attempt stopped in scan stitching: the resizer had put HB
delay cells at some ``scan_in`` ports, and the stitcher traced the
partitions' chains back only through buffers. It now traces through delay
cells too. HB cells as port buffers slow the top's port paths, so the top
should bar them, which needs a new synthesis of the top.
