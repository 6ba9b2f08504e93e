final-10: the stager's north-east corner and leaf buffers, the top balanced on its own global route
======================================================================================================

This record holds the runs of one session. Every flow run used 7 threads a level; the trials
on copies of routed databases (T1B, E1) used 2 to 4.

* S3: the stager from its floorplan on, with the flow of commit 56ce938 (rows cut at the
  keep-out's north-east corner, long-wire bound 120 um, detailed routing to 30 iterations),
  in the main build folder, then its sign-off and its views;
* S4: S3's placement with the tree builder's ``-balance_levels``, in a folder of its own, to
  its tree stage;
* S5: the stager from its tree stage on, with its leaf buffers moved to their registers
  (``flow/mxu_stager/cts_post.tcl``), in the main build folder;
* E1: the timing repair on the routed database (``flow/common/timing_eco.tcl``) on a copy of
  S3's routed database;
* T1B: the routing stage's clock balance (``flow/mxu/route_balance.tcl``) run on a copy of
  run final-9 T1's global-route database;
* T5 and T6: the top alone on the RTL of ea18d98 and run final-8's partitions, in folders of
  their own, with the routing stage's balance: T5 at the committed placement density of 0.8
  (an earlier version of the balance, after the flow's repairs), T6 at 0.88 (the balance of
  commit cddad82, before the repairs);
* M4W3: ``signoff`` 1.6d's drc alone on run final-8's top, for the ``M4.W.3`` tool row.

No run this session built the top on the stager's new views, and no ``make signoff`` ran.

Stager: the north-east corner (S3)
----------------------------------

Run final-9 (S1) had left one M3 short at the keep-out's north-east corner from the 43rd
iteration of detailed routing on, beside nineteen repeaters stacked in the first sites east
of the gap above the keep-out. Commit 56ce938 cuts the rows of the box x 95.5 to 101.5 um,
y 8 to 20 um, the mirror of the north-west corner's, and sets the long-wire bound to 120 um:

.. code-block:: text

   stager keep-out: 46 rows cut over 72.5 8 78.5 20 um
   stager keep-out: 46 rows cut over 95.5 8 101.5 20 um
   fanout split: 19 nets over 64 loads, 40 buffers
   [INFO RSZ-0037] Found 150 long wires.
   [INFO RSZ-0038] Inserted 185 buffers in 150 nets.
   [INFO FLW-0009] Clock core_clk slack 19.583

Global routing overflowed by 0. Detailed routing went 22,947, 5,913, 4,648, 452, 113, 21, 8,
8 and 0 in nine iterations (S1: 23,422, 6,718, 5,632, 895, 328, 219, 145, 80 and one marker
from the 43rd on), in about 55 minutes. The routing repair of the final stage found no marker.

Sign-off (``make signoff-mxu_stager``): ``SIGNOFF FAIL``, 25 passed, ``clocks`` failed,
``slack`` and ``electrical`` open:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 93.996 ps (at most 60), u_port2/bc_b[51]$_DFF_P_/CLK; 6 of 5741 pins over
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 6 pins over; worst u_writer_a/u_line0_gate/u_cell/ENA 0.3512 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed
         fail output_setup/func/SS: -0.020429 ns (at least 0), u_port2/bc_b[37]$_DFF_P_/QN to q2_bc_b[37]; 6 of 1394 endpoints miss
         fail setup/func/SS: -0.010306 ns (at least 0), scan_in[5] to u_slice/slice_words[190]$_DFF_P_/SI; 4 of 11822 endpoints miss

Hold +3.3 ps, cell area 3,853.5 um2, 43.1 mW. Final-8's five slew pins at ``u_port1`` and
``u_port3`` and its internal setup miss (-25.3 ps, the fanout bound's buffer chain) are not
among S3's misses.

The six clock pins are the whole leaf ``clknet_2_0__leaf_u_port2/beat_clk``: its buffer
``clkbuf_2_0__f_u_port2/beat_clk`` (BUFx8) stood at x 139.8 um beside the net's dummy load
``clkload496``, and its six registers at x 194 to 225 um.

Stager: leaf buffers moved to their registers (S5)
--------------------------------------------------

``flow/mxu_stager/cts_post.tcl`` runs before the common tree completion: a leaf buffer (one
whose net reaches registers, SRAM pins or the tree builder's dummy loads only) more than 15 um
from its registers' centroid moves there with its net's dummy loads, as the top's leaf
buffers already do. In S5 eleven moved, the farthest 77.0 um
(``clkbuf_2_0__f_u_port2/beat_clk``), the others 17.8 to 54.7 um, all of them leaves of the
ports' gated ``beat_clk``. Global routing then read +20.1 ps after repair, with no overflow,
and detailed routing went 23,063, 5,783, 4,649, 504, 84, 35, 25, 22, 22 and 0 in ten
iterations.

The final stage (with the routed timing repair off, see E1) found no routing marker. Sign-off
(``make signoff-mxu_stager``): ``SIGNOFF FAIL``, 25 passed, ``clocks`` failed, ``slack`` and
``electrical`` open:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/SS/core_clk: 0.052445 ns (at most 0.05), u_port2/bc_b[54]$_DFF_P_/CLK at 0.5734, mean 0.5209; 3 of 2261 port registers over
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst u_writer_b/u_line0_gate/u_cell/ENA 0.36 ns (at most 0.32), u_slice/slice_words[147]$_DFF_P_/SI 0.3452 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed
         fail setup/func/SS: -0.018345 ns (at least 0), l2r_rsp_valid to u_read/line_valid$_SDFF_PN0_/D; 5 of 11822 endpoints miss
         fail output_setup/func/SS: -0.015017 ns (at least 0), u_port2/bc_b[51]$_DFF_P_/QN to q2_bc_b[51]; 4 of 1394 endpoints miss

The clock slew miss is gone. Hold +6.6 ps, cell area 3,861.2 um2, 43.1 mW. The port skew miss
is the stager's flop spread (below) seen at its port registers: the gated ``beat_clk`` leaves
of ``u_port2`` still come latest. Its views (slow, typical and fast, each in a session of its
own) were written from S5's final database.

.. figure:: mxu_stager-final-10.png

   S5's routed stager without its supply grid: the banks framed, clock nets in magenta, the
   keep-out in red (``make layout-view``).

Stager: the tree builder's level balance (S4)
---------------------------------------------

On S3's global route the stager's 5,741 flop clock pins read 481.1 to 549.5 ps at SS (1st to
99th percentile 482.6 to 534.0 ps, with the constraints' 220 ps source latency): the latest
leaves are the gated ``beat_clk`` leaves of ``u_port2`` and ``u_port3`` (534 to 548 ps), the
earliest the free ``capture_clk`` leaves of ``u_read`` (481 to 483 ps). S4 gave the tree
builder ``-balance_levels``, which it declares obsolete and ignores (``CTS-0132``): the tree
stage's report was the same to the tenth of a ps (470.0, 495.8 and 532.8 ps, min, mean and
max on the placement estimate). The stager's flop spread is still open.

Routed timing repair (E1)
-------------------------

``flow/common/timing_eco.tcl`` extracts the routed database as the final report does, times
both corners on it, repairs slew, setup and hold with margins of 10%, 10 ps and 5 ps, and
routes the design again. On a copy of S3's routed database:

.. code-block:: text

   timing eco: before: setup -26.4 ps, hold 4.0 ps, 6 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 14 buffers in 15 nets.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   timing eco: after: setup -28.0 ps, hold 0.2 ps, 1 slew and 0 capacitance violations

The extraction agreed with sign-off's count of slew pins and read setup 6 ps worse. The
repair changed 166 nets. Three ways of routing them were tried:

* an incremental global route opened before the repair: ``repair_timing`` stopped with
  ``GRT-0703`` (no routed segment at a pin's position);
* the changed nets' wires and guides taken off and routed globally in an incremental route
  (each touched inside it): detailed routing reported hundreds of nets whose guides missed
  their pins (``pin not visited``) and crashed (exit 139);
* a full global route over the kept wires: the same crash;
* every signal net's wires and guides taken off, a full global route and detailed routing
  afresh: 0 markers after its iterations, but the new routes undid the repair (-28.0 ps).

The repair is therefore off (``MXU_ECO_TIMING = 0`` in the stager's settings). S5's final
stage started with it on (extraction: -29.9 ps, 1.4 ps of hold, four slew pins) and was
stopped during its detailed routing, and run again with it off.

Top: balance on the routing stage's global route (T1B, T5, T6)
--------------------------------------------------------------

On run final-9 T1's routing stage the top's groups had read 386.5 to 605.3 ps at SS against
the tree stage's 508.6 ps target. Commit cddad82 balances them again right after the routing
stage's first global route: the tree stage writes its groups to ``4_clock_groups.tcl``, and
each round measures them on the present global route, feeds each group of the top's
registers from the delay line's stage nearest the first round's latest partition, adds a
BUFx4 at a head more than 12 ps early or takes a delay buffer off one more than 12 ps late,
and routes the changed nets incrementally. On T1's database (T1B) five rounds took the groups
to 509.0 to 534.1 ps. The delay line's stages took 24 to 66 ps each there, a BUFx4 at a head
11 to 13 ps (24 ps at a quadrant's branch), and one of the tree stage's delay buffers taken off
37 to 45 ps. Two faults were found and fixed on the way: the pins moved outside a repair
command left their nets' parasitics invalid, and the flow's ``repair_design`` then stopped with
``EST-0104`` (a placement estimate after the edits clears it); and with the target taken anew
each round, the partitions' own delay buffers raised it by 10 to 13 ps a round.

T5 (the committed density of 0.8, the new RTL) overflowed by 1,174 on its first global route
(T1: 231), its groups read 393.9 to 686.2 ps there, and detailed routing's first iteration
left 34,461 markers (T1: 28,329); it was stopped. T6 (density 0.88, the balance of
cddad82):

.. list-table::
   :header-rows: 1

   * - Top, on final-8's partitions
     - final-9 T1 (0.8)
     - final-10 T5 (0.8)
     - final-10 T6 (0.88)
   * - tree stage's target on its global route (SS)
     - 508.6 ps
     - 557.0 ps
     - 523.7 ps
   * - first global route's overflow
     - 231
     - 1,174
     - 83
   * - groups on the routing stage's first global route
     - 386.5 to 605.3 ps
     - 393.9 to 686.2 ps
     - 466.5 to 630.2 ps
   * - groups at the end of the global routing stage
     - (not balanced)
     - 536.4 to 600.7 ps
     - 486.0 to 547.0 ps
   * - setup after the repair (SS)
     - -36.6 ps
     - 
     - -12.1 ps (``u_stager/l2r_rsp_data[272]``, 3 endpoints)
   * - detailed routing
     - 2,192 after 6 iterations
     - 34,461 after 1, stopped
     - 23,365 9,866 8,170 2,181 1,251 ... 93 after 20 (54 minutes)

T6's 93 markers lay at x 0 to 20 um, 63 of them at y 80 to 100 um, beside the stager's west
end (27 M6 shorts, 10 M4, 9 M3, 8 M5). Commit cddad82's balance left the groups within about
60 ps of each other at T6's stage end: each round's incremental routes moved the arrivals by up
to about 40 ps. The top's settings now take the density of 0.88.

The final stage's routing repair on T6 found the 93 markers on 29 nets and took the wires off
27 of them. The router then stopped with ``DRT-1231`` (no access point on the scan enable of
``u_sequencer.slot_field[1][4]``, a net that had kept its wires); the repair now takes that
net's wires off too and routes again (commit df38dbc). The second attempt went 1,459, 581, 492,
433 ... 302 after fifteen iterations: rerouting those nets in the crowded column beside the
stager's west end made more markers than it removed. The repair now keeps the routed database
when it does not lower the count. T6's final stage was not finished within the session, and it
has no sign-off.

Tool row ``M4.W.3`` (M4W3)
--------------------------

``signoff run signoff/mxu.toml -D flow_build=... --only drc`` with ``signoff`` 1.6d on run
final-8's top: ``M4.W.3`` still fails with 275 markers, and the top's drc gives no note that it
took the banks as their LEF pins, while the stager's own run gives one
(``note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64``). The row
stays, with the stand-in ``make bank-markers``.
