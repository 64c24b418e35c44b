Lane control copies and the bank write mask
===========================================

Two changes of the RTL, each equal to the original in every cycle, were
tried on top of the control block region for the paths that missed the core
clock on seeds 1 and 2 of run 033. change.patch is their ``git diff``
against the RTL of release 1.1; they were not adopted.

- Lane control copies: each element row of six in each lane takes its own
  copy of the lane enable and of the s6 flags ``accumulate``, ``first`` and
  ``last``, loaded from the stage before and cleared like the pipeline, so
  no flop drives the 4,320 adder inputs of all three lanes that ``first``
  drove on seed 1. The lane has a clock gate pair per row. The copies need
  the keep attribute on the process: on the declaration synthesis merged
  the 18 copies of each flag into one flop.
- Bank write mask: the input DMA decodes its bank write enables as the
  claim registers load, so the fetch's conflict check reads them from flops.

Both passed lint, the front and back unit tests and the 99 short and stress
cases through the pins (``make tb-test``). A new fault of the back end's
list, a copy of ``first`` loaded one stage early, was caught by the tap
comparison. The same run found four entries of the front and back fault
lists whose lines the RTL no longer had; they were repaired on the RTL of
release 1.1 and both lists joined ``make full``. The synthesis grew by 85 flops and 112 LUT4
(35,460 FF, 31,485 LUT4). Units alone at seed 1: lane 150.90 MHz, front end
69.55 MHz, back end 74.83 MHz against 67 (148.70, 70.63 and 72.50 in run 031).

``make fpga-seeds`` with the control block region, four seeds side by side:

.. list-table:: Core clock, MHz (other clocks met)
   :header-rows: 1

   * - Seed
     - Run 033
     - With the copies and the mask
     - Router passes, seconds
   * - 1
     - 47.57
     - 42.68
     - 153, 1,666
   * - 2
     - 47.81
     - 45.46
     - 228, 1,561
   * - 3
     - 53.06
     - 55.99
     - 131, 1,639
   * - 4
     - 52.87
     - 50.22
     - 109, 1,688

Every seed routed and seeds 3 and 4 met every clock, as in run 033. The
paths the changes aimed at left the worst ten, but other paths, all of them
mostly routing, took their place (``flow/path_report.py``)::

   seed 1: 23.428 ns, 1.024 ns logic, 22.404 ns routing
           subsystem.resets.core_reset -> subsystem.front.dma (reset release,
           a net of 9,251 reset inputs in the fabric)
   seed 2: 21.998 ns, 1.897 ns logic, 20.101 ns routing
           inside lane 0's output unit (partial to transformed)
   seed 4: 19.914 ns, 1.500 ns logic, 18.414 ns routing
           the back end's start register -> subsystem.back.weights

The mean core figure of the four seeds fell from 50.33 to 48.59 MHz and the
worst of the two seeds that close from 52.87 to 50.22 MHz. With no gain
over the seeds, the RTL of release 1.1 is kept; the seed-to-seed spread of
about 5 MHz is larger than what either change moved.

.. image:: placement.png
   :alt: placement of seed 3 with the copies and the mask, by unit
