final-1: the partitions to GDS and the first sign-off runs
===========================================================

The quadrant ran from synthesis to GDS with the flow of commit 11b038a:
HB delay cells free for hold repair, scan output buffers, 7 threads. The
route took 25 minutes. ``make signoff-mxu_quadrant`` then ran in full in
8 minutes and recorded its figures in ``runs/signoff.csv``. The scan shift
simulation passed through all eight chains of the final netlist, and the
level report was read from the final database.

.. code-block:: text

   FAIL  ir           fail drop/VDD: 1.395 % (at most 0.5), 9.76 mV at g_bank[1].u_bank/u_regfile (65.93, 41.712)
                      fail drop/VSS: 1.4687 % (at most 0.5), 10.3 mV at bank_clock_buffer_1 (48.924, 53.46)
   SIGNOFF FAIL mxu_quadrant (not signed off): 26 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (route-1)
     - final-1
   * - checks passed
     - 22
     - 26 of 27
   * - setup slack, worst of modes and corners
     - +41.8 ps
     - +15.0 ps
   * - hold slack
     - +5.3 ps
     - +5.4 ps
   * - hold buffers, share of cell area
     - 880, 2.04%
     - 353, 1.15%
   * - SLVT share
     - 24.6%
     - 25.0%
   * - utilization
     - 53.8%
     - 53.4%
   * - power, workload
     - 27.8 mW
     - 27.6 mW
   * - static IR drop, VDD and VSS
     - 1.40%, 1.34%
     - 1.40%, 1.47%
   * - scan shift simulation
     - passed
     - passed

The drop sits at the banks. OpenROAD's own analysis of the floorplan
database, with only the banks and flops drawing current, read 1.02% on the
5.4 um grid and 0.22% with M5 straps of 0.216 um and M6 straps of 0.544 um
at a 2.7 um pitch (``flow/mxu_quadrant/pdn.tcl``). The quadrant was taken
to GDS again on that grid in run final-2.

The stager's and the top's runs are in run final-2.
