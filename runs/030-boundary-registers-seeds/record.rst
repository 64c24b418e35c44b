Boundary registers on four seeds
================================

``make fpga-seeds`` ran on each step of the closure plan as it was merged,
static placer, router2 and the 2,400 s limit of the flow, four seeds side
by side. The seeds of one step share one synthesis.

.. list-table:: Core clock after routing, MHz (other clocks met unless named)
   :header-rows: 1

   * - Step, commit
     - LUT4
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - bridge links and turning holding register, 97d37c6
     - 47,340
     - 48.48
     - 50.41
     - 48.87, USB 59.69
     - 50.96
   * - and tile links, link head register, 22555b0
     - 47,792
     - 45.99
     - 50.95
     - 47.12
     - 46.16
   * - and control links, without a bridge region, c037b73
     - 47,751
     - 37.51 placed
     - 39.84 placed
     - not placed
     - 39.72 placed
   * - and the bridge region, 163b87b
     - 47,751
     - 50.08, SDRAM 99.83
     - 51.91
     - 51.04
     - 47.45 placed, not routed

Every seed of the first two steps routed, against none at bbd0c42
(runs/028-head-four-seeds). At both steps the worst core paths ran through
the bridge's arbitration, which reads the heads of the four request links
and pops one of them in the same cycle. The placer put the links' receiving
ends between the channels and the bridge, around column 75, and the path
crossed to the bridge near column 28 and back::

   seed 4 of 22555b0
   clk-to-q 0.46  0.46 Source subsystem.output_request_link.head_data  (80,68)
   routing  4.17 11.54 Net subsystem.memory.stall_limiter_...          (73,65) -> (30,54)
   routing  4.26 18.20 Net subsystem.host_write_link.refill_...        (26,55) -> (83,64)
   21.666 ns, 3.805 ns logic, 17.861 ns routing

The run of c037b73 without a region was stopped after placement, where the
core estimate was 37.5 to 39.8 MHz. With the receiving flops and buffers
of the six links held in columns 2 to 34, rows 34 to 60 (flow/floorplan.py,
1,438 cells), the estimate rose to 47.5 to 51.9 MHz and seeds 2 and 3 met
every clock, hold and crossing (flow/report.py pnr on each routed folder).
Seed 1 met the core clock and missed the SDRAM clock by 0.02 ns on a block
RAM read of the write FIFO, whose route of two columns and two rows took
5.16 ns in the area that the region fills. Seed 4 was stopped with 1,158 overused wires at pass
135, to free the processors for the release run; that run routes it again.
The flow's committed seed is now 2.

.. code-block:: text

   seed 2  $glbnet$clk_core      51.91  50.00  PASS
   seed 2  $glbnet$clk_sdram    117.80 100.00  PASS
   seed 2  hold violations 0
   seed 2  hold register to core: 678 endpoints, shortest path 0.71 ns, least margin 0.23 ns
   seed 1  $glbnet$clk_sdram     99.83 100.00  FAIL
   seed 1  clk-to-q 4.85  4.85 Source subsystem.memory.write_fifo.g_block_ram.ram.memory.0.1.DOA12
   seed 1  routing  5.16 10.02 Net subsystem.memory.write_fifo.g_block_ram.ram_data[48] (28,46) -> (26,48)

``flow/path_report.py`` on the routed folders gives the routing share of
the ten worst core paths. The boundary registers took the paths between
units off single cycles, but the share did not fall: the worst paths are
now inside the front end, from the input DMA's flags to the fetch and the
bank read addresses. On seed 2 the input DMA sits in columns 24 to 42 and
the fetch in columns 55 to 106 (nine tenths of their cells).

.. list-table:: Ten worst core paths
   :header-rows: 1

   * - Run
     - Worst path
     - Share of the ten
     - Where
   * - release 1.0, seeds 1, 3, 4 (runs/paths-release-1.0)
     - 20.153, 21.270, 18.773 ns
     - 81.6, 78.9, 80.0 %
     - sequencer and back end to the input DMA
   * - 97d37c6, seed 1
     - 20.626 ns
     - 85.0 %
     - link heads through the bridge's grant
   * - 163b87b, seed 1
     - 19.967 ns
     - 81.7 %
     - within the fetch
   * - 163b87b, seed 2
     - 19.265 ns
     - 85.2 %
     - input DMA to the fetch
   * - 163b87b, seed 3
     - 19.593 ns
     - 83.9 %
     - input DMA to the fetch

The seeds of 163b87b were run from a worktree whose make was stopped with
another run, so the folders have no exit status or run time; the reports
above were made from copies with the status taken from the log. The
release run repeats these seeds on the same synthesis.

The placement of seed 2 of 163b87b is below (front orange, back blue,
memory green, host yellow, control pink, the bridge links white).

.. image:: placement.png
   :alt: placement of seed 2 by unit
