Specification
=============

epazote-mxu is the INT8 outer-product array of one CPU core's matrix
extension. The core sends 64-bit commands, the unit loads INT8 operand
tiles from the L2, multiplies them on 64 processing elements (PEs) into 16
accumulator tiles of 8 x 8 INT32, moves accumulator rows and columns between
its banks and the L2, and reports completion on a 32-bit release-token
vector. What you see at the ports is given in the interface page. This page
gives how the unit is built: the levels, the partition ports, the pipelines,
the floorplan and the clocking.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level (module)
     - Instances
     - Contents
   * - ``mxu`` (top)
     - 1
     - command sequencer, ring station, reset synchronizers, partition reset
       register, handshake pin gating, B-lane rotation wiring,
       ``l2w_data`` and ``l2w_mask`` forming
   * - ``mxu_stager``
     - ``u_stager``
     - L2 read and write ports, operand SRAMs and write formatter, broadcast
       source, bank port schedule, slice crossbar
   * - ``mxu_quadrant``
     - ``u_quadrant0`` to ``u_quadrant3``
     - 16 PEs, shadow registers, two accumulator banks and their ports

Shared leaf modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Use
   * - ``mxu_sram_64x64``
     - wrapper of the platform's ``fakeregfile_64x64`` (64 x 64 bits, one
       read and one write port, bit write mask)
   * - ``mxu_icg``
     - clock gate wrapper, enable latched while the clock is low, forced
       open by its test input
   * - ``mxu_sync``
     - two-flop synchronizer wrapper
   * - ``mxu_reset_sync``
     - reset synchronizer: asserts asynchronously, releases after two
       clock edges, held inactive by ``scan_mode``

``fakeregfile_64x64`` reads synchronously: read data appear 218 ps (typical)
after the read clock edge at which ``ren_in`` was high. A write with
``wen_in`` high writes the bits whose ``wmask_in`` is 1. A read and a write
of the same word at one edge return the old word. Both clock pins take
``core_clk``. The behavioural model ``model/fakeregfile_64x64.sv``
implements this, and the flow and sign-off use it in place of the
platform's model, whose ports are wrong.

The sizing parameter ``DOT_DEPTH`` (1 or 2) is the number of INT8 products
that each PE adds per cycle. An MMA takes ``64 / DOT_DEPTH`` beats and the
peak rate is ``64 * DOT_DEPTH`` multiply-accumulates per cycle. The design
sets ``DOT_DEPTH`` = 1, because the first synthesis at both values put the
whole design at about 161,000 cells with 2 and about 117,000 with 1, and 1
comes nearer the planned 125,000 (run ``synth-1`` in the runs table). The
design therefore peaks at 64 multiply-accumulates per cycle, and an MMA
takes 64 beats.

Clocks and resets
-----------------

``core_clk`` clocks every register except the ring station's ring side,
which ``ring_clk`` clocks. Control registers (valids, states, counters,
pointers) use a synchronous reset, since no scan flip-flop of the kit has an
asynchronous one. Data registers (operands, products, sums, accumulators,
port fields, line buffers) have no reset, because every one of them is
written before a valid flag lets it be used. Only the reset synchronizers'
flip-flops, the partition reset register, its three copies for the pin gates
and each partition's reset register at its port have an asynchronous reset. They have no scan twin in the kit and
stay off the scan chains.

``rst_n`` enters ``mxu_reset_sync`` in the top. Its output resets the top's
core-domain logic and clears the partition reset register, whose output is
the ``rst_n`` port of the stager and of each quadrant. Each partition
registers its ``rst_n`` once more at its port. Both registers are cleared
asynchronously by the reset that feeds them and released at a ``core_clk``
edge, so every partition register takes its reset at the same edge as the
sequencer, however short the ``rst_n`` pulse, even one that holds no edge.
A partition leaves reset two cycles after the sequencer. In ``scan_mode`` the
partitions' registers are not cleared and only sample their ``rst_n``. The
handshake outputs are gated at the pins by the raw ``rst_n`` and by copies of
the partition reset register, so that no transfer happens from the fall of
``rst_n`` until the partitions' registers hold their reset values. Each copy
is cleared and released with the partition reset register. One serves
``cmd_ready`` and ``tok_release`` on the west edge, one ``l2r_req_valid`` and
``l2r_rsp_ready``, and one ``l2w_valid``, so that each stands beside its own
pins; synthesis keeps them apart (``keep``).

``ring_rst_n`` enters a second ``mxu_reset_sync`` on ``ring_clk``. A third
synchronizer carries the ring reset into the core domain (see Ring
station).

Every clock gate is forced open while its domain's reset is asserted, in
``scan_mode`` and, for the PE gates, by ``cg_override``.

Data flow
---------

Operand tiles
~~~~~~~~~~~~~

The four operand SRAMs are ``a_even``, ``a_odd``, ``b_even`` and ``b_odd``.
Word ``{buffer, k[5:1]}`` of the even SRAM holds the eight bytes at depth
``k`` (``k`` even), and the odd SRAM holds odd ``k``. Byte ``i`` of a word is
element ``i`` (row of A, column of B). One L2 line, depths ``8j`` to
``8j+7``, is written as four words into each SRAM of its operand, at word
indexes ``4j`` to ``4j+3``, in four cycles. The word index ``w = k[5:1]`` is
the order in which an MMA reads the tile.

Broadcast
~~~~~~~~~

An MMA reads word ``w`` of both SRAMs of each operand (word pair ``w``,
depths ``2w`` and ``2w+1``) and sends one beat per cycle to every quadrant.
A beat holds, for each lane ``l`` (0 to 7) and depth ``d`` (0 to
``DOT_DEPTH-1``), the A byte of row ``l`` and the B byte of column ``l`` at
``k = DOT_DEPTH * beat + d``, at bits ``8 * (DOT_DEPTH * l + d)`` of
``bc_a`` and ``bc_b``. With ``DOT_DEPTH`` = 1 the stager reads a word pair
every other beat and sends the even depth first, so beat ``b`` carries depth
``b`` and the MMA reads word ``w`` in beats ``2w`` and ``2w+1``. With
``DOT_DEPTH`` = 2 beat ``w`` carries word pair ``w``.

The mode bits (signedness, clear, chain) and the first and swap flags
travel with every beat, so back-to-back MMAs of different modes switch
exactly at the first beat. The last beat is known only to the stager, which
schedules the swap and the writeback from it, so no last flag reaches the
quadrants, and the tile number travels with the writeback and preload
operations instead of the beats.

The top wires ``bc_b`` to ``u_quadrant``\ *q* rotated by ``2q`` lanes: lane
``l`` of the quadrant's port carries lane ``(l + 2q) mod 8`` of the
stager's. Every other broadcast bit is wired straight.

PEs and accumulators
~~~~~~~~~~~~~~~~~~~~

Element ``(r, c)`` of tile ``t`` lives in global bank ``(r + c) mod 8`` at
word ``{t[2:0], r}``, bits ``[31:0]`` when ``t[3]`` is 0 and bits ``[63:32]``
otherwise. Quadrant ``q`` holds banks ``2q`` and ``2q+1`` as its local banks
0 and 1. Its PE ``(r, j)`` (``r`` = 0 to 7, ``j`` = 0 to 1) computes element
``(r, (2q + j - r) mod 8)``, reads A lane ``r`` and B lane ``(j - r) mod 8``
of its own port, and is written back to local bank ``j`` at word
``{t[2:0], r}``.

Each PE has an accumulator ``acc`` and a shadow register ``shadow``, 32 bits
each. Each quadrant has one state bit ``swapped``, which is 1 when the
accumulator holds no unfinished result. Reset sets ``swapped``. The
accumulate stage acts on each beat as follows (``sum`` is the PE's sum of
products for the beat):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - Action
   * - swap (``bc_swap``)
     - ``shadow`` takes ``acc`` and ``acc`` takes ``shadow``.
       ``swapped`` is set.
   * - first, ``swapped`` = 0
     - ``shadow`` takes ``acc``. ``acc`` takes ``init + sum`` with ``init``
       = 0 (clear), ``acc`` (chain) or ``shadow`` (otherwise).
   * - first, ``swapped`` = 1
     - ``acc`` takes ``init + sum`` with ``init`` = 0 (clear), ``shadow``
       (chain) or ``acc`` (otherwise). ``swapped`` is cleared.
   * - other valid beat
     - ``acc`` takes ``acc + sum``.

A preload writes ``shadow`` when ``swapped`` is 0 and ``acc`` when it is 1.
Writeback reads ``shadow``. The stager's schedule keeps these in order.

Slices
~~~~~~

Slice element ``e`` of row or column ``i`` lies in global bank
``(e + i) mod 8``. In a row slice every bank's word is ``{t[2:0], i}``. In a
column slice bank ``b``'s word is ``{t[2:0], (b - i) mod 8}``. The crossbar
rotates by ``i`` in both directions.

Sequencer
---------

The sequencer accepts one command per cycle into a 16-entry queue and
decodes it there. Each entry leaves the queue when it issues to its engine
(load, compute or store), and a release leaves when it completes. Each
engine takes commands in program order. Across engines the queue issues out
of order, and the ordering rules are kept by counters rather than by
searching the queue:

* Each engine numbers its commands in program order as they are accepted
  (a sequence number modulo 32). The stager reports each engine's
  completions in that order, so a completion counter per engine tells
  which commands have completed.
* At acceptance a command records, from small tables indexed by tile,
  operand buffer and line, the sequence numbers of the youngest older
  commands that it must wait for. It issues when the completion counters
  have passed them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Waits before issue for
   * - load A or B
     - the last older MMA that reads its buffer to have started (made its
       first read); every older store slice to one of its eight lines to
       be accepted by the L2; a load credit
   * - load slice
     - every older MMA on its tile to complete; when an older slice command
       on its tile is pending, every older load and store to complete;
       every older store slice to its line to be accepted; a load credit
   * - store slice
     - every older MMA on its tile to complete; when an older load slice
       on its tile is pending, every older load to complete; every older
       load to have had all its read requests accepted; a store credit
   * - MMA, chained
     - an MMA credit
   * - MMA, ``clear`` = 1
     - when an older slice command on its tile is pending, every older load
       and store to complete; an MMA credit
   * - MMA, otherwise
     - every older MMA on its tile to complete; when an older slice command
       on its tile is pending, every older load and store to complete; an
       MMA credit
   * - release
     - every older command to complete, every older release to complete,
       and one idle cycle since the last release

Three of these rules are coarser than the interface page needs, which keeps
the order at the cost of some waiting and saves the tables that an exact
rule would need. Each tile keeps one pending bit for slice commands rather
than their numbers, so a command that meets a pending slice command on its
tile waits for every older load and store. A store waits for every older
load's requests, not only those of a load that covers its line. A load's
lines are compared exactly (42 bits) with the lines of older stores still
queued, by a line checker that walks one line per cycle after acceptance,
but every older store that has issued and is not yet accepted by the L2
counts as a match. A tile load therefore issues about 12 cycles after it
is accepted, at the earliest.

One command issues per cycle, from the heads of the per-engine lists in the
order store, load, MMA, so the store pipeline's cycle 1 is never lost to
another engine. Releases complete beside the issue.

Credits: at most 4 loads issued and not done, 4 MMAs issued and not
started, and 8 stores issued and not done.

Stager
------

L2 read port
~~~~~~~~~~~~

The stager keeps a queue of 4 issued loads. It requests the lines of the
oldest load, and of the next one too when one is an A tile and the other a
B tile, alternating their requests. A request is offered while fewer than
``rd_limit`` requests are accepted and unanswered. A response is captured
into a 512-bit register every cycle in which ``l2r_rsp_valid`` and
``l2r_rsp_ready`` were high. ``l2r_rsp_ready`` is registered, and is high
only when the line that the next response carries has a free line buffer:
each operand has two, and slice loads one.

Write formatter
~~~~~~~~~~~~~~~

Each operand writes one word per cycle into both of its SRAMs, four words a
line. Before writing word ``w`` into buffer ``b`` it waits while an MMA is
reading ``b`` and has not yet read word ``w``. A load is done when its last
word is written (tile) or its slice is written into the banks (slice), and
the stager counts completed loads per buffer.

Broadcast source
~~~~~~~~~~~~~~~~

The stager keeps a queue of 4 issued MMAs. The oldest starts when the
per-buffer counts of completed loads equal the counts it carries and its
preload (if any) is written. It then reads its 32 word pairs in order and
never stalls. After the last beat of an MMA the next one follows
at once if it can start; otherwise a swap beat is sent as soon as no preload
is in flight, so the finished result is written back without waiting for
the next MMA.

Bank port schedule
~~~~~~~~~~~~~~~~~~

The stager drives every bank operation of the quadrants with fixed
latencies (see Quadrant). After each swap (swap beat or first beat with
``swapped`` = 0 and a result held) it sends eight writeback operations, one
per row. The next MMA's eight preload operations follow the writeback
(``swapped`` = 0) or start at once (``swapped`` = 1). Slice reads and writes
fill the remaining slots: a slice read never shares a cycle with a preload
read, and a slice write never shares a bank write edge with a writeback. An
MMA is done when its last writeback is written.

Cycle rules
~~~~~~~~~~~

The pipeline model (protocol models page) showed that each of these rules is
needed. Each is kept by the stager's schedule or the sequencer.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Failure without it
   * - The first writeback row goes out at least 4 cycles after the beat that
       swaps.
     - The writeback samples ``shadow`` before the swap lands and writes an
       older result.
   * - No preload row goes out in the cycle after a first beat or a swap
       beat, and a swap beat waits for any preload row sent before it.
     - The preload and the beat write one register at one edge.
   * - No slice write goes out in the cycle after a writeback row.
     - Two writes reach one bank at one edge.
   * - Only the oldest MMA that has not started is preloaded.
     - A younger preload overwrites the register that the older MMA starts
       from.
   * - A sequence number that a command waits for counts as passed once it
       lies outside its engine's window of accepted and uncompleted numbers,
       and a waiting entry drops it then.
     - After 32 commands of one engine the number comes round again, and two
       commands wait for each other.
   * - A load is compared only with stores older than itself.
     - A load waits for a younger store, which waits for the load's read
       requests.
   * - An MMA lasts longer than the writeback gap and eight rows (12 beats).
     - The last read of an MMA would wait for the previous writeback.

A word may be written at the edge at which the MMA reads it, because the
read returns the old word. A read and a write of one L2 line accepted at
one edge return the old data.

Slice crossbar and store path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A store slice computes the eight bank word addresses, reads one word in each
bank, rotates the eight words into L2 order and offers them on ``l2w_*``
with its address. A load slice takes the half of the returned line that
address bit 5 selects, rotates it into bank order and writes one word in
each bank with the half mask of its tile. The output register holds the
write until ``l2w_ready``, and a bank read is only started while the slices
in the pipeline fit in the output buffer.

Store pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Step
   * - 0
     - top
     - ``cmd_valid`` and ``cmd_ready`` high, the command is captured by the
       sequencer's port register
   * - 1
     - top
     - decode and acceptance tables, the command enters the queue
   * - 2
     - top
     - hazard check and issue into the store issue register
   * - 3
     - top to stager
     - captured by the stager's port register, bank read decided
   * - 4
     - stager
     - per-bank word addresses into the quadrant address registers
   * - 5
     - stager to quadrant
     - captured by the quadrant's port register
   * - 6
     - quadrant
     - read address at the bank, read at the end of the cycle
   * - 7
     - quadrant
     - read data, half select, output register
   * - 8
     - quadrant to stager
     - captured by the stager's port register
   * - 9
     - stager
     - rotation into L2 order, output register
   * - 10
     - stager to top
     - ``l2w_valid`` high at the pins

The command's port register in the sequencer keeps the 350 ps input budget
off the decode logic. It costs the one cycle of margin that the plan had,
so the store bound of 10 cycles is met exactly.

Quadrant
--------

Every quadrant input is captured in a port register at some edge ``P``.
The effects then come at fixed edges:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Effect
   * - beat (``bc_*``)
     - operands registered at ``P+1``, products at ``P+2``, sum at
       ``P+3``, ``acc``, ``shadow`` and ``swapped`` updated at ``P+4``
   * - writeback (``wb_valid``, ``wb_row``, ``wb_tile``)
     - ``shadow`` of PE (``wb_row``, ``j``) sampled at ``P+1``, written into
       local bank ``j`` at word ``{wb_tile[2:0], wb_row}``, half
       ``wb_tile[3]``, at ``P+2``
   * - preload (``pl_valid``, ``pl_row``, ``pl_tile``)
     - read from the banks at ``P+1``, registered at ``P+2``, written into
       ``shadow`` or ``acc`` of PE (``pl_row``, ``j``) at ``P+3``
   * - slice read (``sl_rd_*``)
     - read at ``P+1``, half selected and driven on ``sl_rd_data*`` with
       ``sl_rd_valid`` from ``P+2``
   * - slice write (``sl_wr_*``)
     - written into both banks at ``P+1`` with the half mask

A reset drops every effect of an operation in flight that is due after the
first edge at which the quadrant's registered reset is low.

Each PE's pipeline registers sit behind a clock gate enabled by the beats
in flight, and ``acc`` and ``shadow`` behind one enabled by their updates.

Partition ports
---------------

Every partition port is registered inside the partition. A hop between
partitions, or between a partition and the top's registers, takes one
cycle.

``mxu_quadrant``
~~~~~~~~~~~~~~~~

All ports are on the edge that faces the stager.

.. list-table::
   :header-rows: 1
   :widths: 24 6 16 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains
   * - ``cg_override``
     - in
     - 1
     - hold the PE clock gates open
   * - ``bc_valid``, ``bc_first``, ``bc_swap``
     - in
     - 1 each
     - beat controls (a swap beat has ``bc_valid`` = 0)
   * - ``bc_a_signed``, ``bc_b_signed``, ``bc_clear``, ``bc_chain``
     - in
     - 1 each
     - MMA mode, valid with every beat
   * - ``bc_a``, ``bc_b``
     - in
     - ``64*DOT_DEPTH`` each
     - operand lanes
   * - ``wb_valid``, ``wb_row``, ``wb_tile``
     - in
     - 1, 3, 4
     - writeback operation
   * - ``pl_valid``, ``pl_row``, ``pl_tile``
     - in
     - 1, 3, 4
     - preload operation
   * - ``sl_rd_valid``, ``sl_rd_addr0``, ``sl_rd_addr1``, ``sl_rd_half``
     - in
     - 1, 6, 6, 1
     - slice read of local banks 0 and 1
   * - ``sl_wr_valid``, ``sl_wr_addr0``, ``sl_wr_addr1``, ``sl_wr_half``
     - in
     - 1, 6, 6, 1
     - slice write of local banks 0 and 1
   * - ``sl_wr_data0``, ``sl_wr_data1``
     - in
     - 32 each
     - slice write data
   * - ``sl_rd_valid_out``
     - out
     - 1
     - slice read data valid
   * - ``sl_rd_data0``, ``sl_rd_data1``
     - out
     - 32 each
     - slice read data of local banks 0 and 1

``mxu_stager``
~~~~~~~~~~~~~~

The quadrant-facing ports exist once per quadrant with the prefix ``q0_``
to ``q3_`` and the quadrant's port name (``q2_bc_a``, ``q2_sl_rd_data1``).
``q0_`` and ``q1_`` are on the north edge, ``q2_`` and ``q3_`` on the south
edge, ``l2r_*`` in the middle of the north edge, ``l2w_*`` on the east edge,
``core_clk`` in the middle of the south edge and the rest on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 30 6 10 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - as the quadrant
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains
   * - ``cfg_rd_limit``
     - in
     - 5
     - read request limit from the ring
   * - ``ld_valid``, ``ld_slice``, ``ld_operand``, ``ld_buffer``
     - in
     - 1 each
     - load issue: slice or tile, A (0) or B (1), buffer
   * - ``ld_stride``, ``ld_addr``
     - in
     - 12, 48
     - load stride and address
   * - ``ld_column``, ``ld_tile``, ``ld_index``
     - in
     - 1, 4, 3
     - slice of a load slice
   * - ``mma_valid``, ``mma_tile``
     - in
     - 1, 4
     - MMA issue
   * - ``mma_a_buffer``, ``mma_b_buffer``
     - in
     - 1 each
     - operand buffers
   * - ``mma_a_signed``, ``mma_b_signed``, ``mma_clear``, ``mma_chain``
     - in
     - 1 each
     - MMA mode
   * - ``mma_a_loads``, ``mma_b_loads``
     - in
     - 5 each
     - older loads into each buffer, modulo 32
   * - ``st_valid``, ``st_column``, ``st_tile``, ``st_index``, ``st_addr``
     - in
     - 1, 1, 4, 3, 48
     - store issue
   * - ``ev_ld_reqd``
     - out
     - 1
     - the oldest load not yet reported has had all its requests accepted
   * - ``ev_ld_done``
     - out
     - 1
     - the oldest load not yet reported is done
   * - ``ev_mma_start``
     - out
     - 1
     - the oldest MMA not yet reported has made its first read
   * - ``ev_mma_done``
     - out
     - 1
     - the oldest MMA not yet reported is written back
   * - ``ev_st_done``
     - out
     - 1
     - the oldest store not yet reported was accepted by the L2
   * - ``l2r_req_valid``, ``l2r_req_addr``, ``l2r_req_mask``
     - out
     - 1, 48, 64
     - L2 read request
   * - ``l2r_req_ready``
     - in
     - 1
     - from the L2
   * - ``l2r_rsp_valid``, ``l2r_rsp_data``
     - in
     - 1, 512
     - L2 read response
   * - ``l2r_rsp_ready``
     - out
     - 1
     - response throttle
   * - ``l2w_valid``, ``l2w_addr``, ``l2w_slice``
     - out
     - 1, 48, 256
     - slice write to the L2
   * - ``l2w_ready``
     - in
     - 1
     - from the L2
   * - ``q0_*`` to ``q3_*``
     - 
     - 
     - every quadrant port but clock, reset, scan and ``cg_override``,
       in the other direction

The events report each command exactly once, in the engine's program order.
``ev_ld_reqd`` and ``ev_ld_done`` count all loads, tile and slice, in load
issue order, and a load's ``ev_ld_done`` may be held back until every older
load is done.

``mxu``
~~~~~~~

The top's ports are those of the interface page. The top drives
``l2w_data`` with ``{l2w_slice, l2w_slice}`` and ``l2w_mask`` with the half
that ``l2w_addr[5]`` selects, and passes the other L2 ports straight
between its pins and the stager. Scan chain ``i`` runs from ``scan_in[i]``
through the stager's chain ``i``, then quadrants 0 to 3, then the top's own
``core_clk`` flops, a lockup latch and the ``ring_clk`` flops, to
``scan_out[i]``. Each level stitches its own chains after its clock tree is
built, by clock leaf and placement, and leaves the first stage of every
synchronizer off the chains.

Ring station
------------

The ring side holds the ring register and the configuration update register
(reset to the defaults), and starts a handshake on ``ring_update`` and on
leaving reset. Its request rises with the ring reset, so a ring reset alone
delivers the defaults exactly once. The core side copies the held
configuration while the request is high and its acknowledge low. The ring
reset is synchronized into the core domain, and while it is asserted the
core's acknowledge is held low and the flag that says the core holds a copy
is cleared. When it ends, the core sees the request with its acknowledge
low and copies the defaults, whatever the state of the handshake at the
reset. ``cmd_ready`` is low while that flag is clear. A core reset alone
clears neither the copy nor the flag.

Status crosses by a second four-phase handshake that the core side restarts
as soon as the previous one ends.
