final-13: short core resets and a lowered read limit, laid out again from an empty build
=========================================================================================

This record holds the runs of one session, on a new machine whose build folder began empty.
Every flow run used 7 threads a level; a result repeats exactly only at its own thread count.

* B1: the testbench's new checks on the RTL of commit 11cc8e1 and on the mended RTL;
* R13: ``make signoff FLOW_CORES=7 SIGNOFF_SIDE_CORES=2`` in the project's checkout with an empty
  build folder, first from commit 771a23f (the mended RTL and constraints), then, after the top's
  first placement had stopped (P1), again from commit 5ea93db with the partitions' databases
  kept; the testbench's checks landed at 317e516 before any sign-off run read them. The top's
  detailed routing did not converge and was stopped, so R13 has no routed top;
* P1: the top's first global placement on copies of a CI dry run's floorplan;
* H1: the hand-off check of R13's stager views, in a folder of its own.

Two RTL faults (B1)
-------------------

A simulation of the RTL at 11cc8e1 showed two faults and one wrong value in the partitions'
constraints.

**A ``rst_n`` pulse that holds no ``core_clk`` edge.** The partition reset register at the top
and the partitions' reset registers at their ports were clocked only. A pulse that fell after
an edge E0 and rose before E1 reset the sequencer at E1 and E2 through the synchronizer, whose
output fell at once, but the partition reset register sampled that output only at E1, and the
stager's registers took their reset at E3 and E4. At E1 the pin gate (``rst_n`` and the
partition reset register) was open again, so ``cmd_ready``, ``l2r_req_valid`` and
``l2r_rsp_ready`` could be high while the sequencer dropped what it took; and events that the
stager registered at E2 (a store done, a load's last request) reached the sequencer after its
reset and were counted with no command behind them. A store count ahead of the accepted stores
holds every later release.

Commit 771a23f clears the partition reset register with the synchronizer's output, and the
stager's and each quadrant's reset register with their ``rst_n`` port (held off in
``scan_mode``), all asynchronously; each still releases at an edge. Every partition register
now takes its reset at E1, with the sequencer, and a partition leaves reset at E5. The ring
reset's way into the core domain passes through a synchronizer that clears asynchronously and
had no such late entry.

**``rd_limit`` lowered while the L2 holds a request.** The stager's L2 read port generates a
request into its skid entry while the port register is held, and moved it to the port as soon
as the port freed, under whatever limit was in force by then. With the limit lowered during a
stall, the skid entry and the request that the port had held were both accepted above the new
limit. Commit 771a23f moves the skid entry only while the tag count, which holds it, the port's
request and every accepted and unanswered request, is at most the limit.

**The quadrant's clock latency.** Both modes of the quadrant's constraints set a source
latency of 220 ps, the stager's budget; they now carry the quadrant's 290 ps. No timing
figure depends on it, since the port delays are taken from a reference register with the same
latency, but the files go out with the hand-off views.

The testbench (commit 317e516, ``tb/mxu_tb.sv``) takes a core reset at the fall of ``rst_n``
and checks that the five handshake outputs stay low from the fall until the fourth edge after
``rst_n`` rises. ``test=reset_short`` gives 12 pulses of 50 to 450 ps between two edges with a
release offered and the L2 ready at the next edge, then 60 with nothing offered, each followed
by tile loads, an MMA, two stores and a release that must complete within 1,000 cycles.
``test=config`` lowers ``rd_limit`` from 18 to 0 while the L2 holds a request with 8 reads
outstanding, and counts every request offered or accepted against the limit in force.

.. code-block:: text

   11cc8e1, test=reset_short:
   ERROR at 13143.5 ns, cycle 13144, test reset_short: cmd_ready high 1 cycles after rst_n rose, expected no earlier than 4 (Interface, Resets)
   ERROR at 13143.5 ns, cycle 13144, test reset_short: handshake output high 1 cycles after rst_n rose: l2r_req_valid 0 l2r_rsp_ready 1 l2w_valid 0 tok_release 00000000, expected low until the partitions are reset (Interface, Port timing)
   ERROR at 14143.0 ns ...: reset pulse 0 with a release and the L2 ready: hang, not complete in 1000 cycles, expected the commands after the reset to run as any other (Interface, Resets)
   BENCH FAIL

   11cc8e1, test=config:
   ERROR at 3991.5 ns, cycle 3992, test config: read request 00000c008240 accepted with 9 reads accepted and unanswered, expected fewer than rd_limit 1 (Interface, Read requests and responses)

   771a23f, both runs:
   13148.0 ns: cmd_ready high at edge 6 after the pulse
   30533.0 ns: reset pulse 59 with nothing offered complete, token after 208 cycles
   3990.5 ns: request 00000c008200 on offer since rd_limit 1 took effect taken with 8 reads outstanding
   BENCH PASS

On 11cc8e1 the bench stops at the first pulse, so the pulses with nothing offered were shown
failing in separate runs of a changed copy of the bench: with the offered pulses left out,
they fail the same pin check at the first edge and pulse 7 hangs; with the pin check also left
out, 12 seeds hung at pulses 0 to 32 of 60. On the mended RTL seeds 1 to 9 pass, runs of 300
pulses with nothing offered included. The bench's twelve runs took 3.25 s together before the
checks and 3.88 s after them (``make bench``: 16 of 16 items).

The top's first placement diverged (P1)
---------------------------------------

The first R13 attempt stopped at the top's first global placement, the one that ignores the
pins and only gives the pin placer the cells' positions (``3_1_place_gp_skip_io``). The same
stage had failed in a CI dry run on the mended RTL at 4 threads, and did so again at 7 on a copy:

.. code-block:: text

   [INFO GPL-0051] Source of initial instance position counters:
           Odb location = 21       Core center = 16865     Region center = 0
           0 |   0.9987 |  9.198848e+04 |   +0.00% |  1.16e-13 |
        2810 |   0.9978 |  2.796558e+06 |   +0.00% |  8.20e+32 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The movable cells fill only 41% of the rows that the partitions leave (2,335 of 5,670 um2), so
the target density of 0.88 was not the cause. Every unplaced cell starts at the core's centre,
which lies inside the stager, and the overflow never left 0.94 to 0.999: the cells stayed in
bins that the partition fills. The commit of 11cc8e1 had passed the same stage by chance.
Commit 5ea93db spreads the unplaced cells over the west column before that placement
(``flow/mxu/place_seed.tcl``, ``PRE_GLOBAL_PLACE_SKIP_IO_TCL``). On the same copy, at 4 and at
7 threads alike, the overflow fell to 0.18 within 260 iterations; the placer still saw a
divergence later and went back to its best snapshot (``GPL-0999 Revert to iter: 237 overflow:
0.248``), which is enough for the pin placer, and the main global placement that follows
converged to 0.098 in 406 iterations with no divergence. R13 was started again on that commit;
the partitions' databases were kept (inputs unchanged) and their sign-off runs began again.

Partitions (R13)
----------------

Both partitions were built side by side from the empty folder on 7 threads each, the quadrant
in 36 minutes and the stager in about 1 h 40 min; the stager's detailed routing ended at 0
markers. The quadrant's sign-off passes with the mended RTL and the new bench runs, gatesim
included; the stager's fails on one clock pin, and its run was repeated once the pending rows
named that pin and its new figures (commit 382deb7):

.. code-block:: text

   SIGNOFF PASS mxu_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mxu_stager (not signed off): 25 passed; failed: clocks; open: slack, electrical; ...
   clocks:     fail slew/func/TT: 146.14 ps (at most 60), u_slice/l2w_addr[45]$_DFF_P_/CLK; 1 of 5741 pins over
   slack:      fail output_setup/func/SS: -0.045151 ns, u_port2/bc_b[34]$_DFF_P_/QN to q2_bc_b[34]; 4 of 1394 endpoints miss
   electrical: fail slew/func/SS: 2 pins over; worst u_slice/l2w_addr[11]$_DFF_P_/D 0.3432 ns
   SIGNOFF OPEN mxu_stager (not signed off): 25 passed; open: slack, clocks, electrical; ...   (after 382deb7)

.. list-table::
   :header-rows: 1

   * - Figure
     - final-12 REL
     - final-13 R13
   * - quadrant setup, hold (ps)
     - +27.1, +6.6
     - +9.4, +6.2
   * - quadrant cell area (um2), power (mW)
     - 3,115.5, 27.6
     - 3,132.3, 27.7
   * - stager setup inside, outputs (ps)
     - -16.9, -8.3
     - met, -45.2 (4 endpoints)
   * - stager hold (ps), slew pins
     - +5.7, 4
     - +4.1, 2
   * - stager clock slew
     - met
     - 146.1 ps at TT on one pin (limit 60)
   * - stager cell area (um2), power (mW)
     - 3,857.8, 43.1
     - 3,811.9, 42.7

The stager's one clock pin is a register of the L2 write port's gated output clock,
``u_slice/l2w_addr[45]``, placed at x 110 um and hung from the branch buffer
``clkbuf_1_0__f_u_slice/output_clk`` at x 204 um: the tree stage hangs a register that lies far
from every leaf from its nearest branch buffer (66c1772), and this register had none nearer.
Its output misses are the long port wires of H1, below. Both are new rows or figures in
``signoff/pending``; neither was mended here. ``runs/mxu_stager-final-13.png`` is R13's routed
stager without its supply grid (``make build/flow/pictures/mxu_stager-view.png``), with its
clock nets in magenta and the keep-out in red.

The top (R13)
-------------

The top's first attempt stopped at its first global placement (P1, above). From 5ea93db the
top placed, built its tree and ran its routing stage, which took 66 minutes (final-12 REL: 24):

.. code-block:: text

   route balance 4: spread 66.1 ps against 47.8 ps before the last round's changes, which are taken back
   route balance: groups from 538.3 to 617.7 ps at slow after balancing
   Total          2320194        459212           19.79%            10 /  0 / 353
   repair_timing ...  final |  32 | 176 | 3 | 2 | 19 | -0.0% | 0.133 | -1101.9 | 0.0 | 0 |
   [WARNING GRT-0115] Global routing finished with congestion.
   wns max -368.89   (u_sequencer.u_line_check.line_low[1] to u_sequencer.u_line_check.matched)

The balance's guard took back the fourth round, but on the next global route one group
(``tap_c5_1``) read 617.7 ps, 43 ps over the target. The first global route overflowed by 353
(REL: 191). The setup repair started at -379.4 ps on the sequencer's own paths (REL: -133.7 ps)
and ended at +0.1 ps after 29 minutes, but the incremental global routes after it ended with
congestion and left the sequencer's line check at -368.9 ps (TNS -11.8 ns). Detailed routing
then fell only slowly, 35,854 markers after the first iteration and 3,410 after the fifteenth,
33 minutes an iteration on about two threads' load (REL: 32 after twenty in 1 h 12 min). The
run was stopped in its sixteenth iteration, so R13 built no routed top: no top sign-off, flat
timing, clock table, hand-off views or picture of the top came from it, and the top's rows in
``signoff/pending`` still give the release run's figures (final-12 REL, the RTL before the
mends). The likely cause is the placement that P1's new start gave the top's logic: the
sequencer's paths read 2.8 times REL's worst at the routing stage's start, and the repair's
added buffers and moves crowded the channels that the first global route had already
overflowed. Not tried: the top with the placement start of P1 and a bounded region for the
sequencer, or REL's pin order kept.

The stager's timing views (H1)
------------------------------

The hand-off check of the stager's views (``make handoff-mxu_stager`` into a folder of its own,
on R13's stager) matches every input margin exactly and misses on outputs only:

.. code-block:: text

   setup  l2r_rsp_data[403]        design    -10.1  view    -10.1  difference   -0.0 ps   (slow)
   output q2_bc_b[34]              design    603.2  view    589.7  difference  -13.4 ps   (slow)
   output q2_bc_b[30]              design    346.1  view    312.4  difference  -33.7 ps   (fast)
   output l2w_addr[45]             design    307.0  view    291.6  difference  -15.4 ps   (fast)

The design's worst path to ``q2_bc_b[30]`` at FF ends in 102.5 ps of wire from its last buffer
(``place6078``, BUFx5) to the pin, arriving with 323 ps of slew; ``l2w_addr[45]`` ends in
34.4 ps of wire. The view holds each output arc as a table over a lumped load at its port, which
gives back only part of a long resistive wire's delay, so the outputs with the longest wires to
their pins read early in the view by up to a third of that wire. The cause is in the stager's
layout, the same long port wires behind its output misses and slew pins; it needs a driver
beside each output pin, which this run did not try. It is the cause that the row ``handoff``
already gave for the release run's views.
