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

![Quadrant after routing](runs/mxu_quadrant-final.png)

## Status

The RTL is complete at full size, passes its testbench and is frozen at
commit 1485244: a later RTL change needs a reason from a report, a review or
a failing test. Every level has its clock tree and scan chains. Only
`SIGNOFF PASS` from `signoff` counts, and every measured miss stands in
`signoff/pending` with its figure.

The quadrant is signed off: routed to GDS, `make signoff-mxu_quadrant` gives
`SIGNOFF PASS` with all 27 checks (run final-3, flow of commit 68cc29f,
repeated to the last figure from an empty build in final-4), and the scan
shift simulation passes through its final netlist. The stager now has a
cell-free routing channel over its keep-out, no rows beside the keep-out's
north-west corner and a denser M5 grid (run final-4). It routed to 0 violations in seventeen
iterations, and its first full sign-off run passes routing, DRC, LVS,
equivalence, gate-level simulation and a static drop of 0.331%, and fails on
setup (-39.7 ps), hold (-3.1 ps), slew, clock slew, structure and register
checks, each in `signoff/pending` (run final-4). Its scan shift simulation
passes through its final netlist. The top's
global routing converges (0 overflow in 30 iterations, on the partitions'
views from their clock tree stage) since the stager moved one track step
west, but the incremental route after the flow's repair stopped on congestion
(run final-4). So the stager is routed to GDS but not signed off, and the
top has no GDS, no sign-off run, no merged GDS and no flat timing yet (see
Open). Figures come from the
commits named in each run record in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz | quadrant: setup +27.1 ps, hold +6.6 ps, both modes, SS and FF, extracted; stager routed: setup -39.7 ps, hold -3.1 ps (misses, in `signoff/pending`); top +0.03 ps after its clock tree, on placement parasitics | final-3, final-4 |
| Placed cells | about 125,000 | 126,290 at placement (4 x 22,089, 20,978, 16,956) | place-2 |
| Sustained workload | at least 0.90 of peak | 61.34 of 64 MACs per cycle, 0.958 | bench `test=workload` |
| Store slice to `l2w_valid` | at most 10 cycles | 10 cycles | bench `test=store_latency` |
| Utilization | quadrant 52%, stager 46% | 53.4% (routed), stager 46% (placed) and 48% (clock tree) | final-3, final-4 |
| Top channels | at most 12 um | 6 um, west column 12 um | floorplan check |
| Keep-out | 15 x 15 um, south-west quarter, nothing through M7 | in place, check passes | floorplan check |
| SLVT share | at most 32% of cells | quadrant 25.0% (routed), stager 16.0% (clock tree) | final-3, cts-2 |
| Hold buffers | under 8% of cell area | quadrant 1.22% (routed), stager 3.51% (clock tree) | final-3, cts-2 |
| Banks' clock | 30 ps ahead of the flops at SS | quadrant 41 ps, stager 28 ps ahead | cts-2 |
| Partition clock pins | 180 ps from the root, within 10 ps | quadrants 321 to 342 ps, stager 166 ps (views from the partitions' clock tree stage) | final-4 |
| Static IR drop | 0.5% a partition, 1.5% top | quadrant 0.368% (0.573% on VSS before the straps moved, 1.47% on the 5.4 um grid of final-1); stager 0.331% | final-3, final-4 |
| Power, workload | | quadrant 27.6 mW, stager 43.0 mW | final-3, final-4 |
| Coverage | 90% of lines and branches | 100% and 100% | CI |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | CI |
| Skew, insertion delay, flat | 100 ps, 600 ps | not measured (no routed top) | |
| Setup and hold, flat, both modes | met | not run (no routed stager and top) | |

### Closed

- Specification (`doc/`), interface, design review table with all twenty
  findings of the first review and the three of the second.
- Both Murphi protocol models (`make model`), with their four
  counterexamples replayed by the bench (`test=models`).
- Reference model and the self-checking bench: eleven runs, all passing.
- The full-size RTL of all three levels, with `DOT_DEPTH` set from the
  first synthesis, frozen at 1485244.
- Constraints by level and mode, the flow scripts to GDS for every level on
  the designed floorplan (the quadrant run to GDS), the power grid, scan
  flop replacement and stitching, clock trees to the budgets' structure
  (banks 30 ps ahead of the flops, trunks to the partitions, the top's flops
  balanced to the partitions'), and the partitions' timing views, one corner
  a session, from constraints without a driving cell on the clock.
- The project's own checks: the four-state reset simulation
  (`make fourstate`), the scan shift simulation (`make scan-shift`, passing
  on the quadrant's final netlist, and `make scan-cases`), flat timing
  across the levels (`make flat-timing`), the clock table
  (`make clock-table`), hold buffer area, SLVT share, utilization and
  channel widths (`make level-reports`), and the floorplan check in CI. Each
  fails on its bad cases; flat timing and the clock table have run only on
  stand-in netlists so far, and the clock table's bad case only on a
  stand-in whose skew already broke the limit.
- The quadrant: `SIGNOFF PASS`, 27 checks, after its M5 straps moved so that
  the rails beside the banks keep their vias (run final-3).
- The stager's detailed routing: 0 violations after seventeen iterations,
  once the rows over the keep-out, the 25 um above it and beside its
  north-west corner were cut (run final-4).
- The top's global routing converges, with M6 open over the quadrants, the
  middle of the channels beside the stager free of rows and the stager one
  track step west (run final-4).
- The partitions' abstracts for the top open windows at every signal pin, stop
  at M5 and leave M6 to the top's own cover, and `make views-LEVEL` checks each
  for pin access (`scripts/pin_access.tcl`, bad case `make pin-access-cases`).
  With the top's logic placed at a density of 0.8, these cut the top's
  global-route overflow from 112,262 to 16,571 (run final-3).
- `make signoff` and `make handoff` (not yet run through, since the stager
  and the top have no final database).

### Open

- The stager is routed but not signed off: setup -39.7 ps at SS (18
  endpoints on `u_quadrant2`'s slice paths beside the keep-out) and -35.3 ps
  on outputs, hold -3.1 ps at FF on one SRAM read address, 97 pins over the
  slew limit, four scan inputs without a port buffer, clock slew of 124.6 ps
  on 24 clock pins at TT, 10 constant outputs and 10 unread inputs not yet
  listed with reasons, and 113 registers whose next states differ from the
  RTL while equivalence with the synthesised netlist holds (run final-4, all
  in `signoff/pending`). None of these has been analysed, and the routed
  stager has had no ECO. Its detailed routing takes 1 hour 49 minutes on 7
  threads.
- The top's global routing converges, but the flow's incremental route after
  its repair (202 buffers for 99 slew and 2 capacitance violations, cells
  moved up to 65.9 um by legalization) stopped on congestion, and the router
  took the clock rule off the trunk net `clknet_1_1_0_core_clk` to converge
  (run final-4). With `-allow_congestion` given by hand, repair on
  global-route parasitics started from -204.5 ps of setup slack and left
  -62.5 ps on the L2 read bus into the stager, with 401 hold misses it could
  not repair, and detailed routing fell from 18,385 violations to 154 in ten
  iterations before the run was stopped. The top was built on both partitions' views from
  their clock tree stage; its last run on final views is still to come.
- Flat timing, the clock table and the scan shift simulation of the top wait
  for its final netlist. Flat timing and the clock table ran only on stand-in
  netlists; the scan shift simulation passed on the quadrant's and the
  stager's final netlists.
- The stager's denser M5 straps (0.216 um every 1.8 um, for a drop of
  0.331% at sign-off) start its detailed routing at 22,770 violations
  instead of 18,852 (run final-4).
- The partition pin windows rest on each partition's router keeping other
  nets' wires out of them; nothing in the partition flow enforces that, and a
  conflict would show only in the top's sign-off DRC.
- The stager's own clock insertion is 301 ps (budget 280 ps), so the top
  clocks its pin 153 to 171 ps before the quadrants' pins instead of within
  10 ps of them (`signoff/pending`, `clock_budget`, run final-3). The quadrant's own
  insertion is about 200 ps, below its 280 ps budget, and the top makes up
  the difference ahead of the quadrants' pins.
- Four mutants of the general draw and three of the control draw survive,
  within both bars (see the previous records); three lost resets are not
  analysed.
- The top's logic (about 2,600 um2 with its buffers) does not fit the 12 um
  west column and spills along the channels. The quadrant's pins are on M3
  only.
- Hand-off views (`make handoff`) have not been built from a final top.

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
