Control block region
====================

``make fpga-seeds`` ran at 6ae1910 on the synthesis of the release 1.1
netlist (b77464a, 47,751 LUT4; the RTL is unchanged), four seeds side by side, static placer,
router2 and the 2,400 s limit of the flow. The only change from the release
run is the control block region of flow/floorplan.py.

Cause
-----

At release 1.1 seed 4 did not route, and in the passes of every seed the
control block held 22 to 37 % of the overuse with 7 % of the logic
(``python3 flow/congestion.py --pass 20`` and ``--pass 30`` on the routed
folders of runs/032-release-1.1). The nets with most overuse were the
descriptor shadow registers, and on seed 4 the overuse gathered in columns
87 to 96, rows 67 to 76. The placed cells show why: the sequencer's
descriptor copy (``work``, 210 flops) and the shadow registers sat in
columns 83 to 99, rows 65 to 76, between the host interface above lane 2 and
the trace RAMs in row 82, among lane 2's weight banks in row 70, whose read
and write buses run through the same columns::

   seed 4 of b77464a, pass 83 of 141, 77 overused wires
   congestion: 51.9% in columns 87 to 96, rows 67 to 76
   congestion: overuse by unit placed on the tile: control 64%, front 18%, back 14%, resets 1%
   congestion:  11.7%  subsystem.control.shadow*
   congestion:   6.5%  subsystem.front.fetch.gathered_LUT*_Z_*_D*
   congestion:   3.9%  subsystem.register_write_data*

The control block's tiles are not denser than others (a median of 18
input nets per tile against 19 and 20 in the front and back ends, seed 2 of
the release run),
so the overuse is where the block lies, not how tightly it is packed.

Change
------

A region in columns 92 to 124, rows 74 to 93, below lane 2's weight banks,
holds the 2,469 flops of the control block, chosen by the instance path in
their ``scopename`` attribute. Its logic follows them.

Result
------

.. list-table:: Seeds at 6ae1910, MHz
   :header-rows: 1

   * - Seed
     - Core (50)
     - SDRAM (100)
     - USB (60)
     - Register (25)
     - Router passes, seconds
     - Result
   * - 1
     - 47.57
     - 123.92
     - 73.86
     - 82.61
     - 136, 1,237
     - core missed
   * - 2
     - 47.81
     - 122.71
     - 69.65
     - 81.16
     - 160, 1,232
     - core missed
   * - 3
     - 53.06
     - 118.23
     - 76.71
     - 76.58
     - 89, 1,190
     - every clock met
   * - 4
     - 52.87
     - 112.94
     - 70.50
     - 58.62
     - 156, 1,449
     - every clock met

Every seed routed, seed 4 for the first time. Seeds 3 and 4 meet every
clock with no hold violation and every crossing in bound (``flow/report.py
pnr`` on each folder). On seed 3 the longest Gray bit is 2.28 ns, the level
synchronizers take 1.42 to 7.42 ns against bounds of 10 to 20 ns, the
shortest register to core path is 0.71 ns against 0.48 ns, and the
falling-edge TXE# path is 6.83 ns against 7.5 ns. The flow's committed seed
moved from 2 to 3 (mk/fpga.mk), and ``make fpga-seeds`` packed it into a
bitstream of 1,486,997 bytes (not committed)::

   seed             clk_core clk_register_source           clk_sdram             clk_usb  result
     1      47.57 of  50.00    82.61 of  25.00   123.92 of 100.00    73.86 of  60.00  not met: $glbnet$clk_core
     2      47.81 of  50.00    81.16 of  25.00   122.71 of 100.00    69.65 of  60.00  not met: $glbnet$clk_core
     3*     53.06 of  50.00    76.58 of  25.00   118.23 of 100.00    76.71 of  60.00  met
     4      52.87 of  50.00    58.62 of  25.00   112.94 of 100.00    70.50 of  60.00  met
   seeds met: 3, 4

On seed 4 the control block's share of the overuse at pass 11 fell from 15 %
to 9 %, and the shadow nets left the list of the most congested nets. Seed
1, which missed the SDRAM clock by 0.02 ns at release 1.1, reaches 123.92
MHz in it.

Seeds 1 and 2 miss the core clock (``python3 flow/path_report.py``)::

   seed 1: 21.020 ns, 2.823 ns logic, 18.197 ns routing, 42 levels
           subsystem.back.control -> subsystem.back.slice[2].multiplier
           net of s6.first: 4,320 adder inputs in all three lanes, 16.08 ns
   seed 2: 20.918 ns, 3.164 ns logic, 17.754 ns routing, 14 levels
           subsystem.front.dma -> subsystem.front.fetch

Routing share of the ten worst core paths: 87.4, 84.8, 88.2 and 86.1 % on
seeds 1 to 4.

.. image:: placement.png
   :alt: placement of seed 3 by unit
