signoff-1: first full sign-off run of the quadrant
==================================================

The quadrant of route-1 was taken to GDS and through ``signoff run
signoff/mxu_quadrant.toml`` in full (8.5 minutes). 22 checks passed,
among them bench and gate-level simulation, coverage, mutants, crossings,
slack at both corners and modes, placement, grid, routing, LVS, DRC and
power. Six failed:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[1], ...
   FAIL  equiv        fail outputs: 8 of 73 outputs differ from the synthesised netlist: scan_out[0], ...
   FAIL  rtl          fail registers: 2407 of 2407 registers' next states differ from the RTL: ...
   FAIL  sdc          fail driver/func: core_clk: no set_driving_cell for both edges, min and max
   FAIL  ir           fail drop/VDD: 1.3951 % (at most 0.5), 9.77 mV at g_bank[1].u_bank/u_regfile
   ERROR record       runs/signoff.csv has no row for mxu_quadrant

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +41.8 ps
   * - hold slack
     - +5.3 ps
   * - power, workload
     - 27.8 mW
   * - cell area
     - 3,144.5 um2
   * - signal wire length
     - 100,100 um
   * - static IR drop
     - 1.40% VDD, 1.34% VSS (limit 0.5%)

The fixes that followed:

* A route-stage hook gives each scan output a buffer of its own
  (``flow/common/scan_ports.tcl``), since a chain ends on a flop that also
  feeds logic.
* Each configuration lists the scan ports and holds ``scan_en`` at 0 under
  ``[[inserted]]``, so that equivalence compares the functional mode.
* The flow's constraints keep the clock pin without a driving cell, for the
  timing views. Sign-off adds ``constraints/partition_clock_driver.sdc``.
* ``make signoff-LEVEL`` runs with ``--record``.

The IR drop is not fixed. The quadrant is fed over only 11 M6 pin shapes per
net, its M5 straps are 0.12 um wide at a 5.4 um pitch while signals use 4% of
M5, and the worst drop sits at a bank, whose 2 mW come in through the M5
straps that cross it. A denser and wider M5 and M6 grid needs a new
floorplan stage and is left open.
