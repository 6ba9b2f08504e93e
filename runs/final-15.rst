final-15: port registers at their windows, hold cells at the partition pins, the pin gates' own registers
==========================================================================================================

This record holds the runs of one session on the build folder of final-14, whose quadrant was
kept: its inputs had not changed. It answers the figures by which the layout of the mended RTL
(final-13 R13, final-14 T14) fell behind the release run's (final-12 REL, commit 2df7637).
Every flow run used 7 threads a level unless it says otherwise.

* S3 and S4: the stager from its floorplan with every cell of each quadrant port in a band at
  its pin window, and the L2 write port's address registers (S3) or all its registers (S4) in
  boxes at the east end; S4 in a folder of its own;
* S5: the stager in the project's checkout with only each quadrant port's output registers in
  its band and all the L2 write port's registers in the channels north and south of the B
  SRAMs (``make final-mxu_stager FLOW_CORES=7``), stopped in detailed routing;
* S6: as S5 with only the write port's address registers in a box, stopped at its placement;
* S7: the stager from its floorplan with no regions, each output register moved beside its
  pin after the global placement, in a folder of its own;
* T1, T2 and T3: the top on R13's partitions in folders of their own, on 4 threads, to judge
  the new RTL, the command pins and the hold cell moves at the tree stage and the first
  global route;
* T15: ``make final-mxu FLOW_CORES=7`` in the project's checkout on S5's stager, then the top's
  sign-off and the project's scripts.

None of these runs reached GDS, so no level has a new sign-off from them; the current sign-off
figures stay those of final-13 R13 and final-14 T14. The targets that this record works
towards are the release run's figures (final-12 REL) where the mended RTL's layout fell
behind them, while keeping what R13 and T14 improved.

The stager's port registers (S3 to S6)
--------------------------------------

In R13 the registers of the west quadrant ports stood with their medians at x 99 and 100 um
against pins at x 43.3 to 78.2 um, and the L2 write port's address registers near x 110 um,
139 um from their pins on the east edge. ``flow/mxu_stager/port_regions.tcl`` (commit
ab43ace) gives each port an inclusive region at its pin window before the first placement.
The trials that led to it, in order:

* Boxes 12 um deep from the pin extent, not cut to the row grid: the legaliser's final region
  check failed after its improvement passes (DPL-0008, 8 cells of ``u_port1``; final-14 S2).
  The boxes are now cut to whole rows and sites.
* S3 (every cell of each quadrant port in its band, the write port's 43 address registers in
  a box of 200 um2 south of the B SRAMs) and the first S4 (every write port register, boxes of
  191 and 200 um2): global placement diverged in the write port's region (GPL-0305). The
  placer took 218.9 um2 of fixed cells, the core's taps and end caps, off every region's
  area, so that the 200 um2 box read a utilization of -77%. The boxes now reach over the
  SRAMs' ends (x 212.5 to 247.9 um, y 0.54 to 10 and 30.5 to 39.96 um, over 300 um2 each).
* S3 and S4 again: placement passed (worst +18.6 and +5.3 ps, no port output among the worst
  paths), but S4's first global route read 434,012 um of wire against R13's 360,497 um and
  overflowed by 38 at x 144 to 160 um, in the stager's middle, under the read window, and the
  stage stopped (GRT-0116). S3 was still in its overflow iterations after 28 when it was
  stopped. With every cell of a port in its band, the port's logic and its input registers
  (about 730 of its 972 cells) were drawn to the window with the 243 output registers.
* S5 (commit ab43ace): only each quadrant port's 243 output registers, each with the
  inverter between it and its pin (486 cells a port), in its band, and all 300 registers of
  the write port in the channel nearer their pins (153 north, 147 south).
* S6: as S5 with only the write port's address registers in a box; stopped at its global
  route once S5's had passed (placement: worst +7.2 ps).

.. list-table:: The stager, R13 against S5
   :header-rows: 1

   * - Figure
     - R13
     - S5
   * - worst slack after placement (ps)
     - +3.0 (``l2w_ready`` into ``u_slice``); three port outputs among the eight worst
     - +1.7 (``l2w_ready`` into ``u_slice``); no port output among the eight worst
   * - flops' clock arrival at the tree stage, SS (ps)
     - 453.9 / 485.5 / 517.4
     - 453.7 / 486.9 / 512.3
   * - first global route: overflow, wire (um), usage
     - 0, 360,497, 44.9%
     - 0, 406,563, 50.5%
   * - detailed routing, markers after each iteration
     - 21,346, 5,732, 4,602, 519, 140, 65, 19, 15, 15, 0 (62 min)
     - 36,110, 16,562, 14,476, 6,312, 3,908, 2,848, 2,111, 1,814, 1,433, 1,191, 807, 620,
       561, 470, 392, 366, 351, 353, 291, 268 (about 3 h 40 min for these twenty; stopped)

S5 costs 13% more wire, and its detailed routing converges far more slowly: after iteration 5 (the router counts from 0) the markers lay at x 140 to 200 um, y 10 to 30 um (the report of that iteration),
between the bands of the two east ports and under the L2 read window, where the read data
from the north edge, the slice and the B operand's data to the west ports cross. After iteration
15 (the report of that iteration) 239 of its 366 markers lay at x 140 to 160 um, y 10
to 30 um, 99 of them on M3 (176 on M3 in all), the shorts mostly between L2 read data nets (``l2r_rsp_data``), whose
wires come down from the north edge's read window to the read unit's registers. S5 has no final database, views or sign-off.

The top (T1 to T4)
------------------

The top's runs used R13's partitions and 4 threads each, in folders of their own.

T1 synthesized the top with the pin gates' own reset registers (commit cb51d18): the netlist
holds ``partition_rst_n`` and ``gate_rst_n[0]`` to ``[2]``, four DFFASRHQNx1 with the same D and
clear. Without the keep attribute Yosys merges equal registers into one (checked on a small
case of two copies). T1 was stopped at its tree stage once T2 began.

T2 added the command word spread over y 69.56 to 98.81 um and ``flow/mxu/hold_cells.tcl``
moving every hold chain whose output wire exceeded 25 um. The tree stage moved 214 chains,
then 3, 1 and 1, and ended at setup +2.84 ps and hold +18.81 ps on placement parasitics. The
routing stage's first global route did not overflow (309,709 um; T14: 205 overflow at
293,713 um), but after its slew repair (478 buffers on 217 nets) the legaliser found no site
for 18 cells in the die's north-west corner (DPL-0036): 223 hold cells stood there, at 86% of
the area of x 0 to 12 um, y 160 to 176.7 um (T14: 51 cells, 70%), the delay cells of the ring
station's scan links that the mover had brought to their loads.

T3 moved only the chains between a top input and a partition pin: 210 chains, then 2 and 0.
Its first global route overflowed by 268 (maximum 9 a tile), along the west column's east
edge at x 10 to 30 um, and the legaliser failed again on 18 cells in the same corner: the
corner held the same 223 hold cells, so the tree stage's hold repair, not the mover, puts
them there.

T4 restarted T3's routing stage with the legaliser's reach raised to 100 x 40 um in that
stage (``MXU_ROUTE_PLACE_REACH``, commit 3fc6fd8). It legalised, with one cell moved 62.8 um;
the setup repair ended at +0.7 ps and hold at +19.9 ps on the global route. No hold cell on
an L2 input drives more than 30 um; 15 delay cells of the ring station's scan links do (T14:
50, 44 of them on the L2 inputs, at up to 69.9 um).

Why S5 routes slowly
--------------------

The region boxes keep every other cell out, though they are inclusive. In S5's placed
database the four quadrant port bands (2,227 um2) hold their 1,944 member cells (397 um2,
18% of the bands) and no other cell; in R13's, the same boxes held 7,223 cells of 1,054 um2.
About 650 um2 of logic was pushed out of the bands into the rest of the stager, and the cells
in x 140 to 160 um, y 10 to 30 um, where S5's markers gather, rose from about 970 to about
1,430 (operand writers 422 and 450 against 317 and 289, slice 296 against 184). A band sized
to its members (about 4 um deep at 60%) would give that area back, but a box of under 219 um2
plus its cells makes the global placer diverge (GPL-0305, above); the next trial must either
keep the bands long and shallow above that size, or hold the registers at the window by
another means.

Registers moved instead of regions (S7)
---------------------------------------

S7 keeps the floorplan of R13 (no regions) and, after the global placement, moves each
register of a quadrant port or of the L2 write port that drives an output pin, with the
single-input cells between it and the pin (its inverter and the port buffer), to that pin:
three rows in from the north or south edge, or 3 um in from the east edge. The legaliser then
places them among the other cells. S7 ran a trial copy of the hook in a folder of its own;
commit 4dbbf72 holds the same moves (1,271 registers and 3,820 cells on R13's global
placement, as in the trial) with the project's comments and settings
(``flow/mxu_stager/port_moves.tcl``, ``MXU_PORT_MOVE_ROWS`` and ``MXU_PORT_MOVE_EAST``), so
the main build has not yet run it.

.. list-table:: The stager, R13, S5 and S7
   :header-rows: 1

   * - Figure
     - R13
     - S5 (regions)
     - S7 (moves)
   * - ``u_port0`` and ``u_port2`` ``bc_b`` registers, x (um), pins at 50.7 to 57.9
     - 116.9 to 216.4 (median 206.3); 49.6 to 212.6 (median 105.6)
     - in the bands
     - 48.1 to 58.9 (median 53.1); 48.2 to 58.1 (median 53.1)
   * - L2 write port's address registers, x (um), pins at 248.8
     - 110.4 to 244.9
     - in the box
     - 242.2 to 246.5
   * - other cells in the quadrant port bands' boxes
     - 7,223 (1,054 um2)
     - 0
     - 7,996 (1,197 um2)
   * - worst slack after placement (ps)
     - +3.0
     - +1.7
     - +2.9, no port output among the worst eight
   * - legaliser's moves (um, mean and largest)
     - 
     - 
     - 0.7, 11.1
   * - flops' clock arrival at the tree stage, SS (ps)
     - 453.9 / 485.5 / 517.4
     - 453.7 / 486.9 / 512.3
     - 460.1 / 477.0 / 491.1
   * - first global route: overflow, wire (um), usage
     - 0, 360,497, 44.9%
     - 0, 406,563, 50.5%
     - 0, 373,944, 46.6%
   * - detailed routing, markers after each iteration
     - 21,346, 5,732, 4,602, 519, 140, 65, 19, 15, 15, 0
     - 36,110 ... 366, 351, 353, 291, 268 after twenty (stopped)
     - 24,870, 7,670, then still routing when this work was landed

S5 was stopped after its twentieth iteration once S7 had passed its global route.

Not done
--------

The top was not built on a new stager, and no level was signed off from this record's runs:
neither S5 nor S7 reached GDS within the session. None of the release run's figures that the
mended RTL's layout lost is yet won back in a signed-off layout, and sign-off, flat timing,
the clock table, the hand-off views and the other scripts were not run on new databases.
Next: the stager's flow of commit 4dbbf72 to the end in the project's checkout and its
sign-off, the top on it, the top's sign-off and every script. Open as well: whether the tree
stage's hold repair's delay cells on the ring station's scan links belong in the die's
north-west corner at all.
