Floorplan
=========

The top level ``mxu`` is a 265 x 176.67 um die (3:2) in ASAP7. The stager lies across the
middle of the die, and two quadrants lie above it and two below it, each with its pins on
the edge that faces the stager. The top's own logic fills a 12 um column on the west side,
6 um channels between the partitions (7.1 um south of the stager) and 4 um strips along the north and east edges. A
15 x 15 um keep-out lies inside the stager, in the south-west quarter of the die.

.. list-table:: Regions of the die
   :header-rows: 1
   :widths: 22 22 56

   * - Region
     - Size (um)
     - Contents
   * - west column
     - 12 x 176.67
     - sequencer, ring station, reset synchronizers, partition reset register, clock root,
       buffers of the west ports
   * - ``u_quadrant0``
     - 121.5 x 58.86
     - north-west, orientation R0, pins facing south
   * - ``u_quadrant1``
     - 121.5 x 58.86
     - north-east, orientation MY, pins facing south
   * - ``u_stager``
     - 248.994 x 40.5
     - middle row, orientation R0, from the west column to the east strip
   * - ``u_quadrant2``
     - 121.5 x 58.86
     - south-west, orientation MX, pins facing north
   * - ``u_quadrant3``
     - 121.5 x 58.86
     - south-east, orientation R180, pins facing north
   * - channels
     - 6 wide, 7.1 south of the stager
     - between each quadrant row and the stager, and between the two quadrants of a row
   * - north strip
     - 4 wide
     - buffers of the L2 read port
   * - east strip
     - 4 wide
     - buffers of the L2 write port, ``l2w_mask`` gates
   * - south margin
     - 1.35 wide
     - outer rails and the top's M6 strap pair, no rows east of the west column
   * - keep-out
     - 15 x 15
     - inside the stager's south part, about x 91.5 to 106.5 and y 67.4 to 82.4

Sizes
-----

Every partition outline is a whole number of placement sites (0.054 um) and rows (0.27 um).
The outlines come from the areas that the partitions reached when they were placed at their
first outlines (run ``place-1``, after synthesis run ``synth-1`` set ``DOT_DEPTH`` to 1), and
from the utilization targets of the requirements. Utilization here is the area of the cells,
taps and macros over the core, as the placement report (``flow/common/reports.tcl``) and the
floorplan check count it. The core is the outline less 1.08 um on each side for the quadrant,
and less 1.08 um east and west and 0.54 um north and south for the stager.

.. list-table:: Partition outlines from the measured areas
   :header-rows: 1

   * - Figure
     - ``mxu_quadrant``
     - ``mxu_stager``
   * - ``place-1`` outline (um)
     - 118.8 x 60.48
     - 237.6 x 34.02
   * - ``place-1`` core (um2)
     - 6,802
     - 7,755
   * - ``place-1`` utilization
     - 51.4%
     - 57.2%
   * - cells, taps and macros (um2)
     - 3,496 (468 of them SRAMs)
     - 4,436 (936 of them SRAMs)
   * - target utilization
     - 52%
     - 46%
   * - core needed at the target (um2)
     - 6,724
     - 9,644
   * - new outline (um)
     - 121.5 x 58.86 (2250 sites, 218 rows)
     - 248.994 x 40.5 (4611 sites, 150 rows)
   * - new core (um2)
     - 6,767
     - 9,730
   * - utilization at the ``place-1`` areas
     - 51.7%
     - 45.6%
   * - utilization measured in ``place-2``
     - 51.7%
     - 45.6%

The die fixes the shape of the quadrant. Its width is the west column, two quadrants, the
channel between them and the east strip, ``2 W + 22`` um for a quadrant ``W`` wide. Its height
is the north strip, two quadrant rows, two channels, the stager and the south margin,
``2 H + 16 + S + M`` um for a quadrant ``H`` high, a stager ``S`` high and a south margin ``M``
(the south channel's width beyond 6 um counted in ``M``).
With the die at 3:2, a margin of about 2.4 um and the stager at 40.5 um (see below), the two give
``W`` = 1.5 ``H`` + 33.2 um, and a quadrant core of 6,724 um2 then needs ``H`` = 58.7 um. ``H``
is rounded up to 218 rows (58.86 um), which makes ``W`` 121.5 um, or 2250 sites.

The stager spans both quadrants and the channel between them, so its width follows from the
quadrant's: 2 x 121.5 + 6 = 249 um, which is 4611 sites (248.994 um). Its height is then
whatever gives the 9,644 um2 of core: 149 rows would do, and 150 rows (40.5 um) are used, which
puts it at 45.6% and leaves 2.45 um south of the south quadrants at a 6 um channel. Its core is 39.42 um high, 7.4 um
more than an upright SRAM with its 2 um halos, so every SRAM has rows above and below it.

Because an upright SRAM leaves only those 7.4 um of M2 and M4 to cross it, the stager keeps its
SRAMs out of the way of its east-west traffic. The A pair stands back to back at the west end
(x 14 to 32.7 um in the stager's frame), with 12 um of rows for ``a_even``'s logic in front of
its west-facing pins, and the B pair at the east end (x 217.6 to 236.3 um), beside the L2 write
port. Only the west port and the L2 write port cross an SRAM. With the A pair in the middle of
the stager, the L2 read data, the west quadrants' store data and the writer's output all
crossed it, and global routing overflowed there (run route-1).

The die then follows: 12 + 2 x 121.5 + 6 + 4 = 265 um wide and 265 / 1.5 = 176.67 um high,
which is 4 + 2 x 58.86 + 2 x 6 + 40.5 + 2.45. Because 249 um is not a whole number of sites,
the stager is 0.006 um narrower than the quadrant row, and its east strip is 4.006 um wide.

Of those 2.45 um, 1.1 um now widen the channel south of the stager to 7.1 um, and the south
quadrants stand 1.35 um above the die's edge (``MXU_SOUTH_EDGE``), clear of the top's M6
strap pair at 0.51 to 1.19 um. Until run final-7 the quadrants stood at 2.45 um, and the two
rows below them ran along the die's whole width: the placer strung 218 of the ring station's
369 registers along them, up to 85 um from the west column, and on a global route of run
final-7 B a NAND2x1 there drove a sink 85 um away at 874 ps of slew and a counter of the ring
station missed setup by 182 ps. Those rows are now cut east of the column
(``flow/mxu/macro_place.tcl``), and the placer keeps the whole ring station in the column
(run final-8 C).

Channels and strips
-------------------

No top region is wider than 12 um. The west column holds about 1,950 um2 of rows, less than
the top's own logic (about 2,400 um2 of cells at placement with the port buffers, and 2,500
um2 with taps), so the placer spreads the sequencer into the channels beside the column, as
the current state below shows. The channels also carry hold buffers on the hop inputs, the
supply straps and the signals that cross them. Over a partition the top has only M7, which is
vertical, so every horizontal wire of its logic runs in the column, a channel or a strip. At a
placement density of 0.55 the logic spread along the whole channel north of the stager and
the north strip; at 0.8 it stays near the west column, and a three-iteration global route of
the placed top overflowed by 16,571 instead of 28,387, with 22% less wire (run final-3). The
density is now 0.88: on the new RTL and final-8's partitions, the routing stage's first global
route overflowed by 83 at 0.88 against 1,174 at 0.8, and detailed routing stood at 93 markers
after twenty iterations (run final-10, T6 and T5). That denser placement had been left in
run final-9 (T2) only because a group of the top's registers then read far later on the
routing stage's global route than the tree stage had balanced it, which the routing stage's
own balance now corrects (Top clock tree, below).

A channel between a quadrant and the stager is 6 um. The 329 quadrant pins and the stager's
matching window face each other across it, so most of the hop wires are straight M3 segments
of 6 um. The rotation of the B lanes moves each ``bc_b`` wire of ``u_quadrant1`` to
``u_quadrant3`` along the channel by at most the width of the ``bc_b`` group (64 pins, about
7.3 um). The channel between the two quadrants of a row carries clock, reset, scan and
``cg_override`` from the west column to the east quadrants' windows.

The top routes to M7. The stager owns M1 to M6 over its whole outline and the quadrant M1
to M5, with its supply pins on M6 (see Routing layers below). Over the stager the top has
only M7, which runs north and south, and over a quadrant M6 as well, between the quadrant's
supply pins. East-west top routes therefore run in a channel, a strip or on M6 over a
quadrant. The L2 read bus (628 pins) drops
from the north strip on M7 over the northern quadrants and turns into the stager's read
window in the channel. The L2 write bus (626 pins) leaves the stager's east edge and reaches
the east pins across the 4 um east strip.

Placement of the partitions
---------------------------

``flow/mxu/macro_place.tcl`` stacks the rows from the north strip down, using the partitions'
outlines from their abstracts, and places them with ``place_macro``. ``place_macro`` moves each
partition up to one track-grid step (0.144 um) east or north so that its pins land on the
top's tracks, so the script asks for a place one step west of the column's edge.

The stager is asked for one step further west, and lands at x 11.808 um. Global routing joins
a pin to the routing cell (0.57 um square, from the origin) that holds the pin's centre. At
11.952 um the stager's 180 west pins lay in the cells from 11.97 um, which the stager covers,
so each pin cost one unit of overflow on M4 or M6 that no iteration removed: the top's global
route ended with 170 after 60 iterations. At 11.808 um their cells start at 11.40 um and open
onto the column, and the same route converged in 30 iterations (run final-4). The quadrants'
and the stager's other pin edges already had their pins' cells open onto a channel.

A mirrored quadrant keeps its pins on track only if they use a single vertical layer. The
platform's M3 tracks lie at 0.009 + 0.036 k um and its M5 tracks at 0.012 + 0.048 k um from the
origin. Mirroring about the quadrant's width ``W`` needs the placed origin plus ``W`` to be
0.018 um modulo 0.036 for M3 and 0.024 um modulo 0.048 for M5, and no offset meets both. The
quadrant's pins are therefore all on M3, at a step of 0.114 um (three tracks or more apart) in a
40 um window centred on its south edge. ``place_macro`` stops with MPL-0005 when a mirrored copy
has pins on both layers.

Pin windows
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 44

   * - Level
     - Ports
     - Edge
     - Window
   * - ``mxu_quadrant``
     - every port
     - south (its own frame)
     - 40 um centred on the edge, M3 only
   * - ``mxu_stager``
     - ``q0_*``, ``q1_*``
     - north
     - facing the window of ``u_quadrant0`` and ``u_quadrant1`` (die x about 55 to 90 and 183
       to 218 um), in the order of the facing pins after the lane rotation and mirroring
   * - ``mxu_stager``
     - ``l2r_*``
     - north
     - between the two quadrant windows, x 124 to 170 um in the stager (136 to 182 um in the
       die), M3 and M5
   * - ``mxu_stager``
     - ``q2_*``, ``q3_*``
     - south
     - facing the windows of ``u_quadrant2`` and ``u_quadrant3``
   * - ``mxu_stager``
     - ``l2w_*``
     - east
     - 306 pins over y 1 to 39.5 um, M4 and M6
   * - ``mxu_stager``
     - ``core_clk``
     - south
     - midway between the two south windows (x 124.6 um), M5
   * - ``mxu_stager``
     - all others
     - west
     - sequencer ports, reset, scan, ``cfg_rd_limit``
   * - ``mxu``
     - ``l2r_*``
     - north
     - the stager's read window and 24 um west of it (x 111.9 to 181.8 um), M5 and M7
   * - ``mxu``
     - ``l2w_*``
     - east
     - 62 um centred on the stager's height (y 56.6 to 118.6 um), M4 and M6
   * - ``mxu``
     - ``core_clk``
     - west
     - level with the middle of the channel south of the stager (y 63.76 um), M6
   * - ``mxu``
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]`` to ``[63]``, in that order
     - west
     - y 69.56 to 98.81 um, level with the stager's west side, a pin every 0.45 um on M4
       and M6 in turn
   * - ``mxu``
     - ``tok_release[0]`` to ``[31]``, one group in that order
     - west
     - y 118.3 to 138.3 um, M4 and M6
   * - ``mxu``
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_shift``, ``ring_capture``,
       ``ring_update``, ``ring_out``, one group in that order
     - west
     - y 138.3 to 148.3 um, nearest the ring station, M4 and M6
   * - ``mxu``
     - ``rst_n``, scan
     - west
     - y 28.3 to 148.3 um (120 um centred on the edge), M4 and M6

Inside the stager each output port's registers stand at its window. After the global
placement ``flow/mxu_stager/port_moves.tcl`` moves each register of a quadrant port or of the
L2 write port that drives an output pin, with the inverter and port buffer between them, to
that pin: three rows in from the north or south edge, or 3 um in from the east edge, and the
legaliser then places them (in run final-15 S7 by 0.7 um on average, 11.1 um at most). The long
wire from an SRAM or from the slice then lies on the register's input, inside the cycle, and the
output to the pin stays short. Left free, the placer drew the west ports' registers up to
150 um east of their pins towards the B SRAMs and the write port's registers to the stager's
middle (run final-13 R13). Inclusive regions at the windows (run final-15 S5) kept every other
cell out of their boxes and crowded the stager's middle.

``flow/mxu/io.tcl`` places the command word itself, sets the top's other regions and groups,
and the placer places each group within its band and orders the other pins within their
regions. Left to the placer, which orders the west pins by the cells of the first global
placement, the command word split into two clusters about 50 um apart (y 50 to 60 and 110 to
148 um, run final-13 R13), and the sequencer's logic between them stretched along the column.
As one group in a band from y 70.3 to 118.3 um the placer packed it into 6 um at the band's
north end, at the mouth of the channel north of the stager (y 103.5 to 109.7 um, run final-14
T14), where 190 of the top's 240 routing markers then lay. Every top port but the two clocks
gets its own buffer, and the clocks get their root buffers from the clock tree; the placer
places the port buffers with the rest of the logic, so an input's buffer may stand at its
load rather than at its pin. ``buffer_ports`` adds the buffers, each a BUFx4
(``BUFFER_PORTS_ARGS``): left to choose, it took the smallest buffer, which with the HB delay
cells freed was HB3xp67 at 1,366 pins. ``scan_mode`` is the exception, since the functional
constraints hold it at 0, so ``flow/mxu/buffer_ports.tcl`` buffers that port itself.

The L2 read pins stand over the stager's read window and 24 um west of it. The bus runs down
on M7 over the north quadrants, where the top has no horizontal layer, so a pin far from the
window would have to reach it along the channel north of the stager. M7 over the window alone
has too few tracks for the 629 wires, once the M9 straps' via stacks and the derating are taken
off, hence the margin; it lies to the west, since ``u_quadrant1``'s pin row begins at the
window's east end and its hop wires fill the channel there. The top's global routing derates
M7 by 10% instead of the platform's 25% (``flow/mxu/route.tcl``).

Keep-out
--------

The keep-out is the stager's placement blockage and its routing blockage on M1 to M6, at x 79.5
to 94.5 um and y 0 to 15 um in the stager's own frame, on the stager's south edge. The stager's
settings give it as ``MXU_KEEPOUT`` and the top's as ``MXU_KEEPOUT_STAGER``, and the floorplan
check holds the two equal. The top closes M7 over the same area. M8 and M9 carry only supply
straps. Placed in the die it lies at about x 91.5 to 106.5 um and y 67.4 to 82.4 um:

* south of the die's horizontal centre line (88.3 um) and west of its vertical one (132.5 um),
  so wholly in the south-west quarter, and clear of that quarter's centre (66.3, 44.2 um),
* 1.25 um east of ``u_quadrant2``'s pin window, which ends at x 90.1 um in the die, so the
  stager's broadcast to ``u_quadrant2`` and its clock tree bend around it,
* inside a partition that is placed once, so it costs area in the stager only.

The stager has no rows over the keep-out nor over the 25 um of its height above it, from x
78.5 to 95.5 um (``MXU_KEEPOUT_ROWS``): that column is a routing channel without cells. Every
net between the stager's west part (the A pair, the west quadrants' windows, the sequencer
pins) and its east part (the L2 read window, the store slice, the B pair, the east windows)
crosses it, 736 nets on the clock tree database of run final-3, and they have only the
horizontal layers of those 25 um. In run final-3 that column still had rows at 51% density,
and detailed routing stopped at 472 violations after eleven iterations, every one of them
within 8 um of the keep-out's north corners (run final-4 has the reading of its report). The
cut costs 146 rows of 17 um, about 670 um2 of rows.

The ``u_quadrant2`` slice pins on the south edge end at x 78.2 um, 1.3 um short of the
keep-out, and their wires turn north and then east round its north-west corner. The rows from
x 72.5 to 78.5 um and y 8 to 20 um are cut as well (``MXU_CORNER_ROWS``, 46 rows, about
70 um2): with rows there at 60% to 87% density, 289 of the 349 violations after five detailed
routing iterations lay beside that corner, and without them 10 of 71 (run final-4). The
mirror box east of the gap, x 95.5 to 101.5 um and y 8 to 20 um, loses its rows too (46
rows): with rows there, nineteen repeaters stood stacked in the first sites east of the gap,
where the wires that turn round the north-east corner come down, and detailed routing kept one
M3 short there from its 43rd iteration to beyond its 52nd (run final-9, S1); with the cut it
routed clean after nine iterations (run final-10, S3). The stager's utilization, over its whole
core, is 46.0% after placement.

Power grid
----------

The top's grid reaches its own rails in the column, channels and strips, and drops onto the
partitions' supply pins, which both partitions put on M6.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M1, M2
     - rails on every row, 0.018 um
     - top rows
   * - M5
     - pairs of 0.12 um at a 2.16 um pitch
     - top regions (cut where a partition closes M5)
   * - M6
     - pairs of 0.288 um at a 6.48 um pitch
     - top regions
   * - M8
     - pairs of 1.6 um at a 16 um pitch
     - over each partition
   * - M9
     - pairs of 1.6 um at a 16 um pitch
     - whole die, the top's supply pins

Each partition has a grid of its own, with its supply pins on M6:

.. list-table::
   :header-rows: 1

   * - Partition
     - M5
     - M6
   * - ``mxu_quadrant``
     - pairs of 0.216 um at 2.7 um, offset 1.9 um
     - pairs of 0.544 um at 2.7 um
   * - ``mxu_stager``
     - pairs of 0.216 um at 1.8 um, offset 0.3 um
     - pairs of 0.288 um at 5.4 um

The stager's M6 straps stay at 5.4 um because M6 carries its east-west signals. A drop
analysis of the clock tree databases at one activity (0.2 on every net and input, typical
libraries, ``analyze_power_grid`` with the M6 straps as sources) read 0.27% on the quadrant,
whose sign-off run read 0.368% (run final-3), and on the stager 1.26% with M5 pairs of 0.12 um
at 5.4 um, 0.57% at 2.7 um, 0.42% with 0.216 um at 2.7 um, 0.31% at 2.16 um and 0.24% at
1.8 um (run final-4). These are estimates at an assumed activity; the sign-off run's figure,
from the workload, is the one that counts, and it read 0.331% on the routed stager (run
final-4).

The top's M5 and M6 pitches leave at least one pair of each supply in a 4 um strip. The M9 straps
cross the partitions' M6 pins and drop onto them, and the M8 straps tie the M9 straps together
over each partition. Each stack from M6 to M9 has four columns of cuts: with the full width of
the 1.6 um M9 strap its M7 pad was 1.54 um wide, and the deck allows M7 640 nm across (246
``M7.W.2`` markers in run final-5); four columns give a pad of 630 nm.

Sign-off's static drop analysis feeds a hardened block's current into the grid at the centre of
each of its supply pin shapes. Each partition's M6 supply pins run the partition's whole width,
so in run final-5 each quadrant's current entered its 22 pins of each net at their middles, up
to 8 um along the pin from the nearest stack of the top's grid, and the stager's at the middles
of its 0.288 um pins: 4.46% on VSS and 2.61% on VDD at the stager's centre, and 1.4 to 1.7% at
the quadrants' (limit 1.5%). Inside a partition the current reaches its M6 pins all along their
length, through its M5 straps every 2.7 um (quadrant) or 1.8 um (stager). The top's abstracts
(``flow/mxu/abstract.tcl``) therefore give each supply pin as abutting pieces, cut midway
between two of the top's M9 straps of the pin's net, for every placement of the partition, so
that each stack lands inside one piece, near its middle, and no cut comes near a stack;
``flow/mxu/supply_cuts.tcl`` holds the cuts to the grid that pdngen builds and stops the flow
when one lies within 0.5 um of a same-net strap. The pieces are at most 16 um long. The drop
along a piece, from where the partition's straps deliver its current to the stack, is not in
sign-off's figure. Spread evenly, with 8 um of pin on each side of a stack, it is
I R / 2 for the current I and the resistance R of one side: the quadrant's 39 mA over 22 pins of
0.544 um (0.38 ohm a square) give about 0.3 mV (0.04%), and the stager's 61 mA over 8 rows of
0.288 um pins about 1.3 mV (0.19%). These are estimates by hand, not a sign-off figure. M8 stays out of the top regions: over an M6 strap it would block the stack
from M6 to M9, and pdngen then stops with PDN-0179. Every stack through V6 to V8 has a cut
pitch of 0.114 um, because pdngen's default arrays break the deck's V6 spacing and the V8 rules
under wide straps. The platform gives M8 and M9 no resistance, which stops the flow's drop
analysis (PSM-0021), so ``flow/mxu/pdn.tcl`` sets them to the extraction rules' values. The
static drop limit of 2% is shared: 1.5% for the top and 0.5% for each partition.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - ``mxu_quadrant``
     - M2 to M5
     - M1, M2, M5, pins on M6
   * - ``mxu_stager``
     - M2 to M6
     - M1, M2, M5, pins on M6
   * - ``mxu``
     - M2 to M7
     - M1, M2, M5, M6 in top regions, M8, M9

The top's abstracts of the partitions close M1 to M5 over the whole outline, except a window
at each signal pin, and the top closes M6 over the stager itself. Over a quadrant, which
routes only to M5, M6 holds nothing but the quadrant's supply pins, and the top routes on M6
between them. With M6 closed over the quadrants as well, the top's only layer over them was
M7, which runs north and south, so every east-west wire of the top's logic had to run in the
column, a channel or a strip: a three-iteration global route of the top's clock tree database
overflowed by 19,952, 17,747 of it on M6 (run final-3). With M6 open over the quadrants the
same route read 8,628 (run final-4).
``write_abstract_lef -bloat_occupied_layers`` closes only the layers that hold a shape, and a
floorplan database has none on M4 yet, so ``flow/mxu/abstract.tcl`` adds an obstruction on
each layer first. The LEF that this writes covers each layer with one rectangle, over the pins
too, and the top's global routing then counted every wire of a hop as overflow at the
partition's edge (run final-2). Three causes came out one after the other (run final-3):

- The cover closed the pins themselves. The script therefore cuts a window out of the cover
  at each signal pin, on the pin's layer and on the routing layer above: the pin's shape grown
  by two routing pitches of that layer on every side and clipped to the outline.
- The detailed router reaches a block's pin only by a via onto the pin, and the platform gives
  an obstruction the wide-metal spacing of 72 nm on M4 to M6 (``USEMINSPACING OBS OFF``). With
  windows of one pitch it found no access point on the stager's M4 pins (DRT-0073); with two
  it reaches all of them.
- Global routing treats a block's obstruction on its highest closed layer as closing the layer
  above as well. With M6 in the abstract it found no M7 over the partitions, the top's only
  layer there, and sent the L2 read bus and every other vertical net over M3 and M5 where it
  had no room. A probe with one quadrant and forty nets across it showed it: they went round
  the quadrant, and straight over it on M7 once the abstract stopped at M5 and a routing
  obstruction of the block's own closed M6. The abstract therefore stops at M5, and
  ``flow/mxu/partition_m6.tcl`` (after the power grid, whose vias land on the partitions' M6
  supply pins) closes M6 over the stager, the partition that routes on it, with the same
  windows at its M6 signal pins.

The supply pins on M6 stay in the LEF as pins, and the top reaches them by vias from M7. The
LEF goes to ``build/flow/mxu/abstract/``.

``make views-LEVEL`` then checks the LEF with ``scripts/pin_access.tcl``: the abstract alone in
a small block on the top's track grid, with the top's M6 cover over it, a net on every signal
pin, and the router's pin access, which stops on a pin that it cannot reach.
``make pin-access-cases`` writes the stager's abstract with windows of one pitch and requires
the check to fail on it. The windows rest on the partition's own router keeping other nets'
wires out of them, since the abstract is written from the floorplan; nothing in the
partition's flow enforces that, and a conflict would show only in sign-off's DRC of the top's
merged layout. ``make views-mxu_quadrant`` and ``make views-mxu_stager`` write the LEF after
the partition's abstract stage, which writes the slow, fast and typical timing views from the
final database (from the placed one in CI, ``FLOW_ABSTRACT_FROM``), one corner to a session.
The typical view serves only sign-off, which reads every corner of the kit at the top and
stops without it.
``make place-mxu`` makes both partitions' views before the top's synthesis.

Two corrections follow each view (``flow/common/views.tcl``). ``write_timing_model`` gives no
arc to an output that a tie cell drives (``l2r_req_addr[4:0]``, ``l2w_addr[4:0]`` and the
unstitched ``scan_out``), and the top would see those ports as unconstrained endpoints, so
each gets its tie cell's constant as a Liberty function. Before the clock tree, the model also
writes the delay of the partition's unbuffered clock net (1.2 to 2.0 ns at the slow corner) as
its clock tree path, which put 1.5 ns of false slack loss on every hop of the top. Those arcs
are set to zero until the partitions have a tree, so that the views have the ideal clock that
the top has at placement.

Top clock tree
--------------

The top's tree follows the floorplan. The stager's ``core_clk`` pin stands on its south edge
midway between the south quadrants' pin windows, at x 136.4 um in the top, over the middle of
the channel between the quadrants. The quadrants' own clock pins lie at the outer ends of their
pin rows, at x 52.8 um (``u_quadrant0`` and ``u_quadrant2``) and x 220.0 um
(``u_quadrant1`` and ``u_quadrant3``), so every quadrant pin is 83.6 um from that x along its
channel. The tree is built by the clock tree hooks (``flow/mxu/cts_pre.tcl``,
``flow/mxu/cts_post.tcl`` and ``flow/mxu/trunk.tcl``):

* The top's ``core_clk`` pin is on the west edge at y 63.76 um, level with the middle of the
  channel south of the stager, on M6. A BUFx24 one micron inside it is the root.
* One trunk runs east along that channel with a BUFx24 every 70 um at most. Its last buffer
  is the south hub, under the stager's pin. The hub drives a BUFx12 head for the stager, a
  branch to each south quadrant, and a 46.5 um hop over the stager on M7 to the north hub in
  the channel above, which drives a branch to each north quadrant. Each branch has a BUFx12
  every 40 um, the last beside the quadrant's pin. The channels keep rows from x 131 to
  142 um for the hubs and lose them over the rest of x 95 to 175 um.
* The partitions' tree (the root net, the trunk, the hop and the branches) is routed under a
  non-default rule of double width and spacing on M4 to M7, on the platform's clock layers
  M4 to M7. The trunks of the top's own groups keep the default rule: with the rule on all
  73 trunk nets, a global route of the tree stage dropped it again on the congested ones
  (``GRT-0273``) and took three times as long.
* The trees that the tree builder makes below the taps and on ``ring_clk`` get no rule
  either (``MXU_CTS_NDR``). By default it gives each tree's root net double spacing, and the
  taps of the groups from x 40 to 80 um put those nets and their first BUFx12s round x 60 um
  in both channels beside the stager. After eight iterations of detailed routing in run
  final-8, 1,068 of the 1,475 markers left lay there, at x 60 to 70 um. Without the rule, the
  routing stage's global route overflowed by 231 instead of 572 on the same partitions (run
  final-9 T1).
* The top's own registers are grouped where the placer left them: the column in bands of
  44 um, the rest in cells of 40 x 20 um. Each group's tap ends a trunk along the column and
  its row, and the tree builder builds only below the taps and on ``ring_clk``. A delay line
  of BUFx4 stages at the root feeds each group's trunk from the stage that brings it nearest
  below the target.
* Every group is then brought to the latest partition: a partition's flops count from its
  pin's arrival plus the insertion that its slow view gives, the top's from the mean arrival
  at its registers. Delay buffers at each partition's head (the stager's head, a quadrant
  branch's first stage) and at each group's trunk make up the rest. The balancing runs twice,
  first on a placement estimate (M5's resistance, 0.30 fF/um) and then on a global route of
  the tree stage with the top's layer settings, where each group's difference between the two
  is added to its estimate. On the global route the latest partition sets the target, and a
  group of the top's own registers that reads later than that moves up the delay line.
* The routing stage balances the groups once more, on its own first global route, before the
  flow's repairs (``flow/mxu/route_balance.tcl``). The tree stage's global route does not
  foresee that one: on run final-9 T1's routing stage the groups read 386.5 to 605.3 ps at SS
  against the tree stage's 508.6 ps target, the column's three large groups 100 to 130 ps
  later than on the tree stage's route. The tree stage hands its groups over in
  ``4_clock_groups.tcl``; each round measures every group on the present global route, feeds
  each group of the top's registers from the delay line's stage nearest the first round's
  latest partition, adds a BUFx4 at a head more than 12 ps early or takes a delay buffer off
  one more than 12 ps late, and routes the changed nets incrementally, up to five rounds. On
  T1's database the groups came to 509.0 to 534.1 ps. On the new RTL with a density of 0.88
  (run final-10 T6) the stage's first global route read 466.5 to 630.2 ps, and the end of the
  stage 486.0 to 547.0 ps: the incremental routes of each round move the arrivals by up to
  about 40 ps, so five rounds leave the groups within about 60 ps of each other there.
* Each leaf buffer of the tree builder's that stands more than 15 um from its registers'
  centroid is moved to it. In run final-6 a ``ring_clk`` leaf buffer stood 50 um from its
  registers, which saw 101.8 ps of clock slew. The stager does the same
  (``flow/mxu_stager/cts_post.tcl``) and then hangs each moved leaf from the buffer nearest
  to it among those driven by its parent's own driver, when that is more than 15 um nearer:
  in run final-10 S5 a moved leaf of ``u_port2``'s gated ``beat_clk`` sat at the end of a
  77 um wire from a branch buffer on the far side and its registers came 52.4 ps after the
  port registers' mean at SS (limit 50); with the step (run final-11 S6) the port skew read
  32.1 ps.
* The ring clock's tree is left to the tree builder, then delayed at its root to the core
  groups' arrival, since shift times both clocks from one source.

Derivation of the arrivals
~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's flops switch at its pin's arrival plus its own insertion, so the pins are set
apart by the difference of the partitions' insertions. The views of run final-7 give the
stager 266 ps from its pin to its flops on average at SS (its own tree report: 230 to 305 ps)
and the quadrant about 200 ps (197 ps routed in run final-6). For a common arrival T at the
flops, the stager's pin wants T - 266 ps and each quadrant's T - 200 ps, 66 ps later. The
tree gives the stager's pin four buffers from the pin (root, one trunk stage, the hub, its
head), each south quadrant's five and each north quadrant's six, with the hop over the
stager, which on the tree stage's estimate puts the partitions' flops within 48 ps of each
other before any delay is added (447.4 to 494.9 ps at SS, the north quadrants latest), and
the top's own groups 161 to 315 ps at their taps before the delay line.

On the global route of run final-7's tree stage the latest partition was the stager at
479.3 ps at SS. The partitions read 22 to 43 ps earlier there than on the estimate, and five
of the top's groups, with trunks along the channels beside the stager, 35 to 60 ps later,
which moved them three stages up the delay line. After balancing the tree stage reported the
partitions' pins at 233.3 ps (stager) and 325.1 to 347.0 ps (quadrants) at SS on the
estimate, the top's flops at 376.1 to 581.3 ps and the ring clock's at 523.9 to 545.9 ps.
The routed figures are in the Clock table page.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds the placed databases of all three levels and their flow
settings to this floorplan and to the scan targets. Run it from the project root, where
``make check-floorplan`` brings the three placed databases up to date first::

    openroad -exit -no_init scripts/check_floorplan.tcl

It reads ``build/flow/LEVEL/3_place.odb``, ``flow/LEVEL/config.mk`` and
``signoff/LEVEL.limits.toml`` for each level. ``CHECK_BUILD`` moves the build folder, and
``CHECK_MXU_DB``, ``CHECK_MXU_QUADRANT_CONFIG`` and the like name single files. ``CHECK_EDIT``
names a Tcl file that is sourced once the databases are read, with the blocks in
``blocks(mxu)``, ``blocks(mxu_quadrant)`` and ``blocks(mxu_stager)``. It prints each check as it
runs and exits with 1 on any failure and on any check that it could not run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Passes when
   * - ``layers``
     - ``MAX_ROUTING_LAYER`` is M5, M6 and M7 for the quadrant, stager and top, equal to the
       limits' routing top layer, and no pin or signal wire lies above it
   * - ``utilization``
     - the area of the quadrant's cells, taps and macros over its core is 52% and the stager's
       46%, each within 5 points (the top's own cells over its free rows are reported)
   * - ``outline``
     - each level's die is the one its settings give, each partition is a whole number of
       sites and rows, the stager is two quadrants and a channel wide (within one site), and
       the die is the west column, two quadrants, the channel and the east strip wide, at 3:2
   * - ``keepout``
     - the stager has one 15 x 15 um placement blockage, where the top's settings put it,
       routing blockages on M1 to M6 over it, and no cell or wire on M1 to M6 inside it; the top
       has an M7 routing blockage over it and no cell or M7 wire inside it; placed in the die it
       lies in the south-west quarter and clear of the quarter's centre
   * - ``orientation``
     - each partition has the orientation of the table above, is fixed, and lies in its quarter
       (the stager across the horizontal centre line)
   * - ``channel``
     - every gap from a partition to the next partition or the die edge is at most 12 um, and no
       narrower than its planned width less 0.2 um
   * - ``pins``
     - every port has a pin on its edge; the quadrant's pins lie in the 40 um window on M3; the
       stager's quadrant windows lie within the facing quadrant's window; the read port lies
       between the two northern windows at both levels; the top's write port lies within 12 um
       of the stager's height
   * - ``srams``
     - the quadrant has 2 and the stager 4, each upright, with its pin edge facing at least 10 um
       of core and no macro within 4 um in front of it
   * - ``scan``
     - once the level's flow includes scan replacement, every flop is a scan flop with its scan
       input and enable connected (flops with an asynchronous reset, which have no scan twin in
       the kit, are listed), and the level has 8 scan inputs and 8 scan outputs

The cases in ``tests/cases/floorplan/`` each break one rule and must make the check fail.
``make check-floorplan-cases`` runs the check once for each (a ``.tcl`` case as ``CHECK_EDIT``,
a ``.mk`` case in place of the settings of the level that its ``DESIGN_NAME`` names) and fails
unless every run reports a failed check.

Current state
-------------

This section gives the placement runs that fixed the floorplan. Every level has since been
routed to GDS on it; the routed figures are in the README and the run record final-5.

All three levels have been synthesized and placed at this floorplan, through detailed
placement with the flow's setup repair and before any clock tree. The partitions ran as
``place-2`` and the top as ``place-4``, with the partitions' abstracts: LEFs of their floorplan
databases and timing views of their placed databases, corrected as described under Routing
layers. Every figure rests on placement parasitics, ideal clocks and the SRAMs' typical-only
view, so all of them are estimates. Nothing has been routed.

.. list-table:: Placement at the slow corner
   :header-rows: 1

   * - Figure
     - ``mxu_quadrant`` (``place-2``)
     - ``mxu_stager`` (``place-2``)
     - ``mxu`` (``place-4``)
   * - cells (taps aside)
     - 22,089
     - 20,978
     - 16,835
   * - cell area (um2)
     - 2,999
     - 3,464
     - 2,364
   * - utilization
     - 51.7%
     - 45.6%
     - 31.4% of the rows outside the partitions
   * - worst setup slack (slow, fast)
     - +135.6 ps, +230.0 ps
     - +8.4 ps, +129.2 ps
     - +31.7 ps, +175.8 ps
   * - total negative slack
     - 0
     - 0
     - 0
   * - worst path
     - a PE's accumulate stage, ``stage_init_from_acc`` to ``acc[27]``, 20 levels
     - ``l2w_ready`` to ``u_slice/store_count[1]``, 7 levels, after its 620 ps input budget
     - ``l2w_ready`` to the stager's pin, through the port buffer and one repeater

The top's next worst paths are the stager's ``l2w_addr[5]`` through the ``l2w_mask`` pin gates
(+52.8 ps) and, register to register, the sequencer's line checker, ``line_high`` to
``line_high_next`` (+135.3 ps). The hops between the stager and the quadrants have more than
640 ps. The top's own logic lands as the table of regions plans it only in part: of its 2,472
um2 of cells and taps, 1,029 um2 lie in the west column, 1,126 um2 in the channels, 157 um2 in
the north strip, 82 um2 in the east strip and 79 um2 in the south margin.

In ``place-2`` the top first stopped at the flow's checks after the power grid, on 18
unconstrained endpoints (``l2r_req_addr[4:0]``, ``l2w_addr[4:0]`` and ``scan_out``, which the
partitions tie), and then read a worst slack of -1,523 ps at its partitions' pins. That came
from the partitions' clock tree paths and from ``scan_en``, which the top's functional
constraints did not yet give the partitions' multicycle. The two corrections of the views and
the multicycle cured both (``place-3``, +28.0 ps). ``place-4`` differs from ``place-3`` only in
leaving the placer's routability mode off at the top, which saves half a minute and moved
the worst slack by a few picoseconds.

``make early`` gives SIGNOFF PARTIAL at every level on these databases: lock, placement (taps),
constrained, exceptions and sdc pass, and no item fails. ``make check-floorplan`` passes all 72
checks, and ``make check-floorplan-cases`` sees each of the six cases fail. The top's
constraints must be read again after its clock tree is built, and the partitions' views must
then come from their own trees.
