Design review
=============

The plan was reviewed twice against the requirements before design work.
Each finding below gives the failing case that was shown, its severity, the
fix taken into the plan and the test or run that covers it. Status tells
whether that test or run exists and passes on the current design. The bench
runs are named by their plusargs (``test=ordering`` is the run with
``+test=ordering``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Loads waited for the whole MMA on their buffer, so MMA n+2 started
       52 cycles after MMA n ended, a ratio of at most 0.76.
     - serious
     - A load issues once the reading MMA has made its first read, and each
       word write waits until that MMA has read the word.
     - ``test=workload`` (ratio), ``test=ordering`` (an MMA issued before a
       load into its buffer computes with the old tile)
   * - R2
     - The read return buffer needed 13 lines (6,656 flops) with
       ``l2r_rsp_ready`` always high.
     - serious
     - ``l2r_rsp_ready`` throttles, two line buffers per operand, and the
       ring's read request limit bounds requests outstanding.
     - ``test=random`` runs (random latency and response backpressure, limit
       checked by the L2 model), ``test=config`` (limit lowered while the L2 holds a
       request), stager cell count in runs/
   * - R3
     - An 8-entry queue and a blanket read-after-write rule drained the
       pipeline at each tile change.
     - serious
     - 16-entry queue that commands leave at issue, busy state per buffer,
       tile and line, memory order per 64-byte line.
     - ``test=workload``, ``test=ordering`` (a load of a line just stored
       returns the stored data)
   * - R4
     - The running-sum rule took the old sum instead of new slices, left a
       tile's last result in the PEs, and after reset skipped a preload.
     - serious
     - One swap per MMA boundary, every MMA writes back, the chain rule, and
       reset clears the chain state.
     - ``test=ordering`` (the reference slides' loop), ``test=reset_core``,
       pipeline model (protocol models page)
   * - R5
     - One hardened quadrant netlist could not serve four different
       PE-to-element mappings.
     - serious
     - The top rotates the B lanes by ``2q`` and the stager applies the
       bank offset to slice commands.
     - every bench run (one ``mxu_quadrant`` module in four places)
   * - R6
     - After a core reset, the first load could take responses to reads
       made before it.
     - serious
     - The L2 discards the responses it owes when ``rst_n`` falls.
     - ``test=reset_core`` (reset in the middle of a load, then a load in
       the first cycle after reset)
   * - R7
     - The configuration crossing's outcome under one domain's reset
       depended on history.
     - serious
     - Four-phase handshake, no reset on the core's copy, ring reset raises
       the request, ``cmd_ready`` low until the core holds a copy.
     - ``test=reset_ring``, ``test=reset_core`` (configuration kept after
       one and after two updates)
   * - R8
     - A synchronous reset did not reach flops behind a closed clock gate,
       so a stale last flag wrote a stale sum after reset.
     - serious
     - Every clock gate is open while its domain's reset is asserted.
     - ``test=reset_core`` (reset during an MMA, then an MMA), four-state
       simulation after reset (``make fourstate``)
   * - R9
     - A 26 um pin window for about 920 stager pins.
     - serious
     - Stager across the middle, each quadrant's pins in a 40 um window of
       its own edge.
     - floorplan check in CI, first placement
   * - R10
     - 626 L2 write pins on a 30 um east edge.
     - serious
     - One 32-byte slice leaves the stager, the top drives both halves and
       forms the mask.
     - floorplan check, bench checks of ``l2w_data`` and ``l2w_mask`` on
       both halves (every run with stores)
   * - R11
     - A 26 um spine broke the 12 um channel limit.
     - serious
     - No spine, a 12 um west column, 6 um channels, keep-out inside the
       stager.
     - floorplan check (channel widths, keep-out position)
   * - R12
     - An input delay -min of -0.04 ns cost four hold buffers per
       partition input bit.
     - serious
     - Output delay -min -0.03 ns and input delay -min 0.
     - hold-buffer area script and flat hold (not built yet)
   * - R13
     - Signedness did not travel with the broadcast.
     - minor
     - Every mode bit travels with the beat.
     - ``test=ordering`` (back-to-back MMAs of different signedness)
   * - R14
     - A store could overtake an older load of the same line.
     - minor
     - A write waits for the older load's requests.
     - ``test=ordering``
   * - R15
     - A preload waited for its operand loads.
     - minor
     - The preload starts once the tile has no older conflict.
     - ``test=workload``
   * - R16
     - Ports stayed active for up to three edges after ``rst_n`` fell.
     - minor
     - Handshake outputs gated at the pins by the raw reset and by the partitions'
       registered reset.
     - ``test=reset_core`` (no transfer while ``rst_n`` is low), ``test=reset_short``
       (resets of one and two cycles, and pulses of 50 to 450 ps between two edges)
   * - R17
     - A malformed release was dropped and the core waited for ever.
     - minor
     - A release always completes, and the error is counted.
     - ``test=ordering``, ``test=config`` (error count)
   * - R18
     - The SRAM clock advance shrinks to 16 ps at FF.
     - minor
     - One hold buffer per SRAM input in the budget.
     - clock table and hold-buffer script (not built yet)
   * - R19
     - The insertion budget left out the run from the clock pin.
     - minor
     - The budget starts at the pin.
     - clock table (not built yet)
   * - R20
     - A 30 um stager left 1 um beside each 28 um SRAM.
     - minor
     - The stager is 34 um tall.
     - first floorplan and its placement check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A ring reset that falls after the core has acknowledged an update,
       but before the ring has dropped its request, leaves the core with
       the update while the station holds the defaults.
     - serious
     - The ring reset is synchronized into the core domain, holds the
       core's acknowledge low and clears its copy-valid flag, so the core
       copies the defaults when the reset ends.
     - ``test=reset_ring`` (case ``ring_reset_first_cycle``: the ring reset falls after the
       core has copied an update and before the ring drops its request, under tile loads;
       the older case resets before the core sees the request)
   * - S2
     - A preload fills the only shadow register, the older MMA's sum waits
       for the next MMA's first beat, and that MMA's operands wait for a
       store of the older MMA's tile: the unit hangs.
     - serious
     - When the next MMA cannot follow at once, a swap beat moves the
       finished sum to the shadow and the preloaded value into the
       accumulator, which the next MMA then starts from.
     - ``test=ordering`` (the four-command sequence), pipeline model
   * - S3
     - A younger store is accepted by the L2 while an older read of the
       same line is offered and not yet accepted, and the read returns the
       new bytes.
     - serious
     - A store waits until every older load has had all its read requests
       accepted. The interface states that a read never returns data from a
       write accepted after it.
     - ``test=ordering`` (read port held off for 30 cycles), message model

Surviving mutants
-----------------

The mutant check draws 30 mutants over all modules and 20 in control logic. On the bench
of commit be09d38 it caught 28 and 17 (bars 26 and 14). Mutants 15 (lost reset of the core
side's request synchronizer in the ring station) and 18 (write enable of slot 4's line-walk
flags stuck at 1) survived the earlier bench and are now caught by ``test=reset_ring`` and
``test=models``. The others are equivalent for the reasons below. Mutant 103 was proved
equivalent by the check in one run and its proof did not finish in the next, on a loaded
machine, so that run counts it as a survivor; in run final-8 the check proved it equivalent
again, and caught 28 of 30 and 18 of 20.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no port can show it
   * - 20
     - ``pl_valid_q`` of ``u_quadrant1`` loses its reset
     - The stager's ``pl_valid`` register is reset at the same edges, since both register the
       partition reset once at their port, in registers that are cleared together and released
       at the same edge, and a partition's reset lasts at least four edges. The register
       therefore takes 0 at the second reset edge. The one bank read inside the reset reaches
       only data that is qualified by reset valid bits.
   * - 23
     - slot 11's reset write of its line-walk flags goes to slot 10
     - A slot's flags are read only for a load queued in that slot and are written in the
       cycle the slot becomes valid. After a reset no slot is valid and ``check_slot`` is 0.
   * - 94
     - ``tile_mma_target`` loses its reset
     - The target is compared only while ``tile_mma_pending`` is set, which is reset and is
       set only in the cycle that writes the target.
   * - 100
     - ``read_flight`` in the slice crossbar loses its reset
     - During reset the shift register fills with zeros, and stale bits select the rotator
       for at most three cycles after the release, when no returned or written slice data
       can be valid.
   * - 103
     - ``slot_field`` loses its reset
     - Every read of a slot's field goes through a one-hot select of valid slots or through
       a mask of ``slot_valid``, and each slot is written when it becomes valid.


The quadrant's own sign-off run draws its own mutants in the quadrant's sources. Four of
them survived run final-8. The quadrant's mutant run on commit ea18d98 caught 29 of 30 and
18 of 20 (bars 26 and 14). Mutant 16 is now caught by
``test=reset_core``, and the other three are equivalent at the top's ports for the reasons
below. The check cannot prove them, because it proves the quadrant alone with free inputs,
and each reason rests on how the stager drives those inputs.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Outcome
   * - 3
     - the clock gate model passes ``~clk & enable_latched`` for the accumulator of PE
       (5, 0)
     - Equivalent. That PE's ``acc`` and ``shadow`` are written half a cycle early, at the
       falling edge, with the values they would take at the next rising edge, because every
       input is launched at a rising edge. ``acc`` is read only inside the PE, on the same
       gated clock. ``shadow`` is read outside it only by the writeback sample, which
       changes only if the writeback of row 5 samples at an edge that also writes that
       shadow. The stager never does that. The first writeback row samples one edge after
       the swap lands, the eight rows are sampled long before the next swap one MMA later, a
       preload into the shadow starts only after the last writeback row has been sent, and a
       preload into ``acc`` does not write the shadow.
   * - 16
     - the quadrant's registered reset ``rst_n_q`` stuck at 1 for every register
     - Caught by ``test=reset_core`` (one-cycle core resets at six successive cycles after
       a store through an idle unit is accepted, each followed by a load slice in the first
       cycle after the reset). A one-cycle ``rst_n`` holds the partitions in reset for three
       edges. Without its own reset the quadrant still holds the abandoned store's bank read
       when the stager leaves reset, so the stager takes it as a returned slice and raises
       ``l2w_valid`` with no store pending. The case rests on the Interface page setting no
       minimum length for ``rst_n``. With a reset of three cycles or more the stager's reset
       outlasts the quadrant's slice read pipeline and the mutant survives.
   * - 90
     - ``rst_n_q`` stuck at 1 in the reset of ``pl_valid_q`` only
     - Equivalent, and the same change as mutant 20 of the top's draw. ``pl_valid_q``
       registers the stager's ``pl_valid``, which the stager resets at the same edges, and
       every core reset holds both partitions in reset for at least two edges, because the
       synchronizer releases two edges after ``rst_n`` rises. The register therefore differs
       only in the cycle after the first reset edge, where it adds one bank read, since
       ``preload1_valid`` is reset at the second edge. That read reaches only
       ``preload_data`` and ``sl_rd_data0`` and ``sl_rd_data1`` while their valids are low,
       and every later preload or slice read makes its own read first. At the quadrant's
       own ports it shows only on ``sl_rd_data0`` and ``sl_rd_data1`` while
       ``sl_rd_valid_out`` is 0, which the specification leaves undefined.
   * - 100
     - ``!preload2_to_acc`` stuck at 1 in the preload of the shadow of PE (3, 1)
     - Equivalent. Whenever a preload of row 3 goes to ``acc`` (``swapped`` = 1), the mutant
       also writes it into that PE's shadow. ``swapped`` is 1 either after reset, when the
       shadow holds nothing that is read, or after a swap beat, when the shadow holds the
       finished result until its writeback. The first preload row leaves no earlier than
       four cycles after the swap beat is decided (``PRELOAD_SETTLE``) and the first
       writeback row six cycles after it (``WRITEBACK_WAIT``), so a preload row leaves at
       most two cycles ahead of the writeback row of the same PE row. The preload writes at
       ``P+3`` and the writeback samples at ``P+1``, so row 3's write lands at the earliest
       at the edge of its writeback sample, which takes the old value. The extra value is
       never read afterwards. The preloaded MMA starts next, from ``acc`` and without
       writing the shadow, and the next swap or preload into the shadow replaces the value
       before a writeback or an initialization reads it. ``test=ordering`` now runs this
       timing (an MMA on another tile offered at 15 points around the end of the previous
       one), which includes the same-edge case.

Core resets of one or two cycles failed on the design of commit 4bfa06e. ``test=reset_short``
gives resets of one and two cycles late in a store and along a tile load. An abandoned store
was written to the L2 at the third edge after ``rst_n`` fell, when ``rst_n`` was already high
again, and an abandoned tile load's read requests were accepted after the reset. The
handshake outputs were gated by ``rst_n`` only while it was low, and the stager's registers
take their reset values only at the third edge after ``rst_n`` falls. The pin gate now also
takes the partitions' registered reset, which stays low until the partitions' registers are
reset. ``test=reset_short`` failed on the old top (26 errors, the first an unexpected L2
write at 1273.5 ns) and passes on the new one, and it is in every level's bench selection.
