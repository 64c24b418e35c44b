Release 1.2 run
===============

``make -k full`` ran in a fresh clone of commit 8987f7b with an empty build
folder, from 15:34 to 17:18 UTC (6,254 s), and ended with status 0: every
release check passed. The RTL is that of release 1.1 (b77464a); the
floorplan has the control block region (runs/033-control-region), the
committed seed is 3, and the front and back end fault lists run in
``make full``.

Simulation and synthesis checks
-------------------------------

.. list-table:: Release checks at 8987f7b
   :header-rows: 1

   * - Check
     - Result
   * - lint, model tests, case regeneration, unit tests, reset benches
     - pass (223 model tests, boundary link bench at every link width, 0
       reset bench runs failed)
   * - short and stress cases, FPGA and behavioral wrapper sets
     - 99 of 99 each, all 13 counters equal to the schedule model, traces
       identical
   * - target layers, full length
     - 56x56 in 344,808 cycles; 28x28 resident in 9,659 cycles; 28x28
       resident F(2,3) in 25,226 cycles; 7x7 F(2,3) 139,381 against F(4,3)
       268,753 cycles, ratio 0.519; every counter equal to the model
   * - planted faults
     - 4 of 4 caught (rows 3, 4, 5 and 6)
   * - planted counter fault
     - caught
   * - reset assertion faults, link faults, link assertion faults
     - 7 of 7, 13 of 13, 3 of 3 caught
   * - front and back end fault lists
     - 45 of 45 and 52 of 52 caught by their expected checks
   * - four-state Icarus run
     - CASE PASS
   * - line coverage of rtl/
     - 3,230 of 3,277 lines, 98.6 %
   * - netlist smoke test
     - odd_5x7 passes, 9,597 core cycles, 0 unknown outputs
   * - synthesis, packing
     - 47,751 LUT4, 35,375 FF, 141 DP16KD, 114 MULT18X18D; 51,141
       TRELLIS_COMB of 83,640 (61.1 %)

Place and route
---------------

The synthesis is that of release 1.1 (folder 3a92789350a39359), and each
seed's folder has the name of the seed in run 033, so the four routed
images are those of that run::

   seed             clk_core clk_register_source           clk_sdram             clk_usb  result
     1      47.57 of  50.00    82.61 of  25.00   123.92 of 100.00    73.86 of  60.00  not met: $glbnet$clk_core
     2      47.81 of  50.00    81.16 of  25.00   122.71 of 100.00    69.65 of  60.00  not met: $glbnet$clk_core
     3*     53.06 of  50.00    76.58 of  25.00   118.23 of 100.00    76.71 of  60.00  met
     4      52.87 of  50.00    58.62 of  25.00   112.94 of 100.00    70.50 of  60.00  met
   seeds met: 3, 4

Every seed routed. The committed seed 3 and seed 4 meet every clock with no
hold violation and every crossing matched by launching and receiving
instance within its bound. The flow packed seed 3 into a bitstream of
1,486,997 bytes with ``ecppack --compress``; it is not committed.

Not run in this run: the units alone (runs/031-units-alone-links at the same
RTL) and the unit size comparison (make fpga-unit-size at 61777af).

``.ci/run`` passed in a clean clone of 8987f7b in 1,283 s.

.. image:: placement.png
   :alt: placement of seed 3 by unit
