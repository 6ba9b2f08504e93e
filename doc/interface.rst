Interface
=========

This page gives what you see at the ports of ``mxu`` and in its ring
registers. It is the reference for the testbench and the reference model
(``model/mxu_model.sv``). Every time is in cycles of ``core_clk`` unless a
ring clock is named. Bit 0 is the least significant bit, and byte ``b`` of a
bus is bits ``[8b+7:8b]``.

Ports
-----

All ports except the ring are timed to the rising edge of ``core_clk`` as it
arrives at the pin. A transfer on a valid/ready pair happens in every cycle
in which both are high at a rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0 GHz in ``func`` and 100 MHz in ``shift``.
   * - ``rst_n``
     - in
     - 1
     - Core-domain reset, active low, asserted asynchronously.
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring-domain reset, active low, asserted asynchronously.
   * - ``cmd_valid``
     - in
     - 1
     - A command is offered on ``cmd_data``.
   * - ``cmd_data``
     - in
     - 64
     - The command (see Commands).
   * - ``cmd_ready``
     - out
     - 1
     - The unit accepts the offered command.
   * - ``tok_release``
     - out
     - 32
     - Bit ``n`` is high for one cycle when a release of token ``n`` completes.
   * - ``l2r_req_valid``
     - out
     - 1
     - An L2 read request is offered.
   * - ``l2r_req_addr``
     - out
     - 48
     - Byte address of the request. The L2 ignores bits ``[5:0]``.
   * - ``l2r_req_mask``
     - out
     - 64
     - Bytes of the line that the unit uses. All ones for an operand line,
       one 32-byte half for a slice.
   * - ``l2r_req_ready``
     - in
     - 1
     - The L2 accepts the request.
   * - ``l2r_rsp_valid``
     - in
     - 1
     - A read response is offered.
   * - ``l2r_rsp_data``
     - in
     - 512
     - The 64-byte line of the oldest request not yet answered.
   * - ``l2r_rsp_ready``
     - out
     - 1
     - The unit accepts the response.
   * - ``l2w_valid``
     - out
     - 1
     - An L2 write is offered.
   * - ``l2w_addr``
     - out
     - 48
     - Byte address of the slice. Bits ``[4:0]`` are zero and the L2 ignores
       bits ``[5:0]``.
   * - ``l2w_data``
     - out
     - 512
     - The 32-byte slice, driven on both halves of the line.
   * - ``l2w_mask``
     - out
     - 64
     - Byte enables. Bytes 0 to 31 when ``l2w_addr[5]`` is 0, bytes 32 to 63
       when it is 1.
   * - ``l2w_ready``
     - in
     - 1
     - The L2 accepts the write.
   * - ``ring_in``
     - in
     - 1
     - Serial data from the previous unit of the ring.
   * - ``ring_shift``
     - in
     - 1
     - Shift the ring register by one bit.
   * - ``ring_capture``
     - in
     - 1
     - Load the ring register from the station.
   * - ``ring_update``
     - in
     - 1
     - Copy the configuration field of the ring register into the station.
   * - ``ring_out``
     - out
     - 1
     - Serial data to the next unit.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in ``func``.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Forces every clock gate open and holds the reset
       synchronizers' outputs inactive. Held at 0 in ``func``.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs.

Port timing
~~~~~~~~~~~

Budgets count from the mean arrival of ``core_clk`` at the unit's registers,
at the SS corner, in ``func``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay (max)
     - Output delay (max)
   * - Commands
     - ``cmd_*``
     - 350 ps
     - 400 ps
   * - Tokens
     - ``tok_release``
     -
     - 400 ps
   * - L2 read and write
     - ``l2r_*``, ``l2w_*``
     - 550 ps
     - 500 ps
   * - Ring
     - ``ring_*`` (to ``ring_clk``)
     - 5 ns
     - 5 ns
   * - Scan, in ``shift``
     - ``scan_*``
     - 3 ns
     - 3 ns

Every output comes from a register through buffers and at most one gate.
``cmd_ready``, ``l2r_req_valid``, ``l2r_rsp_ready``, ``l2w_valid`` and
``tok_release`` are gated at the pins by ``rst_n`` and by the partitions'
registered reset, and ``ring_out`` by ``ring_rst_n``. They are low from the
moment the reset is asserted until the partitions' registers hold their reset
values, however short the reset. The gate's reset input comes from the partitions'
reset register through one inverter, since the register has only an inverted output.

Commands
--------

A command is 64 bits. Bits ``[63:61]`` hold the opcode. The core may change
or withdraw a command that has not been accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Opcode
     - Command
     - Fields
   * - 0
     - load A tile
     - ``[60]`` buffer, ``[59:48]`` line stride in 64-byte units,
       ``[47:0]`` address of line 0
   * - 1
     - load B tile
     - as load A
   * - 2
     - load slice
     - ``[60]`` column, ``[59:56]`` tile, ``[55:53]`` index,
       ``[52:48]`` reserved, ``[47:0]`` address
   * - 3
     - store slice
     - as load slice
   * - 4
     - MMA
     - ``[60:57]`` tile, ``[56]`` A buffer, ``[55]`` B buffer,
       ``[54]`` A signed, ``[53]`` B signed, ``[52]`` clear,
       ``[51:0]`` reserved
   * - 5
     - release
     - ``[60:5]`` reserved, ``[4:0]`` token
   * - 6, 7
     - reserved
     -

A command is bad when its opcode is 6 or 7, a reserved bit is set, a tile
load's address has a bit of ``[5:0]`` set, or a slice's address has a bit of
``[4:0]`` set. A bad command is counted in the error counter and dropped,
except a bad release, which is counted and still completes with the token in
its bits ``[4:0]``.

State
~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Size
     - Written by
     - Read by
   * - Operand buffers A0, A1, B0, B1
     - 8 x 64 INT8 each
     - load A, load B
     - MMA
   * - Accumulator tiles T0 to T15
     - 8 x 8 INT32 each
     - MMA, load slice
     - MMA (``clear`` = 0), store slice

Load A and load B
~~~~~~~~~~~~~~~~~

The tile is read from eight lines. Line ``j`` (0 to 7) is at
``address + 64 * stride * j`` modulo 2\ :sup:`48`. Byte ``8m + i`` of line
``j`` is element ``i`` (0 to 7) at depth ``k = 8j + m``. For A, element ``i``
is row ``i`` of the left operand. For B, element ``i`` is column ``i`` of the
right operand. A stride of 0 reads one line eight times.

Load slice and store slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice is row ``index`` (``column`` = 0) or column ``index`` (``column`` =
1) of accumulator tile ``tile``, eight INT32 elements. It occupies 32 bytes
of the line at ``address``: bytes 0 to 31 when ``address[5]`` is 0, else
bytes 32 to 63. Element ``e`` of the slice (column ``e`` of a row, row ``e``
of a column) is the little-endian word at bytes ``4e`` to ``4e+3`` of that
half. Load slice writes the eight elements into the tile. Store slice writes
them to the L2 and leaves the other half of the line unchanged.

MMA
~~~

For ``r`` and ``c`` from 0 to 7 the MMA computes::

    T[tile][r][c] = init[r][c] + sum over k = 0..63 of A[buf_a][r][k] * B[buf_b][c][k]

in INT32 arithmetic modulo 2\ :sup:`32`. An A byte is a signed INT8 when
``A signed`` is 1 and an unsigned one otherwise, and likewise for B. ``init``
is zero when ``clear`` is 1 and the tile's current value otherwise.

Release
~~~~~~~

A release completes once every older command has completed. Releases
complete in program order, at most one every two cycles. Completion pulses
``tok_release[token]`` for one cycle. A release does not hold back younger
commands.

Command completion
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Completes when
   * - load A, load B
     - all 32 words of the tile are written into the operand buffer
   * - load slice
     - the slice is written into the accumulator banks
   * - store slice
     - the L2 has accepted the write
   * - MMA
     - its result is written back into the accumulator banks
   * - bad command
     - at acceptance

Order and resources
-------------------

The unit accepts one command per cycle into a 16-entry queue and issues each
command to one of three engines: load, compute and store. Each engine takes
its commands in program order. Across engines commands run out of order,
but every result that you can observe (L2 contents, tile contents read back
by store slice, tokens) is the result of running the commands one at a time
in program order. The rules below give the outcome wherever two requests
meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Load of a line that an older store slice writes
     - The L2 accepts the write before the read request is offered. The load
       returns the stored slice.
   * - Store slice to a line that an older load reads
     - The write is offered only after the L2 has accepted every read
       request of that load. The load returns the data from before the store.
   * - Two stores to one line
     - The L2 accepts them in program order.
   * - Two loads of one line
     - Both return the line. Their order is free.
   * - Load into a buffer that an older MMA reads
     - The load is issued once the MMA has made its first read. Each word
       is written only after the MMA has read it, so the MMA sees the old
       tile.
   * - MMA reading a buffer that an older load writes
     - The MMA starts once all 32 words of the load are written.
   * - Two loads into one buffer
     - Written in program order. The younger one's data remains.
   * - MMA and slice commands on one tile
     - In program order. A store slice after an MMA reads the MMA's result.
       A load slice before an MMA is included in its ``init``.
   * - Two MMAs on one tile
     - In program order. The younger MMA with ``clear`` = 0 adds to the
       older one's result.
   * - Slice traffic against MMA preload and writeback on one bank
     - Writeback and preload take the bank ports first. A slice command
       waits for a free slot, so its latency grows, and its data is as in
       program order.
   * - Release
     - After every older command has completed, and after every older
       release.
   * - Bad command
     - Dropped at acceptance and counted. It orders nothing. A bad release
       completes as a good one does, after every older command and every
       older release.

Read requests and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The L2 returns reads in request order and keeps every response that it owes
until the unit takes it. The L2 may lower ``l2r_rsp_valid`` while
``l2r_rsp_ready`` is low; a response is taken only at an edge at which both
are high. A read returns the data of every write
that the L2 accepted before the read request, and of none that it accepted
after it. The number of read requests accepted and not yet answered is at
most the ring's read request limit. When a lower ``rd_limit`` takes effect, a
request already offered stays offered until the L2 accepts it, and no
further request is offered until the count is below the new limit. When ``rst_n`` falls, the L2
discards every response that it owes to the unit.

Store latency
~~~~~~~~~~~~~

A store slice that no older command blocks offers its write (``l2w_valid``
high at the pins) at most 10 cycles after the cycle in which ``cmd_valid``
and ``cmd_ready`` were both high, while ``l2w_ready`` is high and no
writeback, preload or other slice holds a bank port.

Ring station
------------

The ring is a chain through every unit of the chip, clocked by ``ring_clk``.
The station's ring register is 86 bits long. Bit 0 drives ``ring_out`` and
``ring_in`` enters at bit 85.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Kind
     - Reset
     - Description
   * - ``[4:0]``
     - ``rd_limit``
     - configuration
     - 16
     - Most L2 read requests accepted and not answered. 0 acts as 1.
   * - ``[5]``
     - ``cg_override``
     - configuration
     - 0
     - 1 holds every PE clock gate open.
   * - ``[21:6]``
     - ``err_count``
     - status
     - 0
     - Bad commands since the core reset, saturating at 65535.
   * - ``[53:22]``
     - ``mma_count``
     - status
     - 0
     - MMAs completed since the core reset, modulo 2\ :sup:`32`.
   * - ``[85:54]``
     - ``busy_cycles``
     - status
     - 0
     - Cycles with a command queued or in flight since the core reset,
       modulo 2\ :sup:`32`. A command counts from its acceptance until up
       to 4 cycles after it completes; a bad command counts one cycle.

``ring_rst_n`` also loads the ring register with the Reset column.

At a rising edge of ``ring_clk``:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Action
   * - ``ring_capture`` = 1
     - The register is loaded with the configuration in force in the
       station and the last status received from the core domain.
   * - ``ring_capture`` = 0, ``ring_shift`` = 1
     - The register shifts one bit towards bit 0, ``ring_in`` entering at
       bit 85.
   * - ``ring_update`` = 1
     - The configuration field (bits ``[5:0]`` before this edge's shift) is
       copied into the station.

A capture at the edge of an update loads the configuration from before that
update. ``ring_out`` is bit 0 of the register, so each unit adds one ring
cycle to the chain.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The station delivers each configuration to the core domain by a four-phase
request and acknowledge handshake. The core domain copies the configuration
while the request is high and its acknowledge is low, then raises its
acknowledge. The core's copy has no reset. An update that arrives while a
handshake is in progress is delivered after it, so the core ends with the
last value written. A new configuration takes effect in the core domain
at most 50 ns after ``ring_update`` when no handshake is in progress, and at
most 100 ns after it otherwise.

Status (``err_count``, ``mma_count``, ``busy_cycles``) crosses the other way
by a second handshake that repeats continuously, so a capture sees values at
most 100 ns old.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - Every queued and in-flight command is abandoned. Releases not yet
       completed never complete. Operand buffers and accumulator tiles hold
       undefined values until written again. The status counters return to
       0. The configuration in force is kept. ``cmd_ready``,
       ``l2r_req_valid``, ``l2r_rsp_ready``, ``l2w_valid`` and
       ``tok_release`` are low from the cycle ``rst_n`` falls until the
       unit has left reset. The L2 discards the responses it owes.
   * - ``ring_rst_n`` alone
     - The station returns to its reset values, ``ring_out`` is 0 while the
       reset is asserted, and the default configuration is delivered to the
       core domain exactly once after the reset ends, whether or not a
       handshake was in progress. Commands already accepted continue to
       execute. No command is accepted at the third or a later
       ``core_clk`` edge after ``ring_rst_n`` falls, until the defaults are
       delivered. The defaults govern every read request first offered 4 or
       more cycles after ``cmd_ready`` rises.
   * - Both
     - As both rows above. After both resets end, ``cmd_ready`` stays low
       until the core domain holds the default configuration. Both resets
       must be asserted together once after power-up.

``cmd_ready`` rises no earlier than 4 cycles after ``rst_n`` rises. A
command offered in the first cycle after the reset ends waits for
``cmd_ready`` and is then executed as any other. In ``shift`` mode the reset
synchronizers' outputs are held inactive.
