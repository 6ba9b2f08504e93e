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

![The top on the mended RTL, routed to 240 markers, without its supply grid: the partitions framed, clock nets in magenta, the keep-out in red (run final-14 T14)](runs/mxu-final-14.png)

## Status

The RTL is complete at full size and passes its testbench. It was frozen at
commit 1485244. Two changes followed: ea18d98 keeps the top's handshake outputs
gated until the partitions have taken their reset (bench run `test=reset_short`,
resets of one and two cycles), and 771a23f mends two faults found by simulation
at 11cc8e1. A `rst_n` pulse with no `core_clk` edge inside it reached the
partitions an edge after the sequencer, so the pins opened early and events from
before the reset were counted after it; the partition reset register and the
partitions' own reset registers now clear asynchronously and release at an edge.
A lowered `rd_limit` let the stager's skid request reach the L2 above the new
limit; the skid entry now waits for the limit. The bench checks both (runs
`test=reset_short` and `test=config`, commit 317e516), and they fail on
11cc8e1. The same commit sets the quadrant's clock source latency to its
budget, 290 ps. Every level has its clock tree and scan chains. Only
`SIGNOFF PASS` from `signoff` counts, and every measured miss stands in
`signoff/pending` with its figure.

Release 1.0 (commit 2df7637, below) predates 771a23f and carries both faults.

Run final-14 (run record final-14) routed the top on the mended RTL for the first time, on
R13's partitions (`make final-mxu FLOW_CORES=7`, commit ec38f67), and signed it off. The top's
west pins now stand in ordered groups (the command word level with the stager, the tokens and
the ring north of it; commit ec38f67): left to the pin placer the command word had split into
two clusters 50 um apart, and the routing stage's first global route overflowed by 353. With
the groups it overflowed by 205 and the setup repair started at -172.6 ps instead of -379.4 ps.
Detailed routing ended at 325 markers after twenty iterations and the final stage's repair at
241. The top gives `SIGNOFF OPEN` (23 passed; routing, drc, lvs, slack, electrical and levels
open): its `clocks` group passes, hold is met (+10.6 ps), setup misses by 270.9 ps on the L2
read inputs into the stager, where hold delay cells drive the route to the stager's pins, and
the flat clock skew (91.2 ps) and insertion (593.0 ps) are now within the specification's
limits. The top's figures below are this run's where they name final-14 T14. A stager run
with its port registers kept at their pin windows (S1, S2, not committed) is in the record.

Run final-13 (run record final-13) laid the design out again from an empty build
folder on the mended RTL (`make signoff FLOW_CORES=7 SIGNOFF_SIDE_CORES=2`, commit
5ea93db). The quadrant gives `SIGNOFF PASS` (28 checks; setup +9.4 ps, hold
+6.2 ps). The stager gives `SIGNOFF OPEN` (25 passed): internal setup is met, but
four outputs miss by up to 45.2 ps, two pins exceed the slew limit, and one
register of the L2 write port's gated clock, hung 93 um from its branch buffer,
reads 146.1 ps of clock slew at TT. The top's first global placement, which
ignores the pins, diverged on the new netlist (GPL-0305, in CI as well). It now
starts from cells spread over the west column (commit 5ea93db, P1). The top's
routing stage then ended with congestion, with the sequencer's line check at
-368.9 ps, and detailed routing stood at 3,410 markers after fifteen iterations
(release run: 32 after twenty). It was stopped as not converging. R13 therefore
has no top sign-off, flat timing, clock table or top hand-off views. The top's
top was routed afterwards, in final-14 (above).

Run final-12 (run record final-12) is the release run of 1.0: `make signoff` from a clean
clone of commit 2df7637 with an empty build folder, in one piece, in 4 h 43 min on a new
machine, then `--release` at each level (Release 1.0, below). It signed off the quadrant
(`SIGNOFF PASS`, 27 checks; `--release`: PASS, 28), repeated the stager of final-11 S6
(`SIGNOFF OPEN`, 25 passed, slack and electrical open), and took the top to GDS for the first
time on the new partitions: detailed routing ended at 32 markers after twenty iterations, and
the final stage's new routing repair, which keeps every wire, went to 44, so the 32-marker
database stayed. The top's sign-off gives `SIGNOFF FAIL` (21 passed; `clocks` fails only on
the outdated pending row of final-8's port skew, now removed; routing, drc, lvs, slack,
electrical and levels open). Hold is met at the top and flat in both modes for the first time,
the flat skew fell from 158.5 to 101.1 ps at SS (82.8 ps at FF) and insertion stands at
638.3 ps; setup misses by 200.9 ps on L2 read data into the stager. After the release commit,
three flow changes were judged on their own runs but not yet in a full build: the stager's
long-wire repair no longer uses the HB delay cells (S7: inside -16.9 to -9.6 ps, the same four
slew pins' count elsewhere), the top's scan outputs lose the repeaters left from the last
partition's old wire (T8: `scan_out[1]` from -133.7 ps to met), and the top's clock balance
takes back a round that widened the groups' spread (T9); on T9's global route the worst setup
was -229.4 ps on the sequencer's own paths, against REL's -133.7 ps.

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
markers after twenty iterations, against 1,475 after eight in final-8. T6 ran on final-8's
partitions in a folder of its own.

Run final-9 (run record final-9) fixed the short-reset miss in the top's RTL, and the
quadrant's sign-off on the new RTL gave `SIGNOFF PASS` again, with the same figures. It
replaced the stager's fanout bound by splitting wide nets by placement and buffering long
wires, and took the tree builder's rule off the roots of the top's tap trees.

Run final-8 was an earlier release run: `make signoff` from a clean clone with an
empty build folder (run record final-8). It built both partitions from empty
and signed them off, built the top through global routing, and was stopped
in the top's detailed routing, which had not converged after two of its
twenty iterations and would not have ended within the session. The same
global-route database was then routed with eight iterations in a folder of
its own and taken through the final stage, sign-off and the project's
scripts: the top's figures of that time came from that database, which still had
1,475 routing violations.

The quadrant is signed off: `SIGNOFF PASS` with all 28 checks under `--release` (final-12
REL, the same figures as final-8 and final-9). The stager gives `SIGNOFF OPEN` on slack and
electrical (final-12 REL, 25 checks passed; final-13 R13 on the mended RTL: slack, clocks and
electrical open). The top on the mended RTL gives `SIGNOFF OPEN` (final-14 T14, 23 passed;
routing, drc, lvs, slack, electrical and levels open). The south quadrants now stand on the die's south edge and
the south channel is 7.1 um, which took the ring station off a two-row strip
along the die's bottom (Floorplan page, Sizes). In run final-8 the
partitions ran the flow of commit 801171c and the top that of 0d110f4
(runs/index.rst gives each run's commit).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz | quadrant: setup +9.4 ps, hold +6.2 ps, both modes, SS and FF, extracted; stager: internal setup met, -45.2 ps on 4 outputs, hold +4.1 ps (final-13 R13, mended RTL); top (routed to 240 markers, mended RTL): setup -270.9 ps at SS (L2 read data into the stager), -31.3 ps at TT, -37.4 ps on `tok_release[27]`, hold +10.6 ps (final-14 T14); misses, in `signoff/pending` | final-13 R13, final-14 T14 |
| Placed cells | about 125,000 | 126,290 at placement (4 x 22,089, 20,978, 16,956) | place-2 |
| Sustained workload | at least 0.90 of peak | 61.34 of 64 MACs per cycle, 0.958, on a 16 x 16 x 1024 INT8 GEMM: four output tiles, each of 16 MMAs on freshly loaded A and B tiles followed by its eight row stores and a release, the L2 answering each read 20 cycles after the request, measured from the first accepted command to the last token | bench `test=workload` |
| Store slice to `l2w_valid` | at most 10 cycles | 10 cycles | bench `test=store_latency` |
| Utilization | quadrant 52%, stager 46% | placed: quadrant 51.7%, stager 45.6%; routed: quadrant 53.4%, stager 49.7% (repair, tree and hold buffers on top of the placed target); top 34.8% of the core outside the partitions | place-2, final-12 REL |
| Top channels | at most 12 um | 6 um, 7.1 um south of the stager, west column 11.88 um | level reports, final-12 REL |
| Keep-out | 15 x 15 um, south-west quarter, nothing through M7 | in place, check passes | floorplan check |
| SLVT share | at most 32% of cells | quadrant 24.98%, stager 16.32% (final-12 REL), top 12.53% (routed, final-14 T14) | final-12 REL, final-14 T14 |
| Hold buffers | under 8% of cell area | quadrant 1.22%, stager 3.26% (final-12 REL), top 5.21% (routed, final-14 T14) | final-12 REL, final-14 T14 |
| Banks' clock | 30 ps ahead of the flops at SS | quadrant 22 ps, stager 30 ps ahead (flat, routed) | final-14 T14 |
| Partition clock pins | stager 220 ps, quadrants 290 ps, within 15 ps (Clock table page) | stager 235.9 ps, quadrants 296 to 310.5 ps at SS (misses, `clock_budget` in `signoff/pending`) | final-14 T14 |
| Static IR drop | 0.5% a partition, 1.5% top | quadrant 0.368%, stager 0.331% (final-8), top 0.433% (final-14 T14) | final-8, final-14 T14 |
| Power, workload | | quadrant 27.7 mW, stager 42.7 mW (final-13 R13), whole design 160.9 mW | final-14 T14 |
| Coverage | 90% of lines and branches | 100% and 100% | CI |
| Mutants | 26 of 30, 14 of 20 | top's draw: 28 of 30, 17 of 20 (survivors 20, 23, 94 and 100, equivalent by the arguments in the Design review page, which the check cannot prove); quadrant's draw: 29 of 30, 18 of 20 (3, 90 and 100 equivalent by the same page's arguments) | top's sign-off run, final-12 REL; the quadrant's mutant run on ea18d98 |
| Skew, insertion delay, flat | 100 ps, 600 ps | 91.2 ps and 593.0 ps at SS, 79 ps and 378 ps at FF (met; the budgets of 80 and 550 ps miss, and the top's own flops spread over 60.2 ps, `doc/clock_table.rst`) | final-14 T14 |
| Setup and hold, flat, both modes | met | func: setup -358.0 ps at SS (TNS -7.83 ns, `l2r_rsp_data[120]` into the stager's `u_read`), hold +12.1 ps at SS and +6.5 ps at FF; func at FF and shift at SS and FF pass, hold included; setup misses | final-14 T14 |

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
- The quadrant: `SIGNOFF PASS`, 28 checks (runs final-3 to final-9; final-8 from an empty build, final-9 on the RTL of ea18d98, final-13 R13 from an empty build on the mended RTL of 771a23f).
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
  passes since), and pulses of 50 to 450 ps between two edges, with and
  without an access at the next edge (`test=reset_short`, and `test=config`
  for `rd_limit` lowered while the L2 holds a request; both fail on 11cc8e1
  and pass from 771a23f on).
- Integration notes (`doc/integration.rst`): placement, pins, keep-out,
  supplies, clocks, resets, scan, port timing and the partitions' budgets.
- The top's structure, crossings, equivalence and RTL comparison checks (runs
  final-5 and final-6).
- The partitions' abstracts for the top open windows at every signal pin, stop
  at M5 and leave M6 to the top's own cover, and `make views-LEVEL` checks each
  for pin access (`scripts/pin_access.tcl`, bad case `make pin-access-cases`).
- The hand-off views (`make handoff`), all three corners of every level in one run, from final-8's partitions and the top's eight-iteration routing; LEF and netlist checks pass at every level.
- The release run of 1.0 (final-12 REL): `make signoff` from a clean clone
  of commit 2df7637 with an empty build folder, in one piece, through every
  level's flow and sign-off, the project's scripts and the hand-off views
  (4 h 43 min), then `--release` at each level.
- The top's hold, at the top (+9.4 ps) and flat in both modes at SS and FF,
  and its `clocks` group, port skew included (final-12 REL; again on the
  mended RTL in final-14 T14: +10.6 ps).
- The top routed on the mended RTL and signed off to `SIGNOFF OPEN`
  (final-14 T14), with its project scripts: scan shift, level reports,
  clock table, flat timing, hand-off and bank markers.
- The interface's and specification's twelve unsettled cases (command
  withdrawal, response valid, lowered read limit, ring reset timing, capture
  at an update, `busy_cycles`, bad release order, quadrant reset), and the
  sustained rate's workload named in the table above.

### Open

- The top on the mended RTL (final-14 T14) gives `SIGNOFF OPEN`. Its
  routing ends at 240 markers in sign-off (190 of them at x 0 to 40 um,
  y 100 to 120 um, beside the stager's north-west corner and the north
  channel's mouth; release run: 32), LVS finds 36 shorts, and DRC, `M4.W.3`
  apart, 84 markers of seven rules at the same place. Rows `mxu:routing`,
  `mxu:lvs`, `mxu:drc`.
- The top's setup (final-14 T14): -270.9 ps at SS on 210 endpoints (TNS
  -7.11 ns) and -31.3 ps at TT, on the L2 read inputs into the stager: the
  tree stage's hold repair put HB4xp67 delay cells beside the input buffers
  in the channel between the north quadrants, and they drive the route down
  to the stager's pins (0.69 ns of slew). Outputs miss by 37.4 ps on 17
  endpoints (`partition_rst_n` through the pin gate to `tok_release`). 224
  slew pins at SS and 2 capacitance pins (the same delay cells; a net that
  one buffer in the column drives 70 um along the north strip to 22 ring
  station loads). Hold is met (+10.6 ps). Flat timing: func -358.0 ps at SS
  on the same input; hold met in both modes. Not tried: the delay cells
  moved to the stager's end of the route, as a scripted ECO on the routed
  database. Rows `mxu:slack`, `mxu:electrical`.
- The stager on the mended RTL (final-13 R13): outputs -45.2 ps on four
  endpoints (long wires from the port registers' last buffers to their pins;
  the registers of the two west ports stand up to 150 um east of their pins,
  drawn towards the B operand's SRAMs; S1 kept them at their windows but its
  L2 write port region congested the east strip, and S2 failed its
  placement check, run record final-14),
  two slew pins (worst 0.3432 ns), and a clock slew of 146.1 ps at TT on
  `u_slice/l2w_addr[45]`, hung 93 um from its branch buffer; rows
  `mxu_stager:slack`, `mxu_stager:electrical` and `mxu_stager:clocks`.
- The top's logic (about 2,600 um2 with its buffers) still does not fit the
  12 um west column: the sequencer spills into both channels and the north
  strip, no bounded region for it has been built, and its own paths decide
  setup whenever the L2 ports do not (T9: -229.4 ps at global routing, a
  `NOR2x1` driving 16 loads at 263 ps of slew).
- Clocks (flat, final-14 T14): skew 91.2 ps and insertion 593.0 ps at SS,
  within the limits of 100 and 600 but not the budgets of 80 and 550; the
  partitions' pins arrive late against their budgets (stager 235.9 ps
  against 220, quadrants 296 to 310.5 ps against 290 within 15), the top's
  own flops spread over 60.2 ps at SS and 78.7 ps at FF (budget 20) and the
  stager's over 62.5 ps (budget 40); 21 budget misses (row `clock_budget`).
- The stager in the release run (final-11 S6's flow): setup -16.9 ps inside
  (`l2w_ready` into `u_slice`) and -8.3 ps on eight outputs, four slew pins
  (worst 0.3346 ns, a pair of HB delay cells that the long-wire repair had
  chosen). With the HB cells barred from that repair (commit bd6fdb2, S7):
  -9.6 ps inside and -9.5 ps on outputs, four slew pins at the enables of two
  write clock gates (worst 0.3566 ns, each driven by a `NAND2x1` 74 um away).
  A repair on the routed extraction, routed again, undid itself (final-10 E1),
  so it is off.
- DRC `M4.W.3` at the banks inside the partitions, a `tool:` row: the top's
  sign-off run, with the banks' LEF named, still reads them as empty cells;
  tried again with `signoff` 1.6d in final-12 REL (253 markers) and in
  final-14 T14 (301 markers), all within 2.5 um of a bank. `make bank-markers` stands in: it fails on any such
  marker farther than 2.5 um from every bank (passes on final-14 T14's 380
  marker shapes, fails on its bad case).
- Hand-off (final-14 T14): LEF and netlist checks pass at every level and
  the quadrant's views pass. The stager's views (R13) read outputs up to
  33.7 ps early at FF, on outputs that end in long wires from port
  registers that the placer drew towards their SRAMs (run record
  final-14, S1); the top's views miss their flat comparison by up to
  90.9 ps (`l2r_rsp_data[120]`, behind a hold delay cell), hold at
  `l2w_ready` by 59.7 ps and outputs by 38.6 ps. Row `handoff`.
- The quadrant's surviving mutants 3, 90 and 100 and the top's draw's 20, 23,
  94 and 100 are equivalent by the arguments in the Design review page,
  Surviving mutants, which the mutant check does not prove: it takes the
  quadrant alone with free inputs, and at the top it proved none of them in
  final-12 REL.

## Release 1.0

Release 1.0 is commit 2df7637, cut from the closure's best routed design, which is not signed
off at the stager or the top. Its RTL has the two faults that commit 771a23f mends (a `rst_n`
pulse between two edges, and `rd_limit` lowered while the L2 holds a request; Status, above),
and the quadrant's constraints it ships set the stager's clock latency of 220 ps. Its release run (final-12 REL, run record final-12) ran `make
signoff FLOW_CORES=7 SIGNOFF_SIDE_CORES=2` once from a clean clone of that commit with an
empty build folder, in one piece, on this machine, from 20:35 to 01:18 UTC (4 h 43 min); it
ended with `signoff: failed: flat-timing clock-table handoff signoff-mxu`. Then `signoff run
signoff/LEVEL.toml --release` ran at each level of the same build.

| Level | `make signoff` | `--release` | Open |
|---|---|---|---|
| `mxu_quadrant` | `SIGNOFF PASS`, 27 passed | `SIGNOFF PASS`, 28 passed | none |
| `mxu_stager` | `SIGNOFF OPEN`, 25 passed | `SIGNOFF FAIL`, 26 passed; failed: slack, electrical | `mxu_stager:slack` (-16.9 ps inside, -8.3 ps on outputs), `mxu_stager:electrical` (4 slew pins, worst 0.3346 ns) |
| `mxu` | `SIGNOFF FAIL`, 21 passed; `clocks` failed only on the outdated row `mxu:clocks`, since removed | `SIGNOFF FAIL`, 22 passed; failed: routing, drc, lvs, slack, clocks (the outdated row), electrical, levels | `mxu:routing` (32 markers), `mxu:lvs` (28 shorts), `mxu:drc` and the `tool:` row `mxu:drc:rule/M4.W.3`, `mxu:slack` (-200.9 ps; hold met), `mxu:electrical` (278 slew pins), levels (the stager is open) |

The project's scripts in that run: scan shift, the scan cases, the pin access case, the level
reports (every level passes its SLVT, hold buffer and channel limits), the reports' cases, the
hand-off cases, `make bank-markers` and its case pass. Flat timing fails on setup (func at SS,
-207.2 ps; hold met in both modes), the clock table on skew (101.1 ps at SS) and insertion
(638.3 ps) with 27 budget misses (row `clock_budget`), and the hand-off views' timing
comparisons on the stager's and the top's views (row `handoff`); their LEF, GDS and netlist
checks pass. Each row of `signoff/pending` gives the best figure, its cause and the attempts.
The figures in the Status table above are this run's where it names final-12 REL.

Main has moved on since 2df7637 by the RTL mends of 771a23f and by four flow changes: the
stager's long-wire repair without the HB cells (bd6fdb2, S7), the top's scan outputs without
their old repeaters (02d756d, T8), the balance's guard (0925f18, T9) and the top's first
placement started from the west column (5ea93db, P1), and since by the top's west pins in
ordered groups (ec38f67). The partitions of final-13 R13 were built with all of them, and the
top of final-14 T14 on those partitions; no release has been cut from them.

To rebuild the release: clone commit 2df7637, link `build/` to an empty folder, and run `make
signoff FLOW_CORES=7` (the results repeat only at 7 threads a level). To rebuild the hand-off
views from a routed build: `make handoff` (`HANDOFF_OUT` sets the folder, `build/handoff` by
default), then `make handoff-cases` for the checks' bad cases. The views are the assembled GDS
of the top and each partition's, LEF abstracts of both partitions and of `mxu`, Liberty models
of each level at SS, TT and FF, the final netlists, SPEF and each mode's SDC.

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
