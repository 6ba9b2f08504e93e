Integration notes
=================

``mxu`` is the INT8 outer-product array of one CPU core's matrix extension,
a hard block of 265 x 176.67 um in ASAP7 that runs at 1.0 GHz. The chip
places one copy beside each core's L2, 64 in all. The block holds a
stager partition, four quadrant partitions and twelve ``fakeregfile_64x64``
SRAMs, and you integrate it as one macro with the views below.

Views
-----

Build the final databases of all three levels with ``make final-mxu`` (or
``make signoff``), then collect the views with ``make handoff``. The target
writes them to ``build/handoff/`` (``HANDOFF_OUT`` moves the folder) and
stops with an error when any input is missing, so an incomplete set is never
written.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``mxu.gds``
     - layout of the top, merged with the layouts of both partitions
   * - ``mxu.lef``
     - abstract of the top: outline, signal pins, supply pins and
       obstructions
   * - ``mxu_slow.lib``, ``mxu_fast.lib``, ``mxu_typ.lib``
     - timing views at the SS, FF and TT corners of the kit
   * - ``mxu.v``
     - final netlist of the top, with the partitions as cells
       ``mxu_stager`` and ``mxu_quadrant``
   * - ``mxu.spef``
     - parasitics extracted from the top's routing
   * - ``mxu.func.sdc``, ``mxu.shift.sdc``
     - the block's constraints in the functional and scan shift modes
   * - ``mxu_stager.*``, ``mxu_quadrant.*``
     - each partition's GDS, the LEF abstract the top was built with, its
       timing views at SS, FF and TT, final netlist, SPEF and constraints
   * - ``MANIFEST``
     - the commit the views were built from, and the SHA-256 of every file

Each timing view is written in a session with one corner loaded, from the
final database with its extracted parasitics and propagated clocks. The
driving cell of the clock ports is taken out of the constraints first, so
the clock arcs hold only the block's tree. Source latency is zero, so
your clock tree adds its insertion up to the pin. The views are those
of the functional mode. Outputs that are tied inside the block
(``l2r_req_addr[4:0]`` and ``l2w_addr[4:0]``, always 0) carry their
constant as a Liberty function, because they have no timing arc.

Each view is checked as it is written: every LEF against the routed database
it describes (pins and obstructions), every timing view against its level
timed with its SPEF at the same corner on a handful of port paths (3 ps for a
partition), and all netlists and SPEF files read back into OpenSTA together.
``make handoff`` lists a failed check and exits with an error once every
view is written, and ``make handoff-cases`` shows each check failing on a
bad view. The stager's timing views currently fail on a few outputs with
long wires inside the stager (up to 33.6 ps early).

``mxu.v`` and ``mxu.spef`` cover the top alone. For flat analysis, read the
partitions' final netlists and parasitics from
``build/flow/mxu_stager/`` and ``build/flow/mxu_quadrant/`` with each
instance path, as the project's flat timing does.

Placement and pins
------------------

The outline is a 3:2 rectangle. The L2 read port is on its north edge and
the L2 write port on its east edge, so the block stands with those two
edges towards the L2, and the ports to the core are on the west edge. On
the west edge the command port stands in bit order, spread level with the
stager's west side, and the tokens and the ring each stand as one group in
bit order in bands north of it; the placer orders the other pins within
each window, and the LEF gives each pin's place. The Interface page lists the ports (section Ports), and
the Floorplan page derives the windows (section Pin windows).

.. list-table::
   :header-rows: 1
   :widths: 10 38 8 28 16

   * - Edge
     - Ports
     - Pins
     - Window
     - Layers
   * - west
     - commands, tokens, ring (with ``ring_clk`` and ``ring_rst_n``),
       ``rst_n``, scan
     - 124
     - y 28.3 to 148.3 um, 120 um centred on the edge
     - M4, M6
   * - west
     - ``core_clk``
     - 1
     - about y 63.8 um, level with the middle of the channel south of the
       stager
     - M6
   * - north
     - ``l2r_*``
     - 628
     - x 111.9 to 181.8 um, over the stager's read window and 24 um west
       of it
     - M5, M7
   * - east
     - ``l2w_*``
     - 626
     - y 56.6 to 118.6 um, 62 um centred on the stager
     - M4, M6

Every port except the two clocks has a BUFx4 next to its pin. The
``core_clk`` pin drives the clock root, a BUFx24 1 um inside the edge.

The block routes signals on M2 to M7 and uses M8 and M9 for its supply
grid. The abstract therefore closes M1 to M8 over the outline, except M1 to
M7 over the keep-out, and leaves M9 open apart from the supply pins. Your
signals can cross the block on M9, in the 11.2 um between one pair of
supply straps and the next, or go around it.

Keep-out
--------

A 15 x 15 um square at about x 91.3 to 106.3 um and y 67.4 to 82.4 um of
the block is reserved for the core's thermal sensor and process monitor.
It lies inside the stager, south of the block's horizontal centre line
(y 88.3 um) and west of its vertical one (x 132.5 um), in the south-west
quarter and clear of that quarter's centre. The LEF gives its exact place.

The block has no cells and no wiring on M1 to M7 in the square. The stager
blocks placement and M1 to M6 there, and the top blocks M7. The abstract
leaves M1 to M7 open over the square, so you can place the sensor and its
local wiring there. Above M7 only supply straps cross the square: the M8
straps over the stager and the M9 straps. Because the abstract keeps M8
closed over the whole outline, the square included, wiring that must leave
the square needs an opening in the block's M8 grid over it, which the block
does not provide yet.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 only. They are north-south straps 1.6 um
wide over the whole block, a ``VSS`` and a ``VDD`` strap 1.6 um apart in
each 16 um, with the first ``VSS`` centred at x 2.216 um and the first
``VDD`` at x 5.416 um. Your grid connects to the block on these
straps, and the LEF gives their exact shapes.

Inside the block, M8 straps of the same width and pitch run east-west over
each partition and tie the M9 straps together there. They carry no pins and
stay out of the top's column, channels and strips. The M9 straps drop onto
the partitions' M6 supply pins and onto the top's grid of M6, M5 and rails
in the column, channels and strips.

The block's static IR drop limit is 2% per rail at 2 mW per SRAM, shared as
1.5% for the top and 0.5% for each partition. The drop in your grid adds to
it. In run final-14 T14 the block drew 160.9 mW in the testbench's sustained
workload, and the top's drop was 0.433%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (``func``)
     - Period (``shift``)
     - Source
     - Use
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - the core's 2.0 GHz clock divided by two outside the block
     - all registers but the ring side of the ring station
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the chip's configuration ring clock, asynchronous to ``core_clk``
     - ring station

All ports but the ring's are timed to ``core_clk``, not to the core's
2.0 GHz clock. In ``shift`` both clocks run at 100 MHz from one source,
because the shift constraints time them together.

One tree inside the block reaches all registers and SRAM clock pins from
the ``core_clk`` pin. From the root, one trunk of buffers runs east along
the channel south of the stager to a hub under the stager's clock pin. That
pin is on the stager's south edge, at about x 136.4 um on M5, midway
between the south quadrants' pin windows and in line with the channel
between the quadrants. From the hub, branches run to the stager's pin,
along the channel to the two south quadrants' pins and, over the stager on
M7, to a second hub in the channel north of the stager, which feeds the two
north quadrants. The top's registers are grouped where they are placed,
each group on a trunk from a delay line beside the root, and each group is
balanced to the latest one, the partitions' flops by their partition's
insertion delay. The ``ring_clk`` tree is delayed at its root to the
arrival of ``core_clk`` at the registers, because shift times both clocks
together.

In the timing views the shortest and longest paths of the ``core_clk``
tree stand as its ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, which your clock tree balances against. The Clock table page gives
the insertion delay and skew per partition and SRAM type, budgeted and
measured, at SS and FF, and the Budgets section below gives the segments.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring station. Both
are active low, asserted asynchronously and released through two-stage
synchronizers inside the block, so they need no synchronizer at the chip.
The registers behind the synchronizers reset synchronously, so keep both
clocks running while a reset is asserted.

After power-up, assert both resets together. The testbench holds both low
for three ``ring_clk`` cycles, releases ``ring_rst_n``, and releases
``rst_n`` five ``core_clk`` cycles later. The partitions leave reset two
cycles after the top's sequencer. ``cmd_ready`` rises no earlier than 4
cycles after ``rst_n`` rises, and after a ring reset not before the core
domain holds the default configuration.

``cmd_ready``, ``l2r_req_valid``, ``l2r_rsp_ready``, ``l2w_valid`` and
``tok_release`` are gated at the pins by the raw ``rst_n`` and by copies of
the partition reset register, which are cleared as soon as ``rst_n`` falls, so
they are low from that moment until the partitions' registers hold their
reset values, however short the reset. ``ring_out`` is 0 while ``ring_rst_n`` is
asserted. When ``rst_n`` falls, the L2 must discard the read responses
that it still owes to the block, because a load after the reset would
otherwise take them as its data. The Interface page (section Resets)
gives the outcome of each reset alone.

Configuration ring
------------------

The ring station sits in the chip-wide chain through all 64 units, on
``ring_clk``. Data enter at ``ring_in`` and leave at ``ring_out``, and
``ring_shift``, ``ring_capture`` and ``ring_update`` act at the rising edges
of ``ring_clk``. The station's ring register is 86 bits long, so a chain of
64 units is 5,504 bits long. A configuration takes effect in the core domain
at most 100 ns after ``ring_update``. The Interface page (section Ring
station) gives the fields and the actions.

Scan
----

The block has two modes. In ``func``, hold ``scan_en`` and ``scan_mode``
at 0. In ``shift``, hold both at 1 and run the clocks as given under
Clocks. ``scan_mode`` forces the clock gates open and holds the reset
synchronizers' outputs inactive. These are the only modes the constraints
time, so capture is not constrained.

There are 8 chains. Chain ``i`` runs from ``scan_in[i]`` through the
stager's chain ``i``, the chains ``i`` of ``u_quadrant0`` to
``u_quadrant3`` and the top's ``core_clk`` flops, then a lockup latch and
the top's ``ring_clk`` flops, to ``scan_out[i]``. The lockup latch takes the
clock of the flop that launches into it and is open while that clock is
low, so it holds the shifted bit through the high phase for a ``ring_clk``
flop whose clock arrives up to half a period late. Each level stitches its
chains after its clock tree, by clock leaf and placement, and leaves the
first stage of each synchronizer off the chains. In run final-6 each chain
held 2,226 to 2,232 flops. ``build/flow/mxu/scan_chains.txt`` lists the
top's elements of each chain in order and names the partitions' segments,
and the ``scan_chains.txt`` in each partition's build folder lists their
flops.

Port timing
-----------

Input and output delays count from the mean arrival of the clock at the
block's registers, not from the pin. An input's maximum is how late after
the clock edge your logic may change it, and its minimum of 0 means it must
not change before the edge. An output's maximum is the time that your path
from the pin to its capturing register may take, setup included. Its
minimum of 0 means that the output changes no earlier than the edge, so
your path must cover your register's hold.

.. list-table:: Port timing in ``func``
   :header-rows: 1
   :widths: 46 8 14 16 16

   * - Ports
     - Dir
     - Clock
     - Max (ps)
     - Min (ps)
   * - ``cmd_valid``, ``cmd_data``
     - in
     - ``core_clk``
     - 350
     - 0
   * - ``cmd_ready``
     - out
     - ``core_clk``
     - 400
     - 0
   * - ``tok_release``
     - out
     - ``core_clk``
     - 400
     - 0
   * - ``l2r_req_ready``, ``l2r_rsp_valid``, ``l2r_rsp_data``
     - in
     - ``core_clk``
     - 550
     - 0
   * - ``l2r_req_valid``, ``l2r_req_addr``, ``l2r_req_mask``,
       ``l2r_rsp_ready``
     - out
     - ``core_clk``
     - 500
     - 0
   * - ``l2w_ready``
     - in
     - ``core_clk``
     - 550
     - 0
   * - ``l2w_valid``, ``l2w_addr``, ``l2w_data``, ``l2w_mask``
     - out
     - ``core_clk``
     - 500
     - 0
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - ``core_clk``
     - 500
     - 0
   * - ``scan_out``
     - out
     - ``core_clk``
     - 500
     - 0
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - ``ring_clk``
     - 5,000
     - 0
   * - ``ring_out``
     - out
     - ``ring_clk``
     - 5,000
     - 0

In ``shift`` each of these ports has a maximum of 3,000 ps and a
minimum of 0, the ring's on ``ring_clk`` and the others on ``core_clk``.
``rst_n`` and ``ring_rst_n`` need no timing from you beyond a clean edge.
The block bounds its paths from them to the synchronizers and the pin
gates to one period of their clock (1 ns for ``rst_n`` in ``func``, 10 ns
otherwise) and checks no hold on them. The block's sign-off configuration
checks the port figures of both modes as given here.

The block was closed with a ``BUFx4_ASAP7_75t_R`` driving each input and
10 fF on each output, in both modes. Drive the ports no more weakly and load
them no more heavily, or time the difference at the chip. Each output comes
from a register through buffers and at most one gate.

Budgets
-------

Each partition is closed standalone against the port and clock budgets
below, at SS with 5% OCV and 30 ps of setup uncertainty, and flat timing
checks the hops between partitions across both levels. A hop between two
partitions, or between a partition and the top's registers, takes one
cycle. Port budgets count from the mean clock arrival at the partition's
registers, and clock budgets from the ``core_clk`` pin of the block.

The last column gives the measured figures: the partitions' sign-off runs
of final-13 R13 (the mended RTL), and for the top and the flat figures run
final-14 T14, the top on those partitions, whose routing still has 240
markers (see the README's Open list), so the top's and the flat figures are
not those of a clean routing. Clock figures in that column are at SS unless
FF is named. The clock budgets follow the clock table, which sets them by
partition.

.. list-table::
   :header-rows: 1
   :widths: 24 14 34 28

   * - Budget
     - Figure (ps)
     - Reason
     - Runs final-13 R13, final-14 T14
   * - quadrant inputs: from the stager, and ``rst_n``, ``cg_override``,
       ``scan_en``, ``scan_mode``, ``scan_in`` from the top
     - input 670 max, 0 min
     - 300 ps inside each partition and 30 ps of uncertainty leave 670 ps
       for the launching partition and the top's route. A minimum of 0
       costs about one hold buffer per input bit.
     - met, sign-off passes (worst setup +9.4 ps, hold +6.2 ps over all
       paths)
   * - quadrant outputs: ``sl_rd_valid_out``, ``sl_rd_data*``,
       ``scan_out``
     - output 670 max, -30 min
     - the same split of the cycle. The launching register's
       clock-to-output and port buffer meet the -30 ps minimum without
       added cells.
     - met, sign-off passes
   * - stager inputs from the quadrants: ``q*_sl_rd_valid_out``,
       ``q*_sl_rd_data*``
     - input 670 max, 0 min
     - as the quadrant's inputs
     - met; hold met (+4.1 ps over the stager). The stager's internal
       setup is met.
   * - stager outputs to the quadrants: ``q*_bc_*``, ``q*_wb_*``,
       ``q*_pl_*``, ``q*_sl_rd_valid``, ``q*_sl_rd_addr*``,
       ``q*_sl_rd_half``, ``q*_sl_wr_*``
     - output 670 max, -30 min
     - as the quadrant's outputs
     - setup -45.2 ps at ``q2_bc_b[34]``, 4 of the stager's 1,394 output
       endpoints. Flat: the hops from the stager to the quadrants have
       setup and hold to spare (hold 104.0 ps or more at SS, 40.6 ps or
       more at FF).
   * - stager inputs from the top: ``cfg_rd_limit``, ``ld_*``, ``mma_*``,
       ``st_*``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``
     - input 670 max, 0 min
     - a hop from the top's issue and reset registers in the west column,
       split as above
     - met
   * - stager outputs to the top: ``ev_*``, ``scan_out``
     - output 670 max, -30 min
     - a hop to the top's event registers, split as above
     - not recorded by port group
   * - stager L2 inputs: ``l2r_req_ready``, ``l2r_rsp_valid``,
       ``l2r_rsp_data``, ``l2w_ready``
     - input 620 max, 0 min
     - 550 ps at the block's pins, about 20 ps of pin buffer and about
       50 ps of M7 route with one repeater
     - met at the stager. Flat: -358.0 ps at SS from ``l2r_rsp_data[120]``
       through a hold buffer of the top that drives the M7 route
   * - stager L2 outputs: ``l2r_req_valid``, ``l2r_req_addr``,
       ``l2r_req_mask``, ``l2r_rsp_ready``, ``l2w_valid``, ``l2w_addr``,
       ``l2w_slice``
     - output 590 max, -30 min
     - 500 ps at the block's pins, 70 ps of the top's route and buffer,
       and about 20 ps of its pin gate
     - not recorded by port group
   * - every partition port in ``shift``
     - input 3,000 max, 0 min; output 3,000 max, -30 min
     - the scan ports' 3 ns of the 10 ns shift period, kept for all ports
     - quadrant met. The stager's recorded misses are all in ``func``.
   * - ``core_clk`` pin to the root
     - 40
     - the pin's wire and the root buffer, counted so that the insertion
       delay starts at the pin
     - 5
   * - root to each partition's clock pin
     - stager 220, quadrants 290, within 15
     - Each partition's flops are to land 500 ps after the block's pin; the
       stager's own tree is the longer (its pin is budgeted early), the
       quadrant's the shorter.
     - stager 236, quadrants 296 to 311
   * - partition pin to its flops
     - stager 300 within 40, quadrants 220 within 20
     - With the pin budgets above it puts every partition's flops 500 ps
       after the block's pin, level with the top's.
     - stager 245 to 308 (mean 276), quadrants 186 to 215 (mean 198)
   * - partition pin to its SRAM clock pins
     - stager 270, quadrants 190, within 10
     - 30 ps ahead of the flops, because the SRAM inputs need 50 ps of hold
       at every corner. The advance falls to about 16 ps at FF, so one hold
       buffer is budgeted per SRAM input.
     - stager 239 to 250, 30 ahead (15 at FF). Quadrants 165 to 186, 22
       ahead (9 at FF).
   * - ``core_clk`` pin to the top's flops
     - 500, within 20
     - level with the partitions' flops
     - 497 to 557 (mean 535)
   * - insertion delay, worst sink, 5% late derate
     - 550
     - the segments above with derate, 50 ps inside the specification's
       limit of 600 ps
     - 593 at SS, 378 at FF
   * - skew over all flops and SRAM clock pins, flat
     - 80
     - 20 ps inside the specification's limit of 100 ps
     - 91 at SS, 79 at FF

The port budgets stand in each partition's constraints and its sign-off
configuration, and the clock budgets in the clock table script.

Constraints
-----------

Use ``mxu.func.sdc`` and ``mxu.shift.sdc`` for block-level timing and as the
reference for your port budgets. The helper ``at_mean_arrival`` of
``/opt/signoff/sdc.tcl`` finds the mean clock arrival at the block's
registers from which the delays count. Both files source that helper, so
read them where it is installed. The functional file holds ``scan_en`` at 0
only in sign-off sessions (with ``SIGNOFF_MODE`` set) and otherwise gives
it ten core cycles. Every exception in the files states its reason.

Estimates
---------

The SRAMs have only a typical-corner model, which the constraints derate by
10% at all corners, so every figure that rests on an SRAM path is an
estimate. ``fakeregfile_64x64`` has no layout in the kit, so its cell in
``mxu.gds`` is empty and the twelve SRAM instances show no shapes. Run DRC
and LVS at the chip with that in mind. The README gives the targets against
the measured results, and the run table gives each run.
