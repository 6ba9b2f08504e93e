final-2: the quadrant on its denser grid, the stager's and the top's routing
============================================================================

Quadrant
--------

The quadrant ran again from its floorplan with the 2.7 um M5 and M6 grid,
with the flow of commit 5f2d3fb (the grid) on a907ee9. Its route stage stopped after detailed routing on a
failed rename of the router's log (``mv: cannot stat
.../5_2_route.tmp.log``), because a second make of the same stage had run in
the same folder at the same time. The routed database was complete; the
remaining route steps (fill, copy of the database and constraints) were run
by hand, and the stage's stamp written from its recorded inputs, so that
``make final-mxu_quadrant`` then went on from the route.

``make signoff-mxu_quadrant`` then gave ``SIGNOFF OPEN``: 26 checks passed
and the static drop on VSS, 0.573% against 0.5% at a bank's clock buffer,
is the one miss (listed in ``signoff/pending``). The drop on VDD passes.
The scan shift simulation passed through all eight chains of the final
netlist.

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 424 s
           fail drop/VSS: 0.57314 % (at most 0.5), 4.01 mV at bank_clock_buffer_1 (48.924, 53.46)
           note: static, with ideal supplies: VDD over its 21 pin shapes on M6; VSS over its 21 pin shapes on M6
   SIGNOFF OPEN mxu_quadrant (not signed off): 26 passed; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - final-1, 5.4 um grid
     - final-2, 2.7 um grid
   * - setup slack (ps)
     - +15.0
     - +14.0
   * - hold slack (ps)
     - +5.4
     - +5.7
   * - static IR drop, VDD / VSS
     - 1.40% / 1.47%
     - under 0.5% / 0.573%
   * - power, workload (mW)
     - 27.6
     - 27.6
   * - hold buffers, SLVT, utilization
     - 1.15%, 25.0%, 53.4%
     - 1.16%, 25.0%, 53.4%
   * - signal wire length (um)
     - 98,147
     - 99,329

Stager
------

The stager's global routing converged at the 10% derating (route-1), but
detailed routing on 7 threads did not: after 1 hour 40 minutes it was in its
fourth iteration, and it was stopped there to land this state.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18852.
   [INFO DRT-0199]   Number of violations = 5436.
   [INFO DRT-0199]   Number of violations = 4488.

M2 and M4 run at 51% and 56% of their derated capacity over the whole
stager, and the cut past the keep-out carries the A pair's traffic. The next
step is to take that traffic off the cut (the A pair east of the keep-out
again, with the L2 read capture and the writer beside it, and the west
quadrants' store path routed through the channel north of the stager), not
to derate further.

Top
---

The top's global routing, on the databases of cts-2, iterated without
converging and was stopped. A global route of its own with the clock nets'
rules taken off and three iterations gave:

.. code-block:: text

   M2              203562        133377           65.52%             7 /  1 / 25544
   M3              256817        168522           65.62%             1 /  7 / 57683
   M5              179930         53869           29.94%             1 /  6 / 13142
   Total          1088539        512568           47.09%            22 / 21 / 112262

The overflow lies over the whole north half of the die, over the quadrants
as well as the channels. The partitions' abstracts (``flow/mxu/abstract.tcl``)
close M1 to M6 over the whole outline, over their own pin shapes too, so
every gcell at a partition pin has no capacity left, and global routing
counts each of the hop's wires there as overflow. The abstracts need the
obstruction pulled back from the pin edges on the pin layers, so that the
top's wires can reach the pins from the channels.
