final-11: the release run, the stager's leaves hung from their nearest branch, the top's column
=================================================================================================

This record holds the runs of one session. Every flow run used 7 threads a level but the
top's placement trials X1 to X3 (4 threads) and X4 (6 threads); a result repeats exactly only
at its own thread count.

* REL: ``make signoff`` from a clean clone of commit 9804f26 with an empty build folder, in one
  piece (``make signoff FLOW_CORES=7 SIGNOFF_SIDE_CORES=2``), then ``signoff run ... --release``
  on the partitions of that build;
* S6: the stager from its tree stage on, with its moved leaf buffers hung from their nearest
  branch buffer (commit 66c1772), in the main build folder, then its views and its sign-off;
  S6C: the sign-off's ``clocks`` group alone on S6, with the pending row taken off;
* X1 to X4: the top alone on the main build's partitions, in folders of their own, to judge
  the top's placement density and a strip of the column kept free of cells;
* T7: the top on S6's views, in the main build folder.

Release run (REL)
-----------------

The clone of commit 9804f26 began at 13:46 UTC with an empty build folder. The quadrant and
the stager were built side by side, each on 7 threads; the stager's flow finished at 15:10,
and the top's flow began at 15:13 while the partitions' sign-off runs went on at 2 jobs each.

.. code-block:: text

   SIGNOFF PASS mxu_quadrant: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mxu_stager (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The stager repeated final-10 S5 exactly (same flow inputs, 7 threads): setup -18.3 ps inside
(``l2r_rsp_valid`` to ``u_read/line_valid``), -15.0 ps on four outputs, hold +6.6 ps, port skew
52.4 ps against 50, four slew pins (worst 0.360 ns), 0 routing markers after detailed
routing, cell area 3,861.2 um2, 43.1 mW. Under a full ``make signoff`` the port skew shows as
open under its pending row; S5's own run, made before that row was written, had failed it.

Top in REL (on S5's views, density 0.88, the routing stage's balance of cddad82):

.. code-block:: text

   Total          2320249        427212           18.41%             7 /  0 / 167
   route balance 1: groups from 422.6 to 621.1 ps at slow, target 550.2 ps (latest partition)
   route balance 2: groups from 521.3 to 591.8 ps at slow, target 550.2 ps (latest partition)
   route balance 3: groups from 522.3 to 579.9 ps at slow, target 550.2 ps (latest partition)
   route balance 4: groups from 506.3 to 579.9 ps at slow, target 550.2 ps (latest partition)
   route balance 5: groups from 505.3 to 561.4 ps at slow, target 550.2 ps (latest partition)

Detailed routing: 26,785, 11,653, 9,399, 3,334, 2,167, 1,552, 1,296, 1,135, 1,033, 972, 691,
611, 526, 393, 315, 271 and 266 in sixteen iterations; the seventeenth rose to 2,015 and the
eighteenth, which took about an hour, to 1,293. The run's iteration-15 report held 271
markers, 247 of them at x 0 to 20 um (158 at y 60 to 80 um, beside the stager's south-west
corner and the south channel's mouth; 56 at y 80 to 100 um; 33 at y 100 to 120 um): 97 shorts,
86 end-of-line keep-outs, 54 spacing, on M4 (73), M2 (64), M3 (61) and M6 (42).

Setup after the routing stage's repair stood at -58.9 ps at SS (``u_stager/l2r_rsp_valid``,
39 endpoints; T6: -12.1 ps), and the clock groups at 507.6 to 579.5 ps at the stage's end.
When the session's work was landed the top's detailed routing was in its nineteenth iteration;
the run was then ended with the session, so REL has no final stage for the top, no top
sign-off, no run of the project's scripts and no hand-off views. It is not a release.

``--release`` on the partitions of REL (``signoff run signoff/LEVEL.toml --release -j 2``):

.. code-block:: text

   SIGNOFF PASS mxu_quadrant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mxu_stager (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The stager fails the release bars on the three groups that its pending rows hold open.

Stager: leaves hung from their nearest branch (S6)
---------------------------------------------------

S5's port skew (52.4 ps at SS, three registers of ``u_port2``) came from one leaf. Read on S5's
routed database, the gated ``beat_clk`` tree of ``u_port2`` stood as:

.. code-block:: text

   u_port2/u_beat_gate/u_cell ICGx3_ASAP7_75t_L at (173.0, 3.8)
     clkbuf_0_u_port2\/beat_clk BUFx8_ASAP7_75t_L at (173.0, 3.5)
       clkbuf_1_1_0_u_port2\/beat_clk BUFx12_ASAP7_75t_L at (206.9, 2.7)
         clkbuf_2_3__f_u_port2\/beat_clk BUFx8_ASAP7_75t_L at (236.3, 1.6) 11 sinks centroid (236.3,1.9)
         clkbuf_2_2__f_u_port2\/beat_clk BUFx8_ASAP7_75t_L at (234.1, 1.1) 9 sinks centroid (234.1,1.5)
       clkbuf_1_0_0_u_port2\/beat_clk BUFx12_ASAP7_75t_L at (138.3, 3.8)
         clkbuf_2_1__f_u_port2\/beat_clk BUFx8_ASAP7_75t_L at (107.1, 4.9) 8 sinks centroid (107.1,5.1)
         clkbuf_2_0__f_u_port2\/beat_clk BUFx8_ASAP7_75t_L at (215.0, 1.4) 7 sinks centroid (215.0,1.9)

The tree builder had hung the leaf of the registers at x 215 um from the west branch buffer
(x 138.3 um); moved to its registers by final-10's step, the leaf sat at the end of a 77 um
wire, and its stage took 60.1 ps at SS in sign-off's path to ``u_port2/bc_b[54]``. Commit
66c1772 hangs each moved leaf from the buffer nearest to it among those driven by its parent's
own driver, when that is more than 15 um nearer. On S5's tree database it rehung five leaves
(three of ``u_port3``, one of ``u_port2``, one of ``u_port0``); on placement parasitics the
port registers' latest arrival went from 552.2 to 528.1 ps (mean 510.5 ps). In S6's tree stage
the flops spread over 470.0 to 523.7 ps at SS (S5: 470.0 to 538.7).

S6 routed globally with no overflow at +11.1 ps after the repairs (S5: +20.1), and detailed
routing ended at 0. Sign-off (``make signoff-mxu_stager``):

.. code-block:: text

   SIGNOFF FAIL mxu_stager (not signed off): 25 passed; failed: clocks; open: slack, electrical
   clocks:     fail pending/* nothing fails under the pending row mxu_stager:clocks: remove the row
   slack:      fail setup/func/SS -0.016886 ns (at least 0), l2w_ready to u_slice/store_count[1]$_SDFF_PN0_/D; 10 of 11822 endpoints miss, by 0.06752 ns in all
               fail output_setup/func/SS -0.008318 ns (at least 0), u_port0/bc_b[10]$_DFF_P_/QN to q0_bc_b[10]; 8 of 1394 endpoints miss, by 0.03063 ns in all
   electrical: fail slew/func/SS 4 pins over; worst wire8211/A 0.3346 ns (at most 0.32), wire8212/Y 0.3339 ns (at most 0.32)

Port skew 32.1 ps (S5: 52.4), clock skew 54.8 ps (S5: 73.4), hold +5.7 ps, cell area
3,857.8 um2, 43.1 mW. The pending row ``mxu_stager:clocks`` is taken off; with it gone, the
``clocks`` group alone (S6C, ``--only clocks``) passed its 10 items. The stager stays
``SIGNOFF OPEN`` on slack and electrical: the internal miss moved from ``l2r_rsp_valid`` to
``l2w_ready`` (both inputs at their budget), the output miss halved, and the four slew pins
are now a long-wire repeater pair's.

``runs/mxu_stager-final-11.png`` is S6's routed stager, drawn by ``make
build/flow/pictures/mxu_stager-view.png`` (``scripts/layout_view.py``) without the supply
grid: the banks, the keep-out and the clock nets.

Top: the column's overflow (X1 to X4)
-------------------------------------

Read on X1 (the top placed at 0.88 on the main build's partitions, a ten-iteration global
route of ``scripts/grt_probe.tcl``): every overflowing gcell lay at x 10 to 20 um, within
4 um east of the column's edge, 145 gcells, most beside the stager (y 60 to 110 um). Of the
25 nets on the gcells with no capacity at y 70 to 105 um, 16 end on the stager's west pins
(``ld_addr``, ``mma_a_loads``, ``mma_b_loads``, ``st_addr``, ``scan_out``), whose drivers
stood in the north channel, and the guide of one other (``_02041_``, from x 10.3 um at y 99 um
to the north channel) climbed to M7 over the stager's west end through M6 segments on the
stager's M6 cover. The stager has 179 pins on that edge, on M4 and M6 at about 0.43 um on each
layer.

.. list-table::
   :header-rows: 1

   * - Trial
     - Density
     - Column strip
     - Overflow, ten-iteration probe at placement
     - Overflow, the flow's first global route
   * - X1
     - 0.88
     - none
     - 319 (wire 231,141 um)
     - 
   * - X2
     - 0.94
     - none
     - 215 (wire 223,907 um)
     - 
   * - X3
     - 0.94
     - 2.16 um of rows cut beside the stager's west pins
     - 377 (wire 224,503 um)
     - 
   * - X4
     - 0.94
     - none
     - 
     - 1,604 (M6 1,230), stopped
   * - REL
     - 0.88
     - none
     - 
     - 167

The strip did not help at placement and was not committed. The higher density lowered the
probe's overflow at placement, but once the tree and the repairs had added their cells the
flow's first global route overflowed by 1,604, against REL's 167 at 0.88: the density stays
at 0.88. The probe at placement did not foresee the flow's global route here.

Top on S6 (T7)
--------------

T7 is the top of the committed flow on S6's views (commit 66c1772 for the stager; the top's
settings unchanged, density 0.88). The routing stage's first global route overflowed by 191;
the balance took the groups from 548.4 to 586.1 ps in five rounds (target 558.6 ps), and
548.4 to 586.4 ps at the stage's end. Setup after the repair stood at -134.2 ps at SS on one
endpoint, the top's output ``scan_out[4]``, whose path leaves the stager's west edge
(``scan_out`` pins of the stager at y 93 to 94 um); the stager's own clock-to-output for that
pin is within 4 ps of S5's. Hold repair added 127 buffers.

Detailed routing went 25,709, 10,699, 8,623, 2,942, 1,827, 1,362, 1,015, 790, 619, 534, 386,
320, 206, 182, 103, 89, 73, 82, 44, 38 and 32 in twenty iterations, in about two hours
beside the other runs (REL after sixteen: 266; final-10 T6 after twenty: 93). Of the 89
markers in its iteration-15 report, 83 lay at x 0 to 20 um, y 60 to 120 um, beside the
stager's west end again. Of the last 32, 29 lie at x 0 to 40 um (16 at y 100 to 120 um, beside
the stager's north-west corner and the north channel's mouth) and three are ``Rect Only`` on
M6 at x 120 um on a clock trunk net, as in T6; 17 are spacing and 10 shorts, on M3 (13), M6
(10), M2 (5), M4 (3) and M5 (1). The final stage's routing repair then met ``DRT-1231`` again
(no access point on the scan enable of ``u_sequencer.slot_field[15][7]``), took that net's
wires off and routed once more; it was in that second attempt when the session's work was
landed, and T7 ended with it: it has no final database, so no sign-off and no new layout
picture of the top.

What stands for the top
-----------------------

Three runs on the committed top flow (T6, REL, T7) each left their last markers in the same
place (T7, the best, 32 after twenty iterations): the column beside the stager's west end and the mouth of the channel at its south-west
corner, where the stager's 179 west pins, the column's own logic and the nets that climb to
M7 over the stager's edge meet. Neither a higher density nor a free strip of rows helped at
placement or at the first global route. Causes not yet tried: the stager's west pins spread
over more of its edge or moved to its north and south edges nearer their drivers (a change to
the stager's pin plan, which reaches its floorplan and rebuild), the top's drivers of those
pins placed beside them, and an end to the detailed router's iterations where the count was
lowest (the seventeenth iteration made REL's count eight times worse).
