Four seeds with the F(2,3) mode in the image
============================================

``make fpga-seeds`` ran in a clone of bbd0c42, the first commit with the
F(2,3) mode whose image synthesizes without the multiplier-built shifter of
the output units (44,826 LUT4, 33,865 flops, 141 block RAMs, 114
multipliers, against 42,515 LUT4 at release 1.0). The four seeds ran side by
side with the static placer and the 2,400 s limit of the flow.

No seed routed. The placer's estimate of the core clock fell to 32 to 40 MHz,
against 43 to 48 MHz at release 1.0 on the same seeds, and the router's
overuse fell to 193 to 437 wires by pass 37 to 53 and then rose until the
limit stopped it.

.. code-block:: text

   seed    result
     1*    router did not converge: 286 overused wires at pass 40, 2511 at pass 72 when stopped
     2     router did not converge: 437 overused wires at pass 37, 5923 at pass 72 when stopped
     3     router did not converge: 292 overused wires at pass 44, 2787 at pass 83 when stopped
     4     router did not converge: 193 overused wires at pass 53, 3165 at pass 94 when stopped
   report: committed seed 1 does not meet timing

.. list-table:: Core clock estimated after placement
   :header-rows: 1

   * - Seed
     - Release 1.0
     - bbd0c42
   * - 1
     - 48.00 MHz
     - 31.99 MHz
   * - 2
     - 42.97 MHz
     - 40.30 MHz
   * - 3
     - 45.81 MHz
     - 36.91 MHz
   * - 4
     - 46.71 MHz
     - 37.20 MHz

The congestion report of each seed, taken at its pass of least overuse,
puts most of the overuse around multiplier row 58, where lane 2 and its
output unit sit, and names the nets of the lane's holding register (named
after the Y tap, subsystem.tap_y_value), the lane's adders and the output
unit's column gather. Seed 1::

   congestion: router2 pass 40 of 72, 286 overused wires, least 286 at pass 40
   congestion: 80% of the overuse lies in columns 36 to 59, rows 23 to 70
   congestion: 34.3% in columns 45 to 54, rows 56 to 65
   congestion: overuse by unit placed on the tile: back 64%, front 23%, control 2%, memory 1%, top 0%
   congestion:   8.9%  subsystem.tap_y_value*
   congestion:   7.3%  subsystem.back.slice[2].multiplier.element*.sum*
   congestion:   4.7%  subsystem.back.slice[2].unit.column_in_LUT*_Z_*_D*
   congestion:   3.0%  subsystem.front.fetch.gathered_LUT*_Z_*_D*

In F(2,3) the column gather takes values of rows 3 and 4 of the holding
register into positions 0, 1, 2 and 5, so every output unit reads more of
its 1,440-bit holding register in each gather, and the routes from the
register to the gather are where the router fails.

The F(2,3) logic adds 2,311 LUT4 to the image, most of it in the output
units, the fetch's spread order, the tile buffer copy and the output DMA
(runs/026-f23-mode). Those are the units that already held the densest
routing at the release (the row pass of lane 0's output unit above block-RAM
row 22 and the fetch between rows 70 and 82), and the picture shows the
front end split between the middle band and the bottom rows. The closure
plan's registers at unit boundaries, which would take the long routes
between units off single-cycle paths, are not built yet. The critical paths
of these runs were not read, because nextpnr writes them only at the end of
a routed run.

The placement of seed 1 is below (placement.png, front orange, back blue,
memory green, host yellow, control pink).

Not run: the bitstream, the crossing and hold checks, which need a routed
design.
