Release 1.1 run
===============

``make -k full`` ran in a fresh clone of commit b77464a with an empty build
folder, from 11:32 to 12:52 UTC (4,836 s). ``-k`` lets every release check
run and report even when an earlier one fails. The RTL, constraints and flow
scripts of the release are those of b77464a; the commits after it fix the
netlist stand-in of the bench and add documents.

Simulation and synthesis checks
-------------------------------

Every check passed except the netlist smoke test, whose bench could not be
built: the link stall code of the pin-level bench names the six bridge
links, which the netlist stand-in did not carry. With the stand-in given
those six scopes at 0848263, ``make netlist-smoke`` passed in the same
clone on the same synthesis.

.. list-table:: Release checks at b77464a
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
     - 56x56 in 344,808 cycles; 28x28 resident in 9,659 cycles, multipliers
       86.6 % busy; 28x28 resident F(2,3) in 25,226 cycles; 7x7 F(2,3)
       139,381 against F(4,3) 268,753 cycles, ratio 0.519; every counter
       equal to the model
   * - planted faults
     - 4 of 4 caught (rows 3, 4, 5 and 6)
   * - planted counter fault
     - caught: a wrong stall cause (STALL_WEIGHT and STALL_LIMITER), a late
       abort and a late counter clear
   * - reset assertion faults, link faults, link assertion faults
     - 7 of 7, 13 of 13, 3 of 3 caught
   * - four-state Icarus run
     - CASE PASS
   * - line coverage of rtl/
     - 3,230 of 3,277 lines, 98.6 %
   * - netlist smoke test on the release synthesis
     - bench not built at b77464a; at 0848263 odd_5x7 passes, 9,597 core
       cycles, 0 unknown outputs
   * - synthesis, packing
     - 47,751 LUT4, 35,375 FF, 141 DP16KD, 114 MULT18X18D; 51,141
       TRELLIS_COMB

Place and route
---------------

The four seeds ran side by side with the committed floorplan, static
placer and router2, as ``make fpga-seeds`` runs them, on the same synthesis
as the seeds of run 030 (the same placement and routing).

.. list-table:: Seeds at b77464a, MHz
   :header-rows: 1

   * - Seed
     - Core (50)
     - SDRAM (100)
     - USB (60)
     - Register (25)
     - Result
   * - 1
     - 50.08
     - 99.83
     - 70.28
     - 75.23
     - SDRAM missed by 0.02 ns
   * - 2, committed
     - 51.91
     - 117.80
     - 72.31
     - 67.13
     - every clock met
   * - 3
     - 51.04
     - 108.01
     - 74.45
     - 74.74
     - every clock met
   * - 4
     -
     -
     -
     -
     - router did not converge, 77 overused wires at pass 83 and 2,148 at
       pass 141 when the 2,400 s limit stopped it

Seeds 2 and 3 meet every clock, have no hold violation, and every crossing
of the routed netlist matches its row by launching and receiving instance
within its bound. On seed 2 the longest Gray bit is 2.01 ns, the level
synchronizers take 1.45 to 3.80 ns, the shortest register to core path is
0.71 ns against 0.48 ns, and the falling-edge TXE# path is 6.23 ns against
7.5 ns. The USB budgets are those of run 027, 0.21 ns input setup and 0.27
ns output setup. The flow packed the committed seed into a bitstream of
1,494,516 bytes with ``ecppack --compress``; it is not committed.

::

    seed             clk_core clk_register_source           clk_sdram             clk_usb  result
      1      50.08 of  50.00    75.23 of  25.00    99.83 of 100.00    70.28 of  60.00  not met: $glbnet$clk_sdram
      2*     51.91 of  50.00    67.13 of  25.00   117.80 of 100.00    72.31 of  60.00  met
      3      51.04 of  50.00    74.74 of  25.00   108.01 of 100.00    74.45 of  60.00  met
      4                                                                                    router did not converge
    seeds met: 2, 3

``flow/path_report.py`` on seed 2 gives a worst core path of 19.265 ns,
2.748 ns of logic and 16.517 ns of routing, from the input DMA's flags to
the fetch, and 85.2 % routing over the ten worst (160.260 of 188.156 ns).

.. image:: placement.png
   :alt: placement of seed 2 by unit

Not run in this run: the units alone (runs/031-units-alone-links, at the
same RTL) and the unit size comparison (make fpga-unit-size at 61777af).

The congestion report of seed 4 (``python3 flow/congestion.py`` on its
routed folder, after the run) puts the overuse at the control block::

   congestion: router2 pass 83 of 141, 77 overused wires, least 77 at pass 83
   congestion: 80% of the overuse lies in columns 80 to 97, rows 64 to 76
   congestion: overuse by unit placed on the tile: control 64%, front 18%, back 14%, resets 1%
   congestion:  11.7%  subsystem.control.shadow*
   congestion:   6.5%  subsystem.front.fetch.gathered_LUT*_Z_*_D*
   congestion:   3.9%  subsystem.register_write_data*
