final-14: the top's west pins in ordered groups, and a top routed from the mended RTL
=====================================================================================

This record holds the runs of one session, on the build folder of final-13 (R13), whose
partitions were kept: their inputs had not changed. Every flow run used 7 threads a level.

* X1: the top from its floorplan to the end of its routing stage with the west pins in ordered
  groups (commit ec38f67), in a folder of its own beside the main build;
* T14: ``make final-mxu FLOW_CORES=7`` in the project's checkout on the same commit, the top
  from its floorplan to GDS on R13's partitions, then the top's sign-off and the project's
  scripts;
* S1: the stager from its floorplan to GDS with each output port's cells in a band along its
  pin window, in a folder of its own (not committed; a candidate for the next stager run).

The west pins (X1)
------------------

R13's top routed badly: its routing stage's first global route overflowed by 353 and its
setup repair started at -379.4 ps on the sequencer's own paths (release run final-12 REL:
191 and -133.7 ps). The worst path of R13's routing stage ran from
``u_sequencer.u_line_check.line_low[1]`` to ``.matched`` through cells in the west column
(x 4 to 10 um) and in the channel north of the stager (x 42 to 69 um, y 108.5 um), with
716 ps of slew on a 17-load net and 536 ps on another. All of its 1,662 overflow at the end of
the stage was horizontal (M4 157, M6 185 at the first route), at x 10 to 40 um: the edges out
of the west column, where every east-west wire between the column and the logic that spills
into the channels crosses.

R13's pins on the west edge had been ordered by the pin placer from the first global
placement's cells (after P1's new start, a snapshot at overflow 0.248). The command word
stood in two clusters, ``cmd_data`` at y 50.1 to 60.5 um and at 109.5 to 148 um, interleaved
with tokens, ring and scan pins, and the logic behind it was pulled to both.
``flow/mxu/io.tcl`` now places the command port (``cmd_valid``, ``cmd_ready``,
``cmd_data[0]`` to ``[63]``), the tokens and the ring ports as three groups in bit order, in
bands of the west edge from the stager's level northward. The placer put the command group at
y 103.5 to 109.7 um, the tokens at 135.3 to 138.3 um and the ring at 147.5 to 148.2 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (pins by the placer)
     - X1 (ordered groups)
   * - worst slack after placement (ps)
     - +46.3
     - +40.3
   * - 30-iteration global-route probe of the placed top: overflow, wire (um)
     - 391, 310,755
     - 270, 293,613
   * - routing stage: first global route overflow, wire (um)
     - 353, 312,968
     - 205, 293,713
   * - clock groups after the balance (ps at SS)
     - 538.3 to 617.7
     - 500.7 to 544.8
   * - setup repair's start (ps, endpoints)
     - -379.4, 632
     - -172.6, 31
   * - setup repair's end (ps)
     - +0.1
     - +0.8

The probe is ``scripts/grt_probe.tcl`` with 30 iterations, on copies of each placed database.
At 4 threads, as CI runs it, the first three placement steps ran as at 7 (the same snapshot,
no divergence). X1 was stopped during its hold repair, since the main build (T14) ran the same
inputs and repeated its figures line for line.

The stager's port registers (S1, S2)
------------------------------------

R13's stager misses its output budget on four outputs (-45.2 ps) and its views read outputs
early: both come from long wires between the port registers' last buffers and their pins.
Reading R13's routed stager showed where they come from. The quadrant ports' registers were
drawn towards the SRAMs that feed them, so the two ports whose windows lie at the west end
(``u_port0`` and ``u_port2``, pins at x 43.3 to 78.2 um) had their registers' median at x 99
and 100 um and a tenth of them east of x 207 and 138 um; the east ports' registers stood at
their windows (median x 190 and 187 um, pins 170.8 to 205.7 um). ``q2_bc_b[30]`` is driven
from ``u_port2``'s inverter at x 210 um through a BUFx5 at x 162 um to its pin at x 54 um.
The L2 write port's address registers stood near x 110 um, 139 um from their pins on the
east edge; ``l2w_addr[45]``, the register of the clock slew row, is one of them.

S1 put each quadrant port's cells (972 to 981 cells, 160 um2 each) and the L2 write port's 300
address and data registers (109 um2) into inclusive regions along their pin windows, 12 um
deep and 6 um beyond the windows' ends, before the first placement
(``flow/mxu_stager/port_regions.tcl`` in a copy of the checkout, not committed). After
placement every port's registers stood at their window (``u_port0`` and ``u_port2`` median
x 63.7 and 62.2 um) and the worst setup was -3.4 ps (R13: +3.0 ps). The routing stage's
global route then failed on congestion (``GRT-0116``) after 1 h 20 min:

.. code-block:: text

   M4              259019        180009           69.50%            14 /  2 / 2151
   M6              205202        114908           56.00%             7 /  1 / 1101
   Total          1211259        727845           60.09%            35 / 13 / 4132
   [ERROR GRT-0116] Global routing finished with congestion.

4,029 of the 4,131 overflow lie at x 220 to 240 um, over the full height: between the B
operand's SRAMs and the east edge, where the L2 write port's region put its 300 registers in
the 12 um strip and all of their inputs had to pass the SRAMs' east edge. The quadrant ports'
regions left no overflow near their windows. S2 runs the same without the L2 write port's
region.

S2 stopped in detailed placement: after the cell flipping (``DPL-0020 Mirrored 2022
instances``) the placer's own check found eight cells of ``u_port1`` outside their region
(``DPL-0008 Region placement check failed (8)``, ``DPL-0033``). S1 had passed the same check.
No further stager run fitted this session, so the port regions stay out of the tree; what S1
showed is that the quadrant ports' registers can stand at their windows without congestion
there, and that the L2 write port's registers need another place than the strip beside the
B SRAMs.

The top on the mended RTL (T14)
-------------------------------

T14 ran the top from its floorplan (the pins changed its inputs; the partitions' stages and
views were unchanged) and repeated X1's placement, tree and routing stage line for line. The
routing stage took 33 minutes and ended at -300.9 ps (TNS -2.23 ns), after the repair had
reached +0.8 ps: the incremental global routes after the repair ended with congestion, and
the worst path then ran from ``l2r_rsp_data[120]`` through ``hold5452``, an ``HB4xp67`` delay
cell that the tree stage's hold repair had put beside the port's input buffer at x 138 um,
y 129 um, in the channel between the north quadrants, driving 34.5 fF of route down to the
stager's pin (829 ps of slew on global-route parasitics).

Detailed routing took 2 h 22 min; its markers after each pass:

.. code-block:: text

   30,004  12,260  9,983  3,925  2,648  2,232  1,754  1,606  1,322  1,066
      893     813    660    552    354    305    282    565    498    342
      325

about 1.6 to 3.4 times final-11 T7's count at each iteration. The final stage's repair, which
keeps every wire (mode ``continue``), took the 325 markers to 241 in ten iterations, and that
database went on. 190 of sign-off's 240 markers lie at x 0 to 40 um, y 100 to 120 um, beside
the stager's north-west corner and the mouth of the north channel, the place of REL's 29.

Sign-off of the top (``make signoff-mxu``, ``-j 8``, 31 minutes):

.. code-block:: text

   SIGNOFF OPEN mxu (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical, levels
   slack:      fail setup/func/SS: -0.27088 ns, l2r_rsp_data[120] to u_stager/l2r_rsp_data[120]; 210 of 6912 endpoints miss, by 7.11 ns in all
               fail setup/func/TT: -0.031334 ns, l2r_rsp_data[120] to u_stager/l2r_rsp_data[120]; 2 of 6912 endpoints miss
               fail output_setup/func/SS: -0.037362 ns, partition_rst_n$_DFF_PN0_/QN to tok_release[27]; 17 of 771 endpoints miss
   electrical: fail slew/func/SS: 224 pins over; worst hold5292/Y 0.6898 ns, hold5452/Y 0.6863 ns (at most 0.32)
               fail capacitance/func/SS: 2 pins over; worst hold5292/Y 28.71 fF (at most 23.04)
   lvs:        fail shorts: 36 shorts
   levels:     fail mxu_stager: build/signoff/mxu_stager/report.json says OPEN
   PASS  clocks       16 of 16 items passed

Hold is met at every corner (+10.6 ps at FF), the ``clocks`` group passes, and the static drop
is 0.433%; the whole design draws 160.9 mW in the workload. The run's pending rows were those
of the release run; they were brought to T14's figures after it (``signoff/pending``), and no
group's verdict rests on their wording.

The project's scripts on T14, one after the other beside the sign-off run:

.. code-block:: text

   flat timing: func slow FAIL (setup -358.0 ps, l2r_rsp_data[120] to u_stager/u_read/line_data[120]; hold +12.1 ps),
                func fast, shift slow, shift fast PASS (hold +6.5 ps at FF)
   clock table: PASS, 21 budget misses; skew 91.2 ps at SS and 79 ps at FF, insertion 593.0 ps at SS and 378 ps at FF
   level reports: PASS (top: hold buffers 5.21% of cell area, SLVT 12.53% of cells, channels within 12 um)
   scan shift: SCAN PASS at every level
   handoff: FAIL on the stager's views (outputs up to -33.7 ps at FF, as H1 of final-13) and the top's
            (setup at l2r_rsp_data[120] -90.9 ps at SS, hold at l2w_ready -59.7 ps, l2w_mask[18] -38.6 ps);
            every LEF and netlist check and the quadrant's views pass
   bank markers: PASS, all 380 M4.W.3 marker shapes of 98 windows within 2.5 um of one of 12 banks

The bad-case goals (``scan-cases``, ``pin-access-cases``, ``reports-cases``,
``handoff-cases``, ``bank-markers-cases``) were not run in this session; none of their inputs
changed. The clock table (``doc/clock_table.rst``) and the integration notes' budget table
now give T14's figures.

What T14 leaves, and the next steps it points to: the L2 read inputs' hold delay cells
stand at the wrong end of their routes, so an ECO on the routed database that moves each
one beside the stager's pin (the input buffer then drives the route) would address both the
setup miss and the two capacitance pins; the routing markers stay at the stager's
north-west corner; and the path from ``partition_rst_n``, now a register with an asynchronous
clear, through the pin gates misses the token outputs' budget by 37.4 ps.
