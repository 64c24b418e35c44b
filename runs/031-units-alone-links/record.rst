Units alone with the boundary registers
=======================================

``make fpga-units FPGA_UNIT_JOBS=4`` ran at 163b87b (the RTL of the
release 1.1 commit), seed 1, each unit synthesized alone and routed out of
context with every clock at its aim of a third above the clock it runs at
in the image (core 67, SDRAM 133, register 33, USB 80 MHz).

::

   unit             clock           achieved    aim     LUT     FF  RAM MULT  result
   lane             clk               148.70   67.0    4468   5328    0   36  met, 124 s
   front_end        clk                70.63   67.0   15772   4794   66    0  met, 321 s
   back_end         clk                72.50   67.0   27742  26989   65  114  met, 709 s
   weight_dma       clk                87.72   67.0    1570    935    2    0  met, 30 s
   weight_buffer                                                              no flop to flop path to time alone
   output_unit      clk               114.76   67.0    3305   2998    1    2  met, 62 s
   output_dma       clk               101.25   67.0    2178    519    0    0  met, 26 s
   memory_system    clk_core           99.37   67.0    1719   1142    4    0  met, 23 s
                    clk_sdram         152.44  133.0  
   control_block    clk_core           76.73   67.0    3509   2507    4    0  met, 46 s
                    clk_register      107.16   33.0  
   host_interface   clk_core          152.72   67.0    2159   1108    2    0  met, 25 s
                    clk_register      205.72   33.0  
                    clk_usb            95.08   80.0  
   report: units not met: weight_buffer

Every unit with a flop-to-flop path meets its aim. The weight buffer is 60
block RAMs with no path of its own and is timed only in the image, so the
report counts it as not met. The lane is the largest single change: the
turning holding register adds one 2:1 select per holding bit, 1,442 to
2,882 LUT4 cells in synthesis alone, and the lane is limited by its
multipliers as before (148.70 MHz, 153.52 MHz before). The output unit
shrank by the select it no longer has, 3,134 to 2,305 LUT4 cells. The front end's own timing run
(make front-timing) gave 63.8, 73.2 and 75.8 MHz on seeds 1 to 3 at the
tile-link commit, against 69.5, 63.2 and 71.6 MHz before it, so its margin
over the aim depends on the seed.
