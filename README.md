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

![The top after routing, merged with the partitions' layouts (run final-5)](runs/mxu-final.png)

![Quadrant after routing](runs/mxu_quadrant-final.png)

## Status

The RTL is complete at full size, passes its testbench and is frozen at
commit 1485244: a later RTL change needs a reason from a report, a review or
a failing test. Every level has its clock tree and scan chains and is routed
to GDS from an empty build (run final-5). Only `SIGNOFF PASS` from `signoff`
counts, and every measured miss stands in `signoff/pending` with its figure.

The quadrant is signed off: `make signoff-mxu_quadrant` gives `SIGNOFF PASS`
with all 27 checks (run final-3, flow of commit 68cc29f, repeated to the last
figure from empty builds in final-4 and final-5), and the scan shift
simulation passes through its final netlist. The stager routes to 0
violations in seventeen iterations and gives `SIGNOFF OPEN`: 24 checks pass,
and setup (-39.7 ps), hold (-3.1 ps), slew and clock slew stay open in
`signoff/pending` (runs final-4 and final-5, the same figures). Its
structure and register checks now pass, with its tied and unread address
bits and its regrouped registers listed with their reasons.

The top is routed to GDS on the partitions' final views and merged with
their layouts (run final-5, run B, flow of commit 9925fda). Its clock tree
runs buffered trunks from a root buffer at the port to taps among the top's
own registers and to the five partition pins, and balances every group, the
ring clock's registers too, with a delay line (Floorplan page, Top clock
tree). Its first sign-off run gave `SIGNOFF FAIL`: structure, crossings,
equivalence, the RTL comparison, gate-level simulation, power and 15 more
pass, and slack, slew, clock slew, static drop, routing (32 violations left
by detailed routing), LVS (17 groups of shorted nets) and DRC fail; their
figures now stand in `signoff/pending`, and a second run with them gives
`SIGNOFF OPEN` (22 passed, the record check included). The
scan shift simulation passes through the top's chains with the partitions'
netlists, the level reports pass, and flat timing and the clock table run on
the routed design and report their misses. Figures come from the commits
named in each run record in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz | quadrant: setup +27.1 ps, hold +6.6 ps, both modes, SS and FF, extracted; stager: setup -39.7 ps, hold -3.1 ps; top: setup -101.1 ps (L2 read bus into the stager), hold -2.8 ps in func and -27.2 ps in shift (misses, in `signoff/pending`) | final-3, final-5 |
| Placed cells | about 125,000 | 126,290 at placement (4 x 22,089, 20,978, 16,956) | place-2 |
| Sustained workload | at least 0.90 of peak | 61.34 of 64 MACs per cycle, 0.958 | bench `test=workload` |
| Store slice to `l2w_valid` | at most 10 cycles | 10 cycles | bench `test=store_latency` |
| Utilization | quadrant 52%, stager 46% | quadrant 53.4%, stager 49.5% (routed); top 34.3% of the core outside the partitions | final-5 |
| Top channels | at most 12 um | 6 um, west column 12 um | floorplan check |
| Keep-out | 15 x 15 um, south-west quarter, nothing through M7 | in place, check passes | floorplan check |
| SLVT share | at most 32% of cells | quadrant 24.98%, stager 16.04%, top 13.84% (routed) | final-5 |
| Hold buffers | under 8% of cell area | quadrant 1.22%, stager 3.42%, top 1.99% (routed) | final-5 |
| Banks' clock | 30 ps ahead of the flops at SS | quadrant 38 ps, stager 26 ps ahead (flat, routed) | final-5 |
| Partition clock pins | 180 ps from the root, within 10 ps | quadrants 371 to 395 ps, stager 194 ps (flat, routed; a miss, `clock_budget` in `signoff/pending`) | final-5 |
| Static IR drop | 0.5% a partition, 1.5% top | quadrant 0.368%, stager 0.331%; top 2.61% on VDD and 4.46% on VSS at the stager (a miss) | final-3, final-4, final-5 |
| Power, workload | | quadrant 27.6 mW, stager 43.0 mW, whole design 161.9 mW | final-3, final-4, final-5 |
| Coverage | 90% of lines and branches | 100% and 100% | CI |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | CI |
| Skew, insertion delay, flat | 100 ps, 600 ps | 207 ps and 714 ps at SS, 111 ps and 419 ps at FF (misses, `doc/clock_table.rst`) | final-5 |
| Setup and hold, flat, both modes | met | func: setup -185.2 ps at SS (L2 read bus into the stager), hold -7.6 ps at FF (stager to `u_quadrant0`); shift: hold -27.2 ps at SS; misses | final-5 |

### Closed

- Specification (`doc/`), interface, design review table with all twenty
  findings of the first review and the three of the second.
- Both Murphi protocol models (`make model`), with their four
  counterexamples replayed by the bench (`test=models`).
- Reference model and the self-checking bench: eleven runs, all passing.
- The full-size RTL of all three levels, with `DOT_DEPTH` set from the
  first synthesis, frozen at 1485244.
- Constraints by level and mode, the flow scripts to GDS for every level on
  the designed floorplan, the power grid, scan flop replacement and
  stitching, the partitions' clock trees to the budgets' structure (banks
  30 ps ahead of the flops), the top's tree on trunks, taps and a delay line
  (Floorplan page, Top clock tree), and the partitions' timing views, one
  corner a session, from constraints without a driving cell on the clock.
- Every level routed to GDS from an empty build, the top's GDS merged with
  the partitions' layouts, and a full sign-off run at every level in both
  modes (run final-5).
- The project's own checks: the four-state reset simulation
  (`make fourstate`), the scan shift simulation (`make scan-shift`, passing
  on all three levels' final netlists, and `make scan-cases`), flat timing
  across the levels (`make flat-timing`), the clock table
  (`make clock-table`, `doc/clock_table.rst`), hold buffer area, SLVT share,
  utilization and channel widths (`make level-reports`, passing at every
  level), and the floorplan check in CI. Each fails on its bad cases; flat
  timing and the clock table now run on the routed design (run final-5).
- The quadrant: `SIGNOFF PASS`, 27 checks (runs final-3 to final-5).
- The stager's detailed routing (0 violations after seventeen iterations)
  and its structure and register checks (run final-5).
- The top's structure, crossings, equivalence and RTL comparison checks, once
  its scan outputs' inner nets no longer bore the ports' names and the scan
  outputs and tied address bits were listed as crossings (run final-5).
- The partitions' abstracts for the top open windows at every signal pin, stop
  at M5 and leave M6 to the top's own cover, and `make views-LEVEL` checks each
  for pin access (`scripts/pin_access.tcl`, bad case `make pin-access-cases`).
- The hand-off views (`make handoff`) built from the routed top (run final-5).

### Open

- The top's setup: -101.1 ps at SS on the L2 read bus into the stager
  (71 endpoints; -185.2 ps in flat timing). The bus arrives 550 ps after the
  clock, crosses the north quadrants on M7 where the top has no rows for
  repeaters, and the stager's final view asks 57 ps more of it than its clock
  tree view did. It needs a floorplan or interface change, not repair.
- The top's hold: -2.8 ps at FF in func, -27.2 ps at SS in shift (the ring
  station's status acknowledge into its synchronizer), and -7.6 ps at FF in
  flat timing on the hop from the stager to `u_quadrant0`.
- The top's clocks: the partitions' pins arrive 194 ps (stager) and 371 to
  395 ps (quadrants) from the root against 180 within 10; skew 207 ps and
  insertion 714 ps at SS against 100 and 600 (clock table). The top's flops
  reach 524 to 670 ps in flat timing where the tree stage estimated 494 to
  535 ps. Lockup latches stand beside the next flop of their chain but take
  the launching flop's leaf clock, which gives 26 clock pins up to 369.8 ps
  of slew.
- The top's 370 slew violations at SS, left after repair on global-route
  parasitics.
- The top's routing: 32 violations after twenty iterations of detailed
  routing (10 of them M6 shorts to the supply straps over the stager's west
  part), 17 groups of shorted nets in LVS, some of which the router did not
  report and which may lie where top wires meet the partitions' own metal in
  their pin windows, and DRC (run final-5; run A of final-5 also showed
  `M4.W.3` and `M7.W.2` misses, not analysed).
- The top's static drop: 2.61% on VDD and 4.46% on VSS at the stager's east
  part (limit 1.5%), not analysed.
- The stager's setup (-39.7 ps), hold (-3.1 ps), 97 slew violations, four
  scan inputs without a port buffer and 24 clock pins over the slew limit
  (runs final-4 and final-5). The ECO stage (`flow/common/eco.tcl`) repaired
  them on final-4's database, but its full reroute stalled at 143 to 146
  violations beside the keep-out's north corners, so it is off. Its detailed
  routing takes about 2 hours on 7 threads.
- The stager's own clock insertion is 304 ps (budget 280) and the quadrants'
  197 ps; the top balances every group to the latest instead of meeting the
  pin budget.
- Four mutants of the general draw and three of the control draw survive,
  within both bars (see the previous records); three lost resets are not
  analysed.
- The top's logic (about 2,600 um2 with its buffers) does not fit the 12 um
  west column and spills along the channels. The quadrant's pins are on M3
  only.
- The clock table's bad case (a late quadrant clock) fails on a limit that the
  routed design breaks too, so it no longer shows that the script can tell
  them apart.
- `make signoff` has not been run through in one piece: this run built the
  levels and ran each goal by hand, and the top's clock tree stage ran twice.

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
| `make handoff` | the top's GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration |
| `make signoff` | every level from a clean checkout to GDS, the sign-off runs and the project's scripts (hours) |
| `GRT_DB=DB openroad -exit scripts/grt_probe.tcl` | a short global route of a database with the top's layer settings, to compare floorplans (not a sign-off figure) |
| `DROP_DB=DB DROP_SDC=SDC openroad -exit scripts/drop_probe.tcl` | a static drop estimate of a database at an assumed activity of 0.2 (not a sign-off figure) |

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
| `doc/integration.rst` | hand-off views, supplies, clocks, modes and constraints for chip integration |
| `doc/clock_table.rst` | clock latency and skew budgets beside the measured figures (generated) |
| `runs/` | the run table and a record of each run that decided something |
