Integration notes
=================

``mxu`` is the INT8 outer-product array of one CPU core's matrix extension,
a hard block of 265 x 176.67 um in ASAP7 that runs at 1.0 GHz. The chip
places one copy beside each core's L2, 64 in all. The block holds its own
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
   * - ``MANIFEST``
     - the commit the views were built from, and the SHA-256 of every file

Each timing view is written in a session with one corner loaded, from the
final database with its extracted parasitics and propagated clocks. The
driving cell of the clock ports is taken out of the constraints first, so
the clock arcs hold only the block's own tree. Source latency is zero, so
your clock tree adds its own insertion up to the pin. The views are those
of the functional mode. Outputs that are tied inside the block
(``l2r_req_addr[4:0]`` and ``l2w_addr[4:0]``, always 0) carry their
constant as a Liberty function, because they have no timing arc.

``mxu.v`` and ``mxu.spef`` cover the top alone. For flat analysis, read the
partitions' own final netlists and parasitics from
``build/flow/mxu_stager/`` and ``build/flow/mxu_quadrant/`` with each
instance path, as the project's flat timing does.

Outline and pins
----------------

The outline is a 3:2 rectangle with the L2 read port on its north edge, the
L2 write port on its east edge and every other port on its west edge. The Floorplan page gives
the regions and the pin windows (section Pin windows), and the Interface
page lists every port (section Ports). Commands, tokens, ring, clocks,
resets and scan are on the west edge on M4 and M6, the L2 read port in a
70 um window of the north edge (x 111.9 to 181.8 um) on M5 and M7, and the L2 write port
in a 62 um window on the east edge on M4 and M6. Every port except the two
clocks has a buffer next to its pin.

The block routes signals up to M7 and uses M8 and M9 for its supply grid.
The abstract therefore closes M1 to M8 over the whole outline, except M1 to
M7 over the keep-out, and leaves M9 open apart from the supply pins. Your
signals can cross the block on M9 between the supply straps, or go around
it.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9. They are north-south straps 1.6 um wide,
a ``VDD`` and ``VSS`` pair every 16 um across the die, and the LEF gives
their exact shapes. Drop your grid onto these straps. Inside the block they
reach the partitions' M6 supply pins, with M8 straps tying them together
over each partition, and the M6, M5 and rail grid of the top's column,
channels and strips. The block's static IR drop limit is 2% per rail at
2 mW per SRAM, shared as 1.5% for the top and 0.5% for each partition. The
drop in your grid comes on top of it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (``func``)
     - Period (``shift``)
     - Use
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - every register but the ring side
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring station, asynchronous to ``core_clk``

``core_clk`` is the core's 2.0 GHz clock divided by two outside the block,
and every port except the ring is timed to it as it arrives at the pin. One
tree inside the block reaches every register and SRAM clock pin from the
``core_clk`` pin. The Clock table page gives its insertion delay and skew
per partition and SRAM type, budgeted and measured, at SS and FF. In the
timing views the shortest and longest paths of the tree stand as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``core_clk``.

Keep-out
--------

A 15 x 15 um square at about x 91.5 to 106.5 um and y 67.4 to 82.4 um of the
block (section Keep-out of the Floorplan page) is reserved for the core's
thermal sensor and process monitor. The block has no cells and no wiring on
M1 to M7 there, and the abstract leaves those layers open over it, so you
can place the sensor there. Above M7 only the block's supply straps cross
the square. The abstract keeps M8 closed over the whole outline, the square
included, because the block's M8 straps run over the stager, so wiring to
the sensor needs an opening in the M8 grid over the square, which the block
does not provide yet.

Resets and modes
----------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring station. Both
are active low, asserted asynchronously and released through synchronizers
inside the block, so they need no synchronizer at the chip. Assert both
together once after power-up. The handshake outputs are low from the moment
``rst_n`` falls. When ``rst_n`` falls, the L2 must discard every read
response that it still owes to the block. The Interface page (section
Resets) gives the outcome of each reset alone.

The block has two modes. In ``func``, hold ``scan_en`` and ``scan_mode`` at
0. In ``shift``, hold both at 1 and run both clocks at 100 MHz from one
source. ``scan_mode`` forces every clock gate open and holds the reset
synchronizers' outputs inactive. There are 8 chains, from ``scan_in[i]``
through the stager's chain, the four quadrants' chains and the top's
``core_clk`` flops, then a lockup latch and the top's ``ring_clk`` flops, to
``scan_out[i]``. ``build/flow/mxu/scan_chains.txt`` lists every element in
chain order.

The configuration ring enters at ``ring_in`` and leaves at ``ring_out``,
one ``ring_clk`` cycle later, in the chip-wide chain through all 64 units.

Constraints
-----------

Use ``mxu.func.sdc`` and ``mxu.shift.sdc`` for block-level timing and as the
reference for your port budgets. Input and output delays count from the
mean arrival of the clock at the block's registers, which the helper
``at_mean_arrival`` of ``/opt/signoff/sdc.tcl`` finds. Both files source
that helper, so read them where it is installed. The functional file holds
``scan_en`` at 0 only in sign-off sessions (with ``SIGNOFF_MODE`` set) and
otherwise gives it ten core cycles. Every exception in the files states its
reason.

Estimates
---------

The SRAMs have only a typical-corner model, which the constraints derate by
10% at every corner, so every figure that rests on an SRAM path is an
estimate. ``fakeregfile_64x64`` has no layout in the kit, so its cell in
``mxu.gds`` is empty and the twelve SRAM instances show no shapes. Run DRC
and LVS at the chip with that in mind.
This page gives no slack, insertion delay or power figure. The README gives
the targets against the measured results, and the run table gives each run.
