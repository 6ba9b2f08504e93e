final-5: every level from an empty build, the top's clock tree on taps, the top routed
=====================================================================================

Every level was built again from an empty build folder with the committed flow: the two
partitions side by side on 7 threads each (``make -j2 final-mxu_quadrant final-mxu_stager``,
flow of commit f162f83, whose only change for them was to leave the stager's ECO stage off),
then the partitions' views (``make views-LEVEL``, one corner a session) and the top
(``make final-mxu``). The top's flow changed during the run; each top run below names the
commit of its flow. Every flow run used 7 threads.

Partitions
----------

The quadrant went from synthesis to GDS in 49 minutes (detailed routing 34 minutes, 0
violations), beside the stager. ``make signoff-mxu_quadrant`` gave ``SIGNOFF PASS`` with all
27 checks and the same figures as final-3 and final-4: setup +27.1 ps, hold +6.6 ps, workload
power 27.64 mW.

The stager took 2 hours 16 minutes to GDS, 1 hour 57 minutes of it in detailed routing, which
reached 0 violations after seventeen iterations:

.. code-block:: text

   22770  5884  5090  779  187  71  61  61  12  12  12  4  4  1  1  1  0

``make signoff-mxu_stager`` gave ``SIGNOFF OPEN``: 24 checks pass, and slack, clocks and
electrical stay open with exactly final-4's figures (setup -39.7 ps, hold -3.1 ps, 97 pins
over the slew limit, clock slew 124.6 ps at TT on 24 pins, four scan inputs without a port
buffer), all in ``signoff/pending``. Structure and rtl now pass, with the stager's tied and
unread address bits listed under ``[[allow]]`` and its regrouped registers under
``[[retimed]]`` (commit 9b82a8d).

Stager ECO
----------

This ran before the rebuild, on final-4's routed stager, in a build folder of its own
(``MXU_ECO_TCL`` set, flow of commit 9b82a8d). The stager's sign-off misses of final-4 all trace back to wires that the flow's estimates
did not see. The ECO stage (``flow/common/eco.tcl``, run by the final stage of a level that
sets ``MXU_ECO_TCL``, commit 9b82a8d) extracts the routed database, reads the SPEF for both
corners and times it against the level's own constraints. On final-4's routed stager it read:

.. code-block:: text

   eco before: slow  setup -35.9 ps   hold +30.4 ps
   eco before: fast  setup +33.7 ps   hold  -0.3 ps
   eco before: 98 slew, 0 capacitance violations

against sign-off's -39.7 ps, -3.1 ps and 97 pins. The worst setup path shows the cause: the
port buffer of ``q2_sl_rd_data0[4]`` had become an ``HB3xp67`` delay cell in hold repair and
drove 19 fF of wire round the keep-out (slew 0.36 ns at the flop). The clock slew misses are
gated leaves whose driver stands on one side of the keep-out and whose flops on the other:
``clknet_4_14__leaf_u_port2/beat_clk`` is driven from x 96.9 um and reaches flops at x 122 to
196 um (118.9 ps at SS). Fourteen leaves had flops over 50 ps at SS. Four scan inputs
(``scan_in[1]``, ``[2]``, ``[5]``, ``[7]``) drove the first flop of their chain directly.

The stage then, on the extracted wires:

* gives each unbuffered scan input an ``HB4xp67`` beside its pin (a plain ``BUFx4`` there cost
  the first flop of chain 7 its hold margin, -23.2 ps with the 10 ps margin in a probe),
* moves the clock sinks slower than 50 ps at SS to a ``BUFx8`` of their own placed among them,
  one per 20 um of the leaf (20 buffers for 14 leaves),
* repairs slew with a 20% margin (88 violations, 66 buffers, 31 resized), setup with a 10 ps
  margin (33 resized, worst +10.0 ps at the end) and hold with the flow's 10 ps margin (22
  buffers, +1.5 ps over the margin), and
* routes again.

Incremental detailed routing did not work on this database. With the wires of the 426
changed nets destroyed and every other net's wires kept, the router's first iteration stood at
534,555 violations at 30%, and the same with the guides of the unchanged nets removed
(529,936). On the unchanged routed database it rerouted every net from its guides and stopped
with DRT-1231 (a pin without access point) on a net that nothing had touched. So the stage
destroys every signal wire after the incremental global route and lets the detailed router
route the whole partition from the updated guides:

.. code-block:: text

   22980  6557  5253  1040  481  349  254  228  223  223  162  160  144  144  143  146

After ten iterations 124 of the 162 violations lay at x 90 to 100 um, y 10 to 20 um, beside
the keep-out's north-east corner, and 37 at x 70 to 80 um beside its north-west corner, the
two places that final-3 and final-4 had to clear by cutting rows. The ECO's new cells sit
there: the repaired ``u_quadrant2`` slice nets come in at the north-west corner, and the
clock buffers of ``u_port2``'s leaves stand just east of the keep-out. The count has stayed
between 143 and 146 since the thirteenth iteration. The run ended there, when its machine stopped,
without a routed result. The stage is therefore off in the stager's configuration (commit
f162f83), and the stager above is the unrepaired one. Not tried yet: locking the cells that
kept their master and place while legalization finds room for the new ones, so that only new
and resized cells move.

Top
---

The top ran three times: once with the flow as it stood (run A), then twice with the clock
tree and repair changes that run A called for, on the partitions' clock tree views (run C,
to see the changes before the stager was done) and on their final views (run B, the top of
record). Runs A and C read the partitions' views from their clock tree stage
(``FLOW_ABSTRACT_FROM=cts``), each in a build folder of its own; their sign-off runs read the
final views and layouts of the partitions above.

Run A: the top on the old clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flow of commit f162f83: the tree builder's tree for the top's own registers, no repair after
global routing, detailed routing stopped after ten iterations. It took 15 minutes from
synthesis to the clock tree. After the tree the top read +1.16 ps of setup and +10.07 ps of
hold on placement parasitics, but its own flops came out at 503 to 617 ps at SS (mean 537),
and every partition had been delayed to match them: the quadrants' pins at 320 to 338 ps
and the stager's at 164 ps. The tree builder's H-tree had put its branch points over the
partitions and legalization had moved them into the channels; one branch ran from the
south channel at (71, 67) um down to the die's south edge at (102, 2) um and back up to
(68, 62) um.

Global routing ended with 84 overflow after 30 iterations. On global-route parasitics, with
no repair, setup stood at -263.4 ps (TNS -20.3 ns) and hold at -64.0 ps. Long top nets from
placement buffers sized for placement's estimates carried slews of 0.4 to 0.5 ns: the worst
path, ``u_sequencer.check_state[2]`` to the line checker, crosses 50 fF nets twice. Detailed
routing took 59 minutes for ten iterations and stopped at 37 violations:

.. code-block:: text

   17334  6370  4881  1033  383  204  107  84  69  69  37

The final report read -307.2 ps of setup on extracted parasitics.

Its sign-off run (``signoff run signoff/mxu.toml``, with the partitions' final views and
layouts, 75 minutes on 2 cores, 77 of them in DRC on 98 of the die's 486 windows) passed 17
checks: lock, design, size, grid, placement, parasitics, corners, bench, power (161.3 mW in
all), macros, coverage, exceptions, constrained, sdc, gatesim, mutants and goals. It failed:

* structure and equiv: a loop and two drivers on each of the eight scan outputs. The placer
  had buffered each scan output before the port buffers came, and the net from the last
  repeater to the new port buffer kept the name ``scan_out[i]``; the Verilog writer writes it
  unescaped, where it reads as the port itself. The top's route hook now renames such nets
  (commit a959f5c).
* crossings: seven chains end on ring station registers, so in func a scan output follows a
  ``ring_clk`` register, and the stager's tied address bits reach ``l2w_addr[4:0]`` and
  ``l2r_req_addr[4:0]``. Both are now listed with their reasons (commit d0739a7), and a
  crossings-only run on this layout then passed.
* slack: setup -307.2 ps at SS (614 of 6,914 endpoints), hold -46.1 ps at SS in func and
  -468.6 ps in shift, where every path from a ring station register into a core register
  missed: shift times both clocks from one source, and the ring tree reached its registers
  at about 180 ps against the core's 500 to 600 ps. The tree hook now delays the ring tree to
  the core groups (commit c9f8105).
* electrical: 572 pins over the slew limit at SS and 3 over the capacitance limit, all on
  top nets that no repair after global routing had seen.
* clocks: skew among the 98 port registers of 68 ps at SS (limit 50), and 34 clock pins over
  the slew limit at TT, worst 310.6 ps at ``scan_lockup_6_0``: a lockup latch takes the
  launching flop's leaf clock but stands beside the next flop, which can be far away.
* routing, lvs and drc: the violations left by detailed routing (the routing check found 34
  of the rules' and 5 shorts, LVS 20 groups of shorted nets), and in the deck 299 ``M4.W.3`` (M4 width an even multiple of its minimum), 249 ``M7.W.2`` (M7
  wider than 640 nm), 16 ``M4.S.1``, 15 ``M4.AUX.3`` and 1 ``M3.S.6``. The M4 and M7 rules
  were not analysed; the top has no M7 straps, so the M7 shapes are more likely the via
  landings between its M6 and M8 than signal wires.
* ir: 2.61% on VDD and 4.46% on VSS (limit 1.5%), both at the stager's east part, (126, 84) um.
  Not analysed.
* rtl: 318 of 2,020 registers' next states differ from the RTL, all in the sequencer (slot,
  tile and line checker state), with 441 RTL registers and 226 netlist registers unpaired.
  Not analysed.

Run C: the top on taps, on the partitions' clock tree views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flow of commit e85296b: the tree on taps (``flow/mxu/trunk.tcl``, described on the Floorplan
page under Top clock tree) and the flow's repair after global routing again. After the tree,
+1.07 ps of setup and +9.51 ps of hold on placement parasitics, the top's flops at 512.0 to
552.1 ps at SS (mean 525.7) and every group's mean within 508.8 to 532.8 ps. Global routing
ended with 201 overflow; repair_design put in 192 buffers for 92 slew violations, and timing
repair left -50.5 ps of setup and -7.2 ps of hold on global-route parasitics. The incremental
routes passed in 83 and 12 seconds, where in final-4 one had stopped on congestion. Detailed
routing took 63 minutes for ten iterations and stopped at 49 violations:

.. code-block:: text

   19967  7571  5505  1199  541  312  179  103  96  96  49

The final report read -60.7 ps of setup (TNS -1.18 ns) and -16.4 ps of hold. Run C still has
the scan output nets of run A and no ring delay.

Run B: the top of record
~~~~~~~~~~~~~~~~~~~~~~~~

Flow of commit 9925fda, on the partitions' final views in the main build: the tree on taps,
the ring clock delayed to the core groups (commit c9f8105), the scan output nets renamed
(commit a959f5c), repair after global routing, and detailed routing to twenty iterations.
The first try of its clock tree, before the ring delay, was stopped and the stage run again.

After the tree, -1.34 ps of setup and +10.31 ps of hold on placement parasitics. Every group
came to 493.6 to 514.9 ps at SS, the top's flops to 493.8 to 535.3 ps, the ring clock's
registers to 497.0 to 518.1 ps (from 181.1 ps, with 13 delay buffers) and the partitions'
pins to 316.5 to 335.3 ps (quadrants) and 182.0 ps (stager). The latest group before
balancing was ``u_quadrant3`` at 495.4 ps, 17 ps earlier than on the clock tree views.

Global routing ended with 159 overflow and took 21 minutes, with the machine shared.
repair_design put in 201 buffers for 103 slew violations; timing repair then found 629
setup and 593 hold endpoints, resized 1,644 cells and put in 409 hold buffers in 20 minutes,
and left -243.9 ps of setup (TNS -24.6 ns) on global-route parasitics. Run C had stood at
-50.5 ps there. The worst endpoints are the L2 read bus into the stager,
``l2r_rsp_data[377]``, and the stager's final view asks for that bus 57 ps more than its
clock tree view did (setup at ``l2r_rsp_data[380]``: -57.2 ps against -115.3 ps). The bus
arrives 550 ps after the clock and crosses the north quadrants on M7, where the top has no
rows for repeaters.

Detailed routing took 1 hour 44 minutes for twenty iterations and stopped at 32 violations:

.. code-block:: text

   21066  7398  6358  1817  975  502  343  319  233  181
   139  99  70  53  53  53  45  49  34  32

The final report read -215.1 ps of setup (TNS -36.0 ns) and -5.5 ps of hold. The merged GDS
is ``runs/mxu-final.png``.

Its sign-off run (``signoff run signoff/mxu.toml --record``, 8 cores, about 20 minutes, 18
of them in DRC on 98 of 486 windows) gave ``SIGNOFF FAIL`` with 21 checks passed: lock,
design, placement, size, structure, grid, bench, equiv, coverage, crossings, parasitics,
corners, macros, power (161.9 mW with the partitions' own figures), gatesim, constrained,
exceptions, sdc, mutants, rtl and goals. Levels is open on the stager's open run. Against run
A, structure, crossings and equiv now pass (the renamed scan output nets and the two crossing
entries), rtl passes as well, clock skew among the port registers passes, and the shift hold
misses fell from -468.6 ps to -27.2 ps. It failed:

* slack: setup -101.1 ps at SS in func, 71 of 6,914 endpoints, all on the L2 read bus into the
  stager (``l2r_rsp_data[369]`` worst); hold -2.8 ps at FF in func (one endpoint in the
  sequencer) and -27.2 ps at SS in shift (two endpoints, ``status_acknowledge`` into its
  synchronizer).
* electrical: 370 pins over the slew limit at SS, worst 0.683 ns at
  ``u_sequencer.slot_high[0][6]/SI``.
* clocks: 26 clock pins over the slew limit at TT, worst 369.8 ps at ``scan_lockup_7_0``.
* routing: the 32 violations of detailed routing, 10 of them M6 shorts to the supply straps
  over the stager's west part (x 24 to 36 um, y 95.5 um) and 17 M3 spacing misses along the
  stager's north edge.
* lvs: 17 groups of shorted nets. Besides the router's shorts to VDD and VSS, groups such as
  ``clock_trunk_u_quadrant0_1_net`` with ``scan_link[17]`` appear in run A too and are not in
  the router's list; where they lie was not looked at.
* drc: 252 ``M4.W.3``, 246 ``M7.W.2`` (first in the west column, where the horizontal M6 and M8
  supply straps meet through M7), 22 ``M4.AUX.3``, 20 ``M4.S.1`` and 2 ``V3.S.2``. Not
  analysed.
* ir: 2.61% on VDD and 4.46% on VSS, as in run A.

Each failing check now has a row in ``signoff/pending`` with these figures. The same run
again with them (7 cores, 26 minutes, commit e4dc30b) gave ``SIGNOFF OPEN``: 22 passed, the
record check among them, and routing, ir, drc, lvs, slack, clocks, electrical and levels
open.

The project's scripts on the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``scripts/scan_shift.sh``: the top's chains, with the partitions' final netlists, shifted
  2,432 cycles through chains of up to 2,232 flops and passed (192 s); the quadrant's and the
  stager's final netlists passed as well.
* ``make flat-timing`` (all three levels' final netlists and parasitics, one session a mode
  and corner) failed, as it must on these misses: func at SS setup -185.2 ps (``l2r_rsp_data``
  into ``u_stager/u_read/line_data``), hold +3.2 ps; func at FF setup +48.7 ps, hold -7.6 ps
  (``u_stager/u_port0/pl_valid`` to ``u_quadrant0``); shift hold -27.2 ps at SS and -15.2 ps at
  FF. Every hop has its figure in ``build/reports/flat_timing.txt``; at SS the worst are the
  top into the stager (+61.8 ps setup) and the stager into ``u_quadrant0`` (+3.2 ps hold). On
  run A's layout the same script had failed on a setup slack of -7e38 ps, the scan output
  loops.
* ``make clock-table`` wrote ``doc/clock_table.rst`` and failed with 31 budget misses and three
  broken limits: insertion delay 713.7 ps at SS (limit 600), skew 207.0 ps at SS and 111.3 ps
  at FF (limit 100). The partitions' pins arrive at 194 ps (stager) and 371 to 395 ps
  (quadrants) from the root, the top's flops at 524 / 560 / 670 ps (min, mean, max), 135 ps
  later at their latest than the clock tree stage estimated. The banks stand 38 ps
  (quadrants) and 26 ps (stager) ahead of their flops.
* ``make level-reports`` passed at every level: hold buffers 1.22%, 3.42% and 1.99% of cell
  area, SLVT 24.98%, 16.04% and 13.84% of cells (quadrant, stager, top), utilization 53.4% and
  49.5% in the partitions and 34.3% of the top's core outside them, every channel within
  12 um.
* ``make reports-cases`` passed: each script failed on each of its bad cases. The clock
  table's case of a late quadrant clock fails on a limit that the real design breaks too, so
  it shows less than a case on a passing design would.
* ``make handoff`` wrote its nine files from the routed top (GDS merged with the partitions',
  LEF, Liberty at three corners, netlist, SPEF, both SDCs).

Not run
-------

- ``make signoff`` in one piece.
- The stager's ECO with its unchanged cells locked during legalization.
- Any analysis of the top's static drop, its M4 and M7 DRC misses and the shorts that LVS
  finds beyond the router's.
- Run C's sign-off run, stopped in DRC once run B's routing was under way; the checks it had finished
  read setup -163.4 ps and func hold -11.4 ps.
