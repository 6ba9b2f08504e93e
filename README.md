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

The RTL is complete at full size and passes its testbench (`make bench`,
`make mutants`). The design is not signed off: only `SIGNOFF PASS` from
`signoff`, at every level and from one run, signs it off. What each level
gives now:

| Level | `signoff` | Open checks | Run |
|---|---|---|---|
| `mxu_quadrant` | `SIGNOFF PASS`, 28 checks | none | final-13 R13, from an empty build |
| `mxu_stager` | `SIGNOFF OPEN`, 25 passed | slack, clocks, electrical | final-13 R13 |
| `mxu` | `SIGNOFF OPEN`, 23 passed | routing, drc, lvs, slack, electrical, levels | final-14 T14 (commit ec38f67) |

The stager's and the top's flows have changed since those runs (commits
4dbbf72, cb51d18 and 3fc6fd8: the stager's output registers moved beside
their pins, the pin gates' own reset registers, the top's hold cells at the
partition pins and the command pins spread), and neither level has been
built to GDS on the new flow: the stager's run stood in detailed routing and
the top had been run to its global route on the older partitions only (run
record final-15). The figures below are those of R13 and T14. Every open
check has a row in `signoff/pending` with its figure and cause, and the Open
list below gives each. `runs/index.rst` lists every run with its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz | quadrant: setup +9.4 ps, hold +6.2 ps, both modes, SS and FF, extracted; stager: internal setup met, -45.2 ps on 4 outputs, hold +4.1 ps; top: setup -270.9 ps at SS (TNS -7.11 ns), -31.3 ps at TT, -37.4 ps on `tok_release[27]`, hold +10.6 ps | final-13 R13, final-14 T14 |
| Setup and hold, flat, both modes | met | func: setup -358.0 ps at SS (`l2r_rsp_data[120]` into the stager), hold +12.1 ps at SS and +6.5 ps at FF; shift passes | final-14 T14 |
| Skew, insertion delay, flat | 100 ps, 600 ps | 91.2 ps and 593.0 ps at SS, 79 ps and 378 ps at FF (the budgets of 80 and 550 ps miss, `doc/clock_table.rst`) | final-14 T14 |
| Placed cells | about 125,000 | 126,290 at placement (4 x 22,089, 20,978, 16,956) | place-2 |
| Sustained workload | at least 0.90 of peak | 61.34 of 64 MACs per cycle, 0.958, on a 16 x 16 x 1024 INT8 GEMM: four output tiles, each of 16 MMAs on freshly loaded A and B tiles followed by its eight row stores and a release, the L2 answering each read 20 cycles after the request, from the first accepted command to the last token | bench `test=workload` |
| Store slice to `l2w_valid` | at most 10 cycles | 10 cycles | bench `test=store_latency` |
| Utilization | quadrant 52%, stager 46% | placed: quadrant 51.7%, stager 45.6%; routed: quadrant 53.4%, stager 49.7%; top 34.8% of the core outside the partitions | place-2, final-12 REL |
| Top channels | at most 12 um | 6 um, 7.1 um south of the stager, west column 11.88 um | level reports, final-12 REL |
| Keep-out | 15 x 15 um, south-west quarter, nothing through M7 | in place, check passes | floorplan check |
| SLVT share | at most 32% of cells | quadrant 24.98%, stager 16.32%, top 12.53% | final-12 REL, final-14 T14 |
| Hold buffers | under 8% of cell area | quadrant 1.22%, stager 3.26%, top 5.21% | final-12 REL, final-14 T14 |
| Banks' clock | 30 ps ahead of the flops at SS | quadrant 22 ps, stager 30 ps ahead (flat, routed) | final-14 T14 |
| Partition clock pins | stager 220 ps, quadrants 290 ps, within 15 ps (Clock table page) | stager 235.9 ps, quadrants 296 to 310.5 ps at SS (row `clock_budget`) | final-14 T14 |
| Static IR drop | 0.5% a partition, 1.5% top | quadrant 0.368%, stager 0.331%, top 0.433% | final-8, final-14 T14 |
| Power, workload | | quadrant 27.7 mW, stager 42.7 mW, whole design 160.9 mW | final-13 R13, final-14 T14 |
| Coverage | 90% of lines and branches | 100% and 100% | CI |
| Mutants | 26 of 30, 14 of 20 | top's draw: 28 of 30, 18 of 20 (survivors 20, 23, 94 and 100; mutant 103 proved equivalent by the check); quadrant's draw: 29 of 30, 18 of 20 (survivors 3, 90 and 100) | `make mutants` on cb51d18; the quadrant's mutant run on ea18d98 |

### Closed

- Specification (`doc/`), interface, design review table with all twenty
  findings of the first review and the three of the second.
- Both Murphi protocol models (`make model`), with their four
  counterexamples replayed by the bench (`test=models`).
- Reference model and the self-checking bench: twelve runs, all passing,
  resets included (`test=reset_core`, `test=reset_ring`, `test=reset_short`
  for core resets of one and two cycles and for pulses of 50 to 450 ps
  between two edges, and `test=config` for `rd_limit` lowered while the L2
  holds a request).
- The full-size RTL of all three levels, with `DOT_DEPTH` set from the first
  synthesis.
- Constraints by level and mode; the flow scripts to GDS for every level on
  the designed floorplan, with the power grid, scan flop replacement and
  stitching, the partitions' clock trees (banks 30 ps ahead of the flops),
  the top's tree from the floorplan (Floorplan page, Top clock tree), and the
  partitions' timing views, one corner a session.
- `make signoff`: every level from an empty build folder to GDS, every
  sign-off run, the project's scripts and the hand-off views in one piece.
- The project's own checks, each seen to fail on its bad cases: the
  four-state reset simulation (`make fourstate`), scan shift through every
  chain (`make scan-shift`, `make scan-cases`), flat timing
  (`make flat-timing`), the clock table (`make clock-table`), hold buffer
  area, SLVT share, utilization and channel widths (`make level-reports`),
  the abstracts' pin access (`make pin-access-cases`), the hand-off checks
  (`make handoff-cases`), the top's `M4.W.3` markers against the banks
  (`make bank-markers`, `make bank-markers-cases`) and the floorplan check.
- The quadrant: `SIGNOFF PASS`, 28 checks (final-13 R13).
- Integration notes (`doc/integration.rst`) and the hand-off views
  (`make handoff`); their LEF, GDS and netlist checks pass at every level.

### Open

- Sign-off of the stager and the top on the current flow: neither has been
  built to GDS on it. A trial of the stager's register moves (final-15 S7,
  a copy of the hook in a folder of its own) placed every port output
  register beside its pin with no port output among the worst paths, and
  its first global route did not overflow (373,944 um of wire, R13
  360,497); its detailed routing began like R13's (24,870 and 7,670 markers
  after the first two iterations; R13 21,346 and 5,732) and was still
  running when this work was landed. The top ran to its global route on
  R13's partitions only (T4). An earlier way, regions at the pin windows
  (S5), kept every other cell out of them, and its detailed routing
  converged far more slowly (268 markers after twenty iterations).
- The stager (final-13 R13): outputs -45.2 ps on four endpoints, two slew
  pins (worst 0.3432 ns) and 146.1 ps of clock slew at TT on
  `u_slice/l2w_addr[45]`; its views read outputs up to 33.7 ps early at FF.
  Rows `mxu_stager:slack`, `mxu_stager:electrical`, `mxu_stager:clocks`,
  `handoff`.
- The top (final-14 T14): 240 routing markers, 36 LVS shorts and, `M4.W.3`
  apart, 84 DRC markers, most at x 0 to 40 um, y 100 to 120 um; setup
  -270.9 ps at SS and -31.3 ps at TT on the L2 read inputs, -37.4 ps on 17
  gated outputs; 224 slew pins and 2 capacitance pins at SS; views off their
  flat comparison by up to 90.9 ps. Rows `mxu:routing`, `mxu:lvs`,
  `mxu:drc`, `mxu:slack`, `mxu:electrical`, `handoff`.
- Against the release run (final-12 REL) these are worse: the stager's
  outputs (REL -8.3 ps), its `clocks` group (REL passes), its worst slew pin
  (REL 0.3346 ns), its flops' clock spread (62.5 ps, REL 54.8, budget 40),
  its views (REL 29.4 ps early), the top's setup (REL -200.9 ps), flat setup
  (REL -207.2 ps), routing markers (REL 33), LVS shorts (REL 28), DRC markers
  (REL 41) and the top's views (REL 51.6 ps). Better than REL: the stager's
  internal setup (met; REL -16.9 ps), flat skew and insertion (REL 101.1 and
  638.3 ps), the top's slew pins (REL 278); hold is met at every level in
  both.
- Clocks, flat (final-14 T14): within the limits, not the budgets: the
  partitions' pins arrive late (stager 235.9 ps against 220, quadrants 296
  to 310.5 ps against 290), the top's own flops spread over 60.2 ps at SS
  (budget 20); 21 budget misses. Row `clock_budget`.
- The top's logic (about 2,600 um2 with its buffers) does not fit the 12 um
  west column; the sequencer spills into both channels and the north strip.
- DRC `M4.W.3` at the banks inside the partitions, a `tool:` row: the top's
  sign-off reads the banks as empty cells (301 markers in final-14 T14, all
  within 2.5 um of a bank). `make bank-markers` stands in.
- Surviving mutants: the quadrant's 3, 90 and 100 and the top's draw's 20,
  23, 94 and 100, equivalent by the arguments in the Design review page,
  Surviving mutants, which the mutant check does not prove.

## Release 1.0

Release 1.0 is commit 2df7637. It is not signed off: its release run
(final-12 REL, run record final-12; `make signoff FLOW_CORES=7` from a clean
clone with an empty build folder, then `signoff run signoff/LEVEL.toml
--release` at each level) gave `SIGNOFF PASS` for the quadrant only, and
`SIGNOFF FAIL` for the stager (slack, electrical) and the top (routing, drc,
lvs, slack, clocks, electrical, levels). It also lacks the RTL mends of
commit 771a23f: a `rst_n` pulse with no `core_clk` edge inside it reaches
its partitions an edge after the sequencer, so the handshake pins open
early, and a `rd_limit` lowered while the L2 holds a request lets the
stager's skid request reach the L2 above the new limit. No release has been
cut since.

To rebuild the release: clone commit 2df7637, link `build/` to an empty
folder, and run `make signoff FLOW_CORES=7` (the results repeat only at 7
threads a level). To rebuild the hand-off views from a routed build: `make
handoff` (`HANDOFF_OUT` sets the folder, `build/handoff` by default), then
`make handoff-cases` for the checks' bad cases. The views are the assembled
GDS of the top and each partition's, LEF abstracts of both partitions and of
`mxu`, Liberty models of each level at SS, TT and FF, the final netlists,
SPEF and each mode's SDC.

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
