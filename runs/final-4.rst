final-4: every level rebuilt from a clean build, the stager's routing channel, the top's global route
=====================================================================================================

Every level ran again from synthesis in an empty build folder, on 7 threads a level, with the
flows of the commits named below. Nothing was carried over from earlier sessions.

Quadrant
--------

The quadrant's flow has not changed since final-3 (commit 68cc29f). It went from synthesis to
GDS in 60 minutes, and ``make signoff-mxu_quadrant`` repeated final-3 to the last figure:

.. code-block:: text

   figures: ... setup_slack_ns=0.027086 hold_slack_ns=0.006617 power_mw=27.638 wire_length_um=1.0081e+05
   SIGNOFF PASS mxu_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``make scan-shift-mxu_quadrant`` passed through all eight chains of the final netlist.

Stager
------

Two changes went into the stager (commit 3f20a67).

The keep-out's corners. In final-3, detailed routing stopped at 472 violations after eleven
iterations. The router's report after its tenth iteration, read after that run, put all of
them in x 70 to 100 um and y 10 to 30 um, within 8 um of the keep-out's north corners (124
at the north-west corner alone, 56 at the north-east). Every net between the stager's
west part (the A pair, the west quadrants' windows, the sequencer pins) and its east part (the
L2 read window, the store slice, the B pair, the east windows) crosses the 25 um above the
keep-out, 736 nets on the clock tree database of final-3. The rows over that column, from
x 78.5 to 95.5 um over the stager's whole height, are now cut (``MXU_KEEPOUT_ROWS``, 146 rows,
about 670 um2), so that it carries only wiring.

The grid. A drop analysis of final-3's clock tree databases (``scripts/drop_probe.tcl``: activity
0.2 on every net, typical libraries, the M6 straps as sources) read 0.27% on the quadrant,
whose sign-off read 0.368%, and 1.26% on the stager with M5 pairs of 0.12 um every 5.4 um.
The stager's M5 pairs are now 0.216 um every 1.8 um:

.. list-table::
   :header-rows: 1

   * - M5 pairs
     - Drop, worse supply
   * - 0.12 um every 5.4 um (final-3)
     - 1.26%
   * - 0.12 um every 2.7 um
     - 0.57%
   * - 0.216 um every 2.7 um
     - 0.42%
   * - 0.216 um every 2.16 um
     - 0.31%
   * - 0.216 um every 1.8 um
     - 0.24%

With both, the stager placed at 45.9%, its clock tree came out with the
flops at 492 to 551 ps and the banks at 489 to 502 ps (SS, from the top's pin), worst setup
slack +0.19 ps and hold +5.99 ps on placement parasitics, and global routing converged to 0
in its first pass. Detailed routing on 7 threads:

.. code-block:: text

   23501  6807  5293  952  497  349  317  295  293  282  269  269

It started higher than in final-3 (18,852), since the denser M5 straps and their via stacks
take M3 and M4 tracks, and then fell faster: 269 after eleven iterations against 472. The
router's report after the tenth iteration put 249 of the 269 in x 70 to 80 um, y 10 to 20 um,
just west of the keep-out's north-west corner, and 17 at its north-east corner (94.5, 15).
The ``u_quadrant2`` slice pins on the south edge run from x 60.4 to 78.2 um, 1.3 um short of
the keep-out, and their wires turn north and then east round that corner through rows at 60%
to 87% density. The count stood at 269 for two iterations and the run was stopped.

The stager then ran again from its floorplan with those rows cut as well: x 72.5 to 78.5 um,
y 8 to 20 um (``MXU_CORNER_ROWS``, 46 rows, commit 48765b4, run in a second checkout beside
the first). Utilization stayed at 46.0% after placement; after the tree the worst setup slack
was -0.01 ps and hold +7.40 ps on placement parasitics, with the banks at 493 to 495 ps and
the flops at 482 to 565 ps (SS). Global routing again converged in its first pass, and
detailed routing went:

.. code-block:: text

   22770  5884  5090  779  187  71  61  61  12  12  12  4  4  1  1  1  0

After five iterations 10 of the 71 violations lay beside the north-west corner, 28 at the
north-east corner (94.5, 15) and 30 in the store slice's logic at x 170 to 190 um. Fourteen of
those at the two corners name only the keep-out's own obstruction (``srcs: obstruction:``), in
slivers of 12 to 50 nm along its edges on M2 to M6. After ten iterations six of the twelve
were of that kind, all at the north-east corner, and from then on the router cleared them as
well: it ended at 0 after seventeen iterations, in 1 hour 49 minutes on 7 threads.

The stager then had its first full sign-off run (``make views-mxu_stager`` and
``make signoff-mxu_stager`` on this database, copied into the main build, whose stages all
found their inputs unchanged):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 246 s
   PASS  ir           2 of 2 items passed, 268 s
   FAIL  slack        32 of 36 items passed, 70 s
           fail setup/func/SS: -0.039679 ns (at least 0), q2_sl_rd_data0[4] to u_port2/returned_data0[4]$_DFF_P_/D; 18 of 11818 endpoints miss, by 0.2686 ns in all
           fail output_setup/func/SS: -0.035315 ns (at least 0), u_port2/bc_b[44]$_DFF_P_/QN to q2_bc_b[44]; 12 of 1394 endpoints miss, by 0.177 ns in all
           fail hold/func/FF: -0.003063 ns (at least 0), u_compute/read_a_buffer$_DFFE_PP_/QN to u_a_even/u_regfile/raddr_in[5]; 1 of 11818 endpoints miss, by 0.003063 ns in all
   FAIL  electrical   6 of 13 items passed, 68 s
           fail slew/func/SS: 97 pins over; worst scan_port_buffer_4/A 0.4065 ns (at most 0.32), u_port3/returned_data1[19]$_DFF_P_/SI 0.4034 ns (at most 0.32)
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[5], scan_in[7]
   FAIL  clocks       8 of 10 items passed, 333 s
           fail slew/func/TT: 124.61 ps (at most 60), u_port2/bc_b[48]$_DFF_P_/CLK; 24 of 5741 pins over
   FAIL  structure    4 of 6 items passed, 26 s
   FAIL  rtl          5 of 6 items passed, 268 s
           fail registers: 113 of 5713 registers' next states differ from the RTL: u_port0.wb_tile[0], ...
   SIGNOFF FAIL mxu_stager (not signed off): 22 passed; failed: rtl, structure, slack, clocks, electrical

The pictures are ``runs/mxu_stager-place-4.png`` (placed) and ``runs/mxu_stager-final.png``
(the final GDS, with the cell-free column over the keep-out and the cut beside its north-west
corner).

Routing, DRC, LVS, equivalence, gate-level simulation, crossings and the exceptions pass. The
static drop is 0.331% on VDD and 0.327% on VSS, at ``u_b_even``, against 0.5%: the probe's
0.24% on the clock tree database was about three quarters of it, as on the quadrant. The
workload's power is 43.0 mW. ``make scan-shift-mxu_stager`` passed through all eight chains
of the final netlist (717 and 718 flops).

The five failing checks stand in ``signoff/pending`` with these figures. None of them was
analysed in this run. The flow's own final report already read -36.3 ps of setup slack at SS,
so the stager lost its margin between the clock tree (-0.01 ps on placement parasitics) and
routing. Its worst setup paths start at the ``u_quadrant2`` slice pins, whose wires round the
keep-out. The structure check names
the low bits of ``l2r_req_addr`` as constant outputs and of ``ld_addr`` as unread inputs,
which the 64-byte alignment of L2 lines would explain, but the full lists have not been read.

Top
---

The top ran to its clock tree and global routing with the partitions' views from their clock
tree stage (``FLOW_ABSTRACT_FROM=cts``), since the stager had no final database yet. Two
changes went in first: the top leaves M6 open over the quadrants, which route only to M5
(commit 8dfae40), and the channels beside the stager have no rows from x 95 to 175 um, with the
top's M6 pairs every 6.48 um instead of 3.24 um (commit 4f101dc). Both came from probes of
final-3's databases: a three-iteration global route of the clock tree database overflowed by
19,952 with M6 closed over the quadrants and 8,628 with it open, and one of a placed top at
density 0.8 by 6,520 without the channel cut and 3,910 with it and the wider M6 pitch.

``scripts/grt_probe.tcl`` (commit e44ff20) runs such a short global route on any database. On
the new top's databases:

.. list-table::
   :header-rows: 1

   * - Database, flow
     - Iterations, M2 to M6 derating
     - Overflow
   * - placed, 4f101dc
     - 3, 25%
     - 3,185 (M6 2,465)
   * - clock tree, 4f101dc
     - 3, 25%
     - 4,740 (M6 3,905)
   * - clock tree, 4f101dc
     - 30, 25%
     - 609
   * - clock tree, 4f101dc
     - 30, 15%
     - 247
   * - clock tree, 4f101dc
     - 30, 10%
     - 322
   * - clock tree, 4f101dc
     - 50, 15%
     - 238

The top's flow now derates M2 to M6 by 15% (commit e44ff20). Its own global route, which keeps
the clock nets' rules, then ended with 170 after 60 iterations, 83 on M4 and 83 on M6, and
stopped (GRT-0116). The router's report listed 18 congested cells, 15 of them over the
stager's west end (x 11.97 to 35 um), five at x 11.97 um on nets to the stager's west pins
(``st_addr``, ``mma_a_loads``, ``scan_link``). The stager then stood at x 11.952 um, so its
180 west pins, 90 on M4 and 90 on M6, had their centres in the routing cells from 11.97 um,
which the stager covers, and each had to enter its cell through an edge of no capacity. The
split of the overflow, 83 on M4 and 83 on M6, matches those pins. With the stager one track step west, at
11.808 um (commit fd362f4), the same global route converged:

.. code-block:: text

   Total          2305243        424564           18.42%             0 /  0 /  0

It took the clock rule off one trunk net (``clknet_1_1_0_core_clk``) on the way. The placed
top is ``runs/mxu-place-5.png``. The top's
timing after its tree was then +0.03 ps setup and +10.1 ps hold (placement parasitics), with
core_clk at the quadrants' pins at 321 to 342 ps and at the stager's at 166 ps (SS).

The flow's repair after global routing found 99 slew and 2 capacitance violations, put in 202
buffers, and legalization moved cells up to 65.9 um. The incremental route of the moved nets
then stopped with GRT-0116 and the router's hint to derate M7 by 8% instead of 10%. With M7 at
5% the first global route itself ended with 218 after 60 iterations, so M7 stays at 10%.

To see what lies behind, the route stage ran once more with ``-allow_congestion`` added to
the global route's arguments on make's command line (``GLOBAL_ROUTE_ARGS``; the flow does not
carry it). The first global route ended as before, with one congested cell left in the
router's report (22 wires on 21 tracks at x 56.4 um, y 110.6 um, in the north channel) and
none in its table, and this time the incremental route after repair_design passed. The repair
of timing on global-route parasitics then started from a worst setup slack of -204.5 ps over
152 endpoints and left -62.5 ps, at ``u_stager/l2r_rsp_data[364]`` (the L2 read bus from the
north pins down to the stager); it found 401 hold misses and could not repair them within its
10 ps margin. Detailed routing on 7 threads then went:

.. code-block:: text

   18385  6839  5570  1330  686  386  220  198  169  154

and was still running in its eleventh iteration, about an hour in, when this state was
committed; the top has no routed database.

So the top's next step is timing as much as routing: its setup slack fell from +0.03 ps after
the tree to -204.5 ps on global-route parasitics (worst endpoint at first
``u_sequencer.mmas_waiting[3]``, after repair the L2 read bus into the stager), and hold needs
its own repair. None of this ran on the partitions' final views, which the top's last run
must use.

Not run
-------

- The top: detailed routing to the end, GDS, the merged GDS, ``make signoff-mxu``, the scan
  shift simulation, flat timing, the clock table, the level reports and the hand-off views.
- The stager: a timing and slew ECO on the routed database; the reasons for the structure,
  clock slew and register findings.
