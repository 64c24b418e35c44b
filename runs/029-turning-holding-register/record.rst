Turning holding register, seed 1
================================

``make fpga-pnr SEED=1`` ran on the image with the holding register that
turns by one place per column cycle (commit 3135cbc, before the boundary
links were merged; the run took the code before a rename that left the
logic unchanged). The output unit reads ten fixed elements of the register,
400 bits, in place of a 6:1 select over all 1,440 bits.

The router converged, where no seed of bbd0c42 did (runs/028-head-four-seeds).

.. code-block:: text

   router2 overuse:  84,351 (pass 1), 4,053 (8), 210 (20), 22 (40), 9 (52), 3 (64), 1 (78), 0 (80)
   placer estimate:  clk_core 40.54 MHz (bbd0c42, same seed: 31.99 MHz)
   Info: Max frequency for clock           '$glbnet$clk_sdram': 119.20 MHz (PASS at 100.00 MHz)
   Info: Max frequency for clock             '$glbnet$clk_usb': 76.52 MHz (PASS at 60.00 MHz)
   Info: Max frequency for clock '$glbnet$clk_register_source': 83.68 MHz (PASS at 25.00 MHz)
   ERROR: Max frequency for clock            '$glbnet$clk_core': 44.42 MHz (FAIL at 50.00 MHz)

The synthesis gave 46,626 LUT4 and 33,835 flops (44,826 LUT4 at bbd0c42):
each lane grows by one 2:1 select per holding bit (+1,440 LUT4) and each
output unit shrinks by 829 LUT4.

``flow/path_report.py`` on the routed folder (every endpoint arrival equal
to nextpnr's) gives the ten worst core paths, all from the weight DMA's
combinational offer through the bridge's grant into the input DMA and the
sequencer, 80.1 % routing::

   rank   slack    path   logic routing  share nets  from                             to
      1  -2.510  22.510   4.446  18.064  80.2%   22  subsystem.back.weights           subsystem.front.dma
      3  -2.370  22.370   4.446  17.924  80.1%   22  subsystem.back.weights           subsystem.front.dma
     10  -2.298  22.298   4.446  17.852  80.1%   22  subsystem.back.weights           subsystem.front.dma
   routing share of the 10 worst clk_core paths 80.1% (179.016 of 223.476 ns)

Those are the links that the boundary registers take off single-cycle
paths. The holding register's clock enable runs up to 7.6 ns along the lane
row and keeps 3.8 ns of slack.

.. image:: placement.png
   :alt: placement of seed 1 by unit
