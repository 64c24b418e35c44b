Units alone on three seeds
==========================

``make fpga-units`` ran at 3f758fe, the RTL with the per-lane controls, the
core reset tree, the front end's registered DMA state and the USB capture
clock, on seeds 1, 2 and 3 (``FPGA_UNIT_SEEDS``), four units side by side,
each synthesized alone and routed out of context with every clock at its aim
of a third above the clock it runs at in the image. The route limit was
raised from 1,800 to 3,600 s because the back end alone needed 1,485 s on
seed 1 while the machine ran other jobs.

Every unit meets its aim on every seed. The front end, which gave 63.8 to
75.8 MHz over three seeds at release 1.1, now has 72.56 MHz at its least,
limited by the paths from the feature bank RAMs into the transforms' input
registers. The weight buffer now has flops of its own, the entering
registers of each lane's read port, and it is also timed inside a wrapper
that registers its outputs as the lanes do (tb/unit/back/weight_buffer_timing.sv),
whose worst path is the RAM output into the weight word, 5.05 ns of logic.

.. list-table:: Achieved MHz
   :header-rows: 1

   * - Unit
     - Clock
     - Aim
     - Seed 1
     - Seed 2
     - Seed 3
     - Release 1.1, seed 1 (run 031)
   * - lane
     - clk
     - 67
     - 142.39
     - 145.31
     - 140.41
     - 148.70
   * - front end
     - clk
     - 67
     - 77.36
     - 72.56
     - 75.52
     - 70.63
   * - back end
     - clk
     - 67
     - 72.92
     - 71.77
     - 83.40
     - 72.50
   * - weight DMA
     - clk
     - 67
     - 87.72
     - 91.71
     - 87.54
     - 87.72
   * - weight buffer
     - clk
     - 67
     - 295.25
     - 296.56
     - 248.51
     - no path
   * - weight buffer with lane registers
     - clk
     - 67
     - 139.70
     - 141.16
     - 145.07
     - not run
   * - output unit
     - clk
     - 67
     - 112.07
     - 112.11
     - 116.18
     - 114.76
   * - output DMA
     - clk
     - 67
     - 101.25
     - 101.11
     - 107.61
     - 101.25
   * - memory system
     - clk_core
     - 67
     - 105.64
     - 101.28
     - 102.82
     - 99.37
   * - 
     - clk_sdram
     - 133
     - 152.28
     - 154.06
     - 148.92
     - 152.44
   * - control block
     - clk_core
     - 67
     - 77.97
     - 78.98
     - 77.35
     - 76.73
   * - 
     - clk_register
     - 33
     - 109.15
     - 104.03
     - 107.75
     - 107.16
   * - host interface
     - clk_core
     - 67
     - 170.33
     - 146.71
     - 144.34
     - 152.72
   * - 
     - clk_register
     - 33
     - 212.95
     - 210.35
     - 194.74
     - 205.72
   * - 
     - clk_usb
     - 80
     - 94.59
     - 95.94
     - 97.74
     - 95.08

Report lines of the least figures::

   front_end.2      clk                72.56   67.0   15849   4893   66    0  met, 329 s
   back_end.2       clk                71.77   67.0   27837  27203   65  114  met, 702 s

The host interface's out-of-context run no longer times the paths from the
USB pin samples to the usb clock, whose two phases exist only in the image,
so those paths are timed in the image report alone
(runs/037-usb-capture-launch).
