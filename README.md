# epazote-mxu

epazote-mxu is the INT8 outer-product array of one CPU core's matrix
extension. It takes 64-bit commands from the core, loads INT8 operand tiles
from the L2, multiplies them on 64 processing elements into sixteen 8 x 8
INT32 accumulator tiles, moves accumulator rows and columns between its
banks and the L2, and reports completion on a 32-bit release-token vector.
It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the
project's own Tcl hooks, as a top level (`mxu`), one stager partition
(`mxu_stager`) and four copies of the quadrant partition (`mxu_quadrant`),
with twelve `fakeregfile_64x64` SRAMs.

![The top routed with eight iterations of detailed routing, without its supply grid: the partitions framed, clock nets in magenta, the keep-out in red (run final-8)](runs/mxu-final-8.png)

## Status

The RTL is complete at full size and passes its testbench. It was frozen at
commit 1485244; the one change since, at ea18d98, keeps the top's handshake
outputs gated until the partitions have taken their reset, for the failing
bench run `test=reset_short` (resets of one and two cycles). Every level has
its clock tree and scan chains. Only `SIGNOFF PASS` from `signoff` counts,
and every measured miss stands in `signoff/pending` with its figure.

Run final-11 (run record final-11) began the release run: `make signoff` from a clean
clone of commit 9804f26 with an empty build folder, in one piece. It signed off the quadrant
(`SIGNOFF PASS`, 27 checks) and the stager (`SIGNOFF OPEN`, 24 passed, the same figures as
final-10 S5), and built the top through detailed routing; its detailed routing stood at 266
markers after sixteen iterations, rose to 2,015 in the seventeenth, and had not ended when the
session's work was landed, so no top sign-off, project script or hand-off view came from it.
The stager's
moved clock leaves now hang from their nearest branch buffer (commit 66c1772, run S6): its
port skew fell from 52.4 to 32.1 ps, so its `clocks` group passes, and setup stands at -16.9 ps
inside and -8.3 ps on outputs, with four slew pins (worst 0.3346 ns). S6's own run read
`SIGNOFF FAIL` only because the pending row for its clocks still stood; the row is gone, and
the `clocks` group alone then passed (S6C). A higher placement density for the top (0.94)
overflowed its first global route by 1,604 against 167 at 0.88, and a cell-free strip beside
the stager's west pins did not lower the overflow at placement: neither was kept. On the
stager of 66c1772 the top (T7) routed to 32 markers after twenty iterations, the fewest yet,
beside the stager's west end; it has no final database or sign-off yet.

Run final-10 (run record final-10) routed the stager to the end again, twice, and changed
the top's flow; it built no top on the new stager. With rows cut at the keep-out's north-east
corner, the stager routed clean after nine iterations (S3); its sign-off failed on one gated
clock leaf whose buffer stood 77 um from its registers (94.0 ps of clock slew against 60). With
far leaf buffers moved to their registers (S5, commit b5b4350) it routed clean after ten
iterations and gives `SIGNOFF FAIL` with 25 checks passed: the clock slew is met, and what is
left is a port skew of 52.4 ps against 50 on three registers of the late gated leaves, setup
-18.3 ps inside and -15.0 ps on four outputs, and four slew pins (worst 0.360 ns). A repair of
those on the routed extraction, routed again, undid itself and is off. The top now balances
its clock groups again on the routing stage's own global route (commit cddad82) and places at
a density of 0.88 (965da26): on final-8's partitions and the new RTL (T6) its global route
overflowed by 83, setup stood at -12.1 ps after the repair, and detailed routing left 93
markers after twenty iterations, against 1,475 after eight in final-8. The top's figures below
are still final-8's, since T6 ran on final-8's partitions in a folder of its own.

Run final-9 (run record final-9) fixed the short-reset miss in the top's RTL, and the
quadrant's sign-off on the new RTL gave `SIGNOFF PASS` again, with the same figures. It
replaced the stager's fanout bound by splitting wide nets by placement and buffering long
wires, and took the tree builder's rule off the roots of the top's tap trees.

Run final-8 is the release run: `make signoff` from a clean clone with an
empty build folder (run record final-8). It built both partitions from empty
and signed them off, built the top through global routing, and was stopped
in the top's detailed routing, which had not converged after two of its
twenty iterations and would not have ended within the session. The same
global-route database was then routed with eight iterations in a folder of
its own and taken through the final stage, sign-off and the project's
scripts: the top's figures below come from that database, which still has
1,475 routing violations, so the top has no clean routed database and the
release is not cut.

The quadrant is signed off: `SIGNOFF PASS` with all 28 checks (final-8,
the same figures as final-7, and again in final-9 on the new RTL). The stager gives
`SIGNOFF OPEN` on slack and electrical (final-11 S6, above: 25 checks passed and `clocks`
failed only on its outdated pending row, which is now removed); in final-8 it gave
`SIGNOFF OPEN` with 26. The top gives `SIGNOFF OPEN` on the eight-iteration database
(figures below). The south quadrants now stand on the die's south edge and
the south channel is 7.1 um, which took the ring station off a two-row strip
along the die's bottom (Floorplan page, Sizes). In run final-8 the
partitions ran the flow of commit 801171c and the top that of 0d110f4
(runs/index.rst gives each run's commit).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz | quadrant: setup +27.1 ps, hold +6.6 ps, both modes, SS and FF, extracted; stager (final-11 S6): setup -16.9 ps inside and -8.3 ps on outputs, hold +5.7 ps; top (eight-iteration routing, 1,475 routing violations left): setup -120.3 ps (the sequencer's own paths), hold -0.8 ps at FF; misses, in `signoff/pending` | final-8, final-11 S6 (stager) |
| Placed cells | about 125,000 | 126,290 at placement (4 x 22,089, 20,978, 16,956) | place-2 |
| Sustained workload | at least 0.90 of peak | 61.34 of 64 MACs per cycle, 0.958 | bench `test=workload` |
| Store slice to `l2w_valid` | at most 10 cycles | 10 cycles | bench `test=store_latency` |
| Utilization | quadrant 52%, stager 46% | placed: quadrant 51.7%, stager 45.6%; routed: quadrant 53.4%, stager 51.1% (repair, tree and hold buffers on top of the placed target); top 35.5% of the core outside the partitions | place-2, final-8 |
| Top channels | at most 12 um | 6 um, 7.1 um south of the stager, west column 11.88 um | level reports, final-8 |
| Keep-out | 15 x 15 um, south-west quarter, nothing through M7 | in place, check passes | floorplan check |
| SLVT share | at most 32% of cells | quadrant 24.98%, stager 15.10%, top 11.03% (routed) | final-8 |
| Hold buffers | under 8% of cell area | quadrant 1.22%, stager 3.00%, top 4.62% (routed) | final-8 |
| Banks' clock | 30 ps ahead of the flops at SS | quadrant 38 ps, stager 30 ps ahead (flat, routed) | final-8 |
| Partition clock pins | stager 220 ps, quadrants 290 ps, within 15 ps (Clock table page) | stager 259 ps, quadrants 333 to 354 ps at SS (misses, `clock_budget` in `signoff/pending`) | final-8 (eight-iteration routing) |
| Static IR drop | 0.5% a partition, 1.5% top | quadrant 0.368%, stager 0.331%, top 0.432% | final-8 |
| Power, workload | | quadrant 27.6 mW, stager 42.8 mW, whole design 161.3 mW | final-8 |
| Coverage | 90% of lines and branches | 100% and 100% | CI |
| Mutants | 26 of 30, 14 of 20 | top's draw: 28 of 30, 18 of 20 (103 proved equivalent by the check this time); quadrant's draw: 29 of 30, 18 of 20 (3, 90 and 100 equivalent by the arguments in the Design review page) | top's sign-off run, final-8; the quadrant's mutant run on ea18d98 |
| Skew, insertion delay, flat | 100 ps, 600 ps | 158.5 ps and 610.2 ps at SS, 103.6 ps and 390 ps at FF (misses; the top's own flops spread from 415 to 540 ps, `doc/clock_table.rst`) | final-8 (eight-iteration routing) |
| Setup and hold, flat, both modes | met | func: setup -120.3 ps at SS (TNS -5.4 ns, the sequencer's paths; -72.7 ps on the scan link from `u_quadrant1` to `u_quadrant2`), hold -8.0 ps at FF (the top into the stager's `load_tile`); shift: hold -8.0 ps at FF; misses | final-8 (eight-iteration routing) |

### Closed

- Specification (`doc/`), interface, design review table with all twenty
  findings of the first review and the three of the second.
- Both Murphi protocol models (`make model`), with their four
  counterexamples replayed by the bench (`test=models`).
- Reference model and the self-checking bench: twelve runs, all passing.
- The full-size RTL of all three levels, with `DOT_DEPTH` set from the
  first synthesis, frozen at 1485244.
- Constraints by level and mode, the flow scripts to GDS for every level on
  the designed floorplan, the power grid, scan flop replacement and
  stitching, the partitions' clock trees to the budgets' structure (banks
  30 ps ahead of the flops), the top's tree from the floorplan (a trunk to a
  hub under the stager's clock pin, branches to every partition, taps and a
  delay line for the top's own registers) balanced on a global route of the
  tree stage (Floorplan page, Top clock tree),
  and the partitions' timing views, one corner a session, from constraints
  without a driving cell on the clock.
- Every level routed to GDS, the top's GDS merged with the partitions'
  layouts, and a full sign-off run at every level in both modes (partitions
  from an empty build in run final-5, the top in run final-6).
- `make signoff` run through in one piece (run final-6, 45 minutes on an up
  to date build): every sign-off run, the scripts and the hand-off views.
- The top's static drop (0.455% on VDD, 0.427% on VSS against 1.5%), its hold
  in both modes, its lockup latches' clock slew and DRC's `M7.W.2` (run
  final-6): the partitions' supply pins come in pieces under the top's straps
  (checked by `flow/mxu/supply_cuts.tcl`), the flow keeps hold between the
  two clocks, each lockup latch stands by its launching flop and the M6-M9
  stacks have four columns of cuts.
- The project's own checks: the four-state reset simulation
  (`make fourstate`), the scan shift simulation (`make scan-shift`, passing
  on all three levels' final netlists, and `make scan-cases`), flat timing
  across the levels (`make flat-timing`), the clock table
  (`make clock-table`, `doc/clock_table.rst`), hold buffer area, SLVT share,
  utilization and channel widths (`make level-reports`, passing at every
  level), and the floorplan check in CI. Each fails on its bad cases, and the
  clock table's case must now break a limit with figures of its own, not only
  those that the design itself breaks.
- The quadrant: `SIGNOFF PASS`, 28 checks (runs final-3 to final-9; final-8 from an empty build, final-9 on the RTL of ea18d98).
- The stager's clock slew, hold, scan input buffers, chains ending at their
  `scan_out` pins and detailed routing (0 violations), run final-8; its
  internal setup, met in final-7, misses again in final-8 (see Open).
- Mutants: 28 of 30 and 17 of 20 caught; the bench now catches the lost
  reset of the ring station's request synchronizer and the stuck write of a
  slot's line-walk flags, and the surviving ones are equivalent for the
  reasons in the Design review page, Surviving mutants.
- Resets: each reset alone, in mid-traffic and with an access at the first
  edge after it (`test=reset_core`, `test=reset_ring`), and core resets of
  one and two cycles late in a store and along a tile load
  (`test=reset_short`, which failed on the top before commit ea18d98 and
  passes since).
- Integration notes (`doc/integration.rst`): placement, pins, keep-out,
  supplies, clocks, resets, scan, port timing and the partitions' budgets.
- The top's structure, crossings, equivalence and RTL comparison checks (runs
  final-5 and final-6).
- The partitions' abstracts for the top open windows at every signal pin, stop
  at M5 and leave M6 to the top's own cover, and `make views-LEVEL` checks each
  for pin access (`scripts/pin_access.tcl`, bad case `make pin-access-cases`).
- The hand-off views (`make handoff`), all three corners of every level in one run, from final-8's partitions and the top's eight-iteration routing; LEF and netlist checks pass at every level.

### Open

- The top has no clean routed database. In the release run (final-8) its
  detailed routing stood at 12,338 violations after two of twenty
  iterations and was stopped for the session's time; the same global route
  routed with eight iterations ended at 1,475, most of them in the channels
  beside the stager at x 60 to 80 um, where the top's logic spilled from the
  west column is densest. LVS finds 92 short groups (VDD and VSS among them)
  and DRC the router's leftovers there. Final-6's top, on the old clock tree,
  ended at 46. Without the tree builder's rule on the tap trees' roots
  (commit f5cc3a1, run final-9 T1) the global route overflowed by 231 and
  detailed routing stood at 2,192 after six iterations, still densest at x 60
  to 70 um and x 10 to 30 um in the channels beside the stager. Keeping the
  top's cells out of the partitions' pin windows (rows cut from x 56 to
  93 um) stopped the placer with `GPL-0305` and was not judged.
- The top's logic (about 2,700 um2 with its buffers) still does not fit the
  12 um west column: the ring station now stays in the column since the
  south quadrants stand on the die's edge, but the sequencer spills into
  both channels, the north strip and the channel between the south
  quadrants. No bounded region for it has been built.
- The top's setup: -120.3 ps at SS on 170 endpoints (the sequencer's own
  paths), a hold buffer driving 32 fF at global route among the causes; hold
  -0.8 ps at FF on two L2 read inputs; 204 slew pins (worst 0.75 ns); port
  skew 53.2 ps on `cmd_ready` (final-8, eight-iteration routing).
- Clocks (flat, final-8): skew 158.5 ps and insertion 610.2 ps at SS against
  100 and 600. The partitions land together (their flops within about 70 ps,
  most of it the stager's own spread of 69.7 ps against 40), but the top's
  own flops spread from 415 to 540 ps after the pin: the tree stage balanced
  them on a global route that the routed design did not follow. In run
  final-9 T1 the column's three large groups of the top's registers read
  577 to 605 ps on the routing stage's global route, against the tree
  stage's target of 508.6 ps.
- The stager (final-11 S6, commit 66c1772): setup -16.9 ps inside (the
  input `l2w_ready` into `u_slice`) and -8.3 ps on eight outputs, where the
  repairs on global-route parasitics had left +11.1 ps; four slew pins (worst
  0.3346 ns on a long-wire repeater pair); its flops spread over 470.0 to
  523.7 ps at the tree stage (53.7 ps against the budget of 40). Its port skew
  (32.1 ps) is met since the moved leaves hang from their nearest branch
  buffer. A repair on the routed extraction (`flow/common/timing_eco.tcl`,
  run final-10 E1) undid itself once routed again, and incremental rerouting
  of only the changed nets crashed the detailed router, so it is off. The
  release run's stager is still final-10 S5's (it began before 66c1772).
- Flat timing (final-8): func setup -120.3 ps at SS and -72.7 ps on the scan
  link from `u_quadrant1` to `u_quadrant2`; hold -8.0 ps at FF from the top
  into the stager's `load_tile` in both modes.
- DRC `M4.W.3` at the banks inside the partitions, a `tool:` row: the top's
  sign-off run of final-8, with the banks' LEF named, still read them as
  empty cells; all 275 markers lie within 2.5 um of a bank. Tried again
  with `signoff` 1.6d on final-8's top (drc alone, run final-10 M4W3): the
  same 275 markers, and no note that the top's run took the banks as their
  LEF pins, as the stager's own run notes. `make
  bank-markers` stands in: it fails on any such marker farther than 2.5 um
  from every bank (passes on final-8, fails on its bad case).
- Hand-off: the stager's views miss their own check by up to 37.2 ps and the
  top's by up to 54.4 ps (final-8); the partitions' views still carry a
  BUFx4 driving cell on their data inputs.
- The quadrant's surviving mutants 3, 90 and 100 are equivalent by the
  arguments in the Design review page, Surviving mutants, which the mutant
  check cannot prove, since it takes the quadrant alone with free inputs.
- The top's routing (final-11): on the committed flow, detailed routing
  leaves its last markers beside the stager's west end and at the mouth of
  the south channel (x 0 to 20 um, y 60 to 120 um), where the stager's 179
  west pins meet the column's logic: 93 after twenty iterations in final-10
  T6, 266 after sixteen in the release run (REL; 1,293 after eighteen, not
  ended), and 32 after twenty on the stager of 66c1772 (T7; 29 of them at x 0
  to 40 um, three on a clock trunk at x 120 um), whose final stage's routing
  repair had not ended. A
  density of 0.94 overflowed the first global route by 1,604 (0.88: 167), and
  a cell-free strip of the column beside those pins did not lower the
  overflow at placement. Setup after the routing stage's repair: -58.9 ps
  (REL, `l2r_rsp_valid` into the stager) and -134.2 ps (T7, the top's output
  `scan_out[4]` from the stager's west edge). No top of the new partitions has
  a final database or a sign-off; the top's figures above are final-8's.

## Release 1.0

Not cut. The release run of this session (final-11 REL, see its run record) ran `make signoff`
once from a clean clone of commit 9804f26 with an empty build folder, in one piece, on this
machine; it had not ended when the session's work was landed, so the top's sign-off, the
project's scripts and the hand-off views of that build do not exist. What it gave:

| Level | Verdict | Open |
|---|---|---|
| `mxu_quadrant` | `SIGNOFF PASS`, 27 checks; `--release`: `SIGNOFF PASS`, 28 checks | none |
| `mxu_stager` | `SIGNOFF OPEN`, 24 passed; `--release`: `SIGNOFF FAIL`, 25 passed | slack (-18.3 ps inside, -15.0 ps on outputs), clocks (port skew 52.4 ps), electrical (4 slew pins), each a pending row |
| `mxu` | not signed off: detailed routing at 1,293 markers after 18 of 20 iterations (266 after 16), not ended | routing, and every row of `signoff/pending` for `mxu` |

The release run's stager is final-10 S5's flow (commit 9804f26 predates 66c1772); the stager
of commit 66c1772 (final-11 S6) meets the port skew. The last top with a sign-off run is still
final-8's eight-iteration database (`SIGNOFF OPEN`, 22 passed; routing, drc with the `tool:`
row M4.W.3, lvs, slack, clocks, electrical and levels open). No `--release` run was made at
the top, since it has no routed database without violations. A `make signoff` from an empty
build took 1 hour 27 minutes to the end of the partitions' flows and views (both side by
side), and the top's flow then took 38 minutes through its global routing stage and about 2.5 hours more
to its eighteenth iteration of detailed routing; the top's final stage, sign-off and the
scripts would come on top of that.

To rebuild the hand-off views from a routed build: `make handoff`
(`HANDOFF_OUT` sets the folder, `build/handoff` by default), then
`make handoff-cases` for the checks' bad cases.

## Using the repository

You need the tools of this machine's image: `signoff` (the project's
sign-off command, which judges every check below and is not part of this
repository), OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and,
for the protocol models only, the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: everything CI runs |
| `make bench` | the testbench on the RTL through `signoff` (lock, design, bench) |
| `make mutants` | bench, coverage and mutants |
| `make fourstate` | four-state reset simulation in Icarus, and its failing case |
| `make model` | both Murphi protocol models (outside CI, about 4 minutes) |
| `make place-LEVEL` | the flow to placement for `mxu_quadrant`, `mxu_stager` or `mxu` |
| `make early` | `signoff run --early` on every level |
| `make check-floorplan` | floorplan and scan targets on the placed levels |
| `make final-LEVEL` | the flow to GDS for one level, with clock tree, scan stitching and routing |
| `make views-LEVEL` | a partition's timing views (one corner a session) and its abstract for the top, checked for pin access |
| `make pin-access-cases` | the pin access check on an abstract with one-pitch windows, which must fail |
| `make signoff-LEVEL` | `signoff run` in full on one routed level, recorded in `runs/signoff.csv` |
| `make scan-shift` | scan shift simulation through every chain of every level |
| `make flat-timing` | flat timing of all three levels' final netlists, both modes, SS and FF |
| `make clock-table` | clock latencies and skew against the budgets |
| `make level-reports` | hold buffer area, SLVT share, utilization and channel widths |
| `make handoff` | every level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC for chip integration, each view checked as it is written |
| `make handoff-cases` | each hand-off check on a bad view, which must fail |
| `make bank-markers` | the top's DRC `M4.W.3` markers placed against the banks inside the partitions, after `make signoff-mxu`; `make bank-markers-cases` its bad case |
| `make layout-view` | pictures of the routed levels without the supply grid, with the clock nets |
| `make signoff` | every level from a clean checkout to GDS, the sign-off runs and the project's scripts (hours) |
| `GRT_DB=DB openroad -exit scripts/grt_probe.tcl` | a short global route of a database with the top's layer settings, to compare floorplans (not a sign-off figure) |
| `DROP_DB=DB DROP_SDC=SDC openroad -exit scripts/drop_probe.tcl` | a static drop estimate of a database at an assumed activity of 0.2 (not a sign-off figure) |
| `CLOCK_DB=DB CLOCK_SDC=SDC [CLOCK_SPEF=SPEF] [CLOCK_RC="R C"] openroad -exit -no_init scripts/clock_arrivals.tcl` | the top's clock arrivals at its partition pins, delay line and trunk heads, estimated and extracted, to fit the tree's clock wire estimate |

Every flow stage saves its database under `build/flow/LEVEL/` and reruns
only when the content of its inputs changes. `build/` may be a link to a
folder elsewhere. The flow runs on 7 threads a level (`FLOW_CORES`), two
levels side by side; CI runs it on 4.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the plan: levels, data flow, sequencer, stager, quadrant, partition ports, ring station |
| `doc/interface.rst` | ports, commands, ring registers, order and resets, as the testbench checks them |
| `doc/floorplan.rst` | die, regions, pins, keep-out and power grid, with their derivation |
| `doc/protocol_models.rst` | the two Murphi models, their findings and what they leave out |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/integration.rst` | placement, pins, keep-out, supplies, clocks, resets, ring, scan, port timing and the partitions' budgets for chip integration, with the hand-off views |
| `doc/clock_table.rst` | clock latency and skew budgets beside the measured figures (generated) |
| `runs/` | the run table and a record of each run that decided something |
