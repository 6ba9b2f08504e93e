route-1: first routing of the partitions
========================================

The quadrant was routed from its cts-1 database (commit 959b3be, 4 threads)
and taken to GDS in a folder of its own, then through a full ``signoff
run`` (run signoff-1). Detailed routing took 67 minutes; global routing had
no overflow, with M2 at 38% and M5 at 4%.

The stager's global routing did not converge. It went through its 30 extra
iterations, then began to drop the clock nets' non-default rules one by one
and start again, and was stopped. A separate global route with the rules
taken off and three iterations showed where:

.. code-block:: text

   M2              212990        127408           59.82%             6 /  0 / 2996
   M4              236929        145421           61.38%             6 /  0 / 4516
   Total          1147910        537658           46.84%            17 / 12 / 8445

Binned in 10 um columns, almost all of the overflow lay between x 100 and
120 um, over the A SRAM pair. An upright SRAM leaves only 7.4 um of the
stager's height to M2 and M4, and the pair stood in the middle, under the L2
read data (captured west of the pair, written east of it), the west
quadrants' store data and the writer's output. The A pair moved to the
stager's west end (commit b936a3b), where only the west port crosses it,
as the L2 write port crosses the B pair.

Detailed routing at 4 threads was too slow for the schedule, so every level
now runs on 7 threads (``FLOW_CORES``), two levels side by side.

route-2: the stager's keep-out cut
----------------------------------

With the A pair at the west end, the stager's global routing overflowed
again, by 2,331 instead of 8,445, now in the 10 um columns at x 70 to 100 um,
over the whole height: the keep-out closes M1 to M6 over 15 of the 40.5 um
there, and the A pair's traffic to the L2 read port and the east quadrants
crosses it.

.. code-block:: text

   M2              212290        125638           59.18%             5 /  0 / 1218
   M4              236557        155205           65.61%             6 /  0 / 862
   Total          1146324        547105           47.73%            14 / 11 / 2331

The stager's pre-route hook derates M2 to M6 by 10% instead of the platform's
25% (``flow/mxu_stager/route.tcl``). The same three-iteration global route
then left 39, and the flow's own global route converged with no overflow at
51% on M2, 56% on M4 and 51% on M6.
