Target layers at full length in Verilator
=========================================

Both target layers ran through the top-level testbench with the FPGA wrapper
set (``make model-target-cases tb-target`` in a clean worktree), first at
commit 3cd0d54 and again at d891ef4, after the output unit gained its column
register and the USB port its new write rule. The figures below are those of
d891ef4. At 3cd0d54 the layers took 345,923, 28,072 and 9,651 cycles. The
images were loaded and the output read back through the SDRAM model's
backdoor, and every tap stream and every output byte matched the model. The counters were read over the register bus after done.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layer
     - CYCLES
     - Limit
     - Multiplier busy
     - Result
   * - 56x56, 64 to 64, limiter 5.0
     - 345,930
     - 380,000
     - 77.4 %
     - met, 9.0 % margin
   * - 28x28, 64 to 8, loading run
     - 28,067
     - none
     - 29.8 %
     - not a target
   * - 28x28, 64 to 8, input and weights resident
     - 9,652
     - 80 % busy (10,453 cycles)
     - 86.6 %
     - met

Multiplier busy is 36 times the sum of the three lane busy counters, divided
by 108 times CYCLES.

.. list-table:: Counters
   :header-rows: 1

   * - Counter
     - 56x56
     - 28x28 resident
   * - LANE0_BUSY, LANE1_BUSY, LANE2_BUSY
     - 275,968, 263,424, 263,424
     - 9,408, 9,408, 6,272
   * - TRANSFORM0_BUSY, TRANSFORM1_BUSY
     - 25,088, 25,088
     - 1,568, 1,568
   * - TILES
     - 784
     - 49
   * - STALL_BANK
     - 17,925
     - 0
   * - STALL_WEIGHT
     - 69,777
     - 0
   * - STALL_TILE
     - 0
     - 75
   * - STALL_OUTPUT
     - 0
     - 0
   * - STALL_DMA
     - 3,685
     - 0
   * - STALL_LIMITER
     - 177,755
     - 0

Cause and margin
----------------

The 56x56 layer spends 69,777 cycles waiting for weight slots against
47,693 in the budget of the specification. The input DMA has priority over
the weight DMA at the bridge and fills the free row slots of the next pass
first, so at each pass change the weights of the new pass wait behind up to
a ring of input rows. The layer still ends 34,070 cycles inside its limit.
Bounding the input DMA to one tile row ahead would recover most of the
difference; it was not tried.

The resident 28x28 layer has 169 cycles of start-up and drain and 75 cycles
of tile stall at its first tile, against a budget of 1,045.

Not checked here: the layers ran with the backdoor load, so host traffic was
absent by construction, and the behavioral wrapper set was not run at full
length.
