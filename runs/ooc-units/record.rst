Units alone, out of context
===========================

The lane, the front end (feature banks, tile fetch, both input transforms,
tile buffer and input DMA) and the memory system were each placed and routed
alone with ``nextpnr-ecp5 --out-of-context --placer static --freq 67`` at
commit 9b7f969 (``make front-timing back-timing memory-timing``). A unit
should reach about 67 MHz alone, a third above the 50 MHz core clock, because
the full device takes that margin back. The memory system ran on four seeds,
the other two on seed 1.

.. list-table:: Results
   :header-rows: 1

   * - Unit
     - Clock
     - Fmax
     - Aim
     - State
   * - lane
     - core
     - 151.6 MHz
     - 67 MHz
     - met
   * - front end
     - core
     - 74.99 MHz
     - 67 MHz
     - met
   * - memory system, seeds 1 to 4
     - core
     - 81.08, 85.90, 76.88, 80.49 MHz
     - 67 MHz
     - met
   * - memory system, seeds 1 to 4
     - sdram
     - 111.56, 110.23, 97.13, 113.99 MHz
     - 133 MHz
     - missed

.. list-table:: Utilization of the front end and a lane
   :header-rows: 1

   * - Unit
     - LUTs
     - Estimate
     - RAMs
     - Estimate
     - Multipliers
   * - feature banks and tile fetch
     - 5,187
     - 4,500
     - 32
     - 32
     - 0
   * - input transform, each
     - 2,113
     - 3,000
     - 0
     - 0
     - 0
   * - tile buffer
     - 580
     - 2,000
     - 32
     - 32
     - 0
   * - input DMA
     - 3,186
     - 1,200
     - 2
     - 1
     - 0
   * - lane
     - 2,882
     - 3,500
     - 0
     - 0
     - 36

LUTs count a CCU2C as two. The memory system took 1,278 LUT4, 114 CCU2C,
1,140 flip-flops, 10 LUT-RAM blocks and 4 block RAMs.

The SDRAM side of the memory system misses the third of margin on every
seed, and seed 3 is below 100 MHz even alone, which matches the 98.81 MHz of
the first routed image (run 010). Its longest paths were not read here.
