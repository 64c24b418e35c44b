Output unit column register and centred output units
====================================================

The column pass of each output unit gathers six of the 36 sums of its lane,
40 bits each, from registers spread over the whole lane, and adds them in two
levels of 40-bit adders in the same cycle. In run 003 the output units sat
at the right end of their rows, so the gather crossed up to 115 columns, and
the output unit nets (``column_out``, ``row_out`` and the lane sums) were the
most overused in router2. Two changes were made together:

* rtl/back/output_unit.sv registers the gathered column (``column_held``)
  before the adders. The column pass takes seven cycles instead of six, the
  holding register is still released after the sixth, and the row pass
  starts one cycle later. ``make back-test`` passed its 13 cases and
  ``make tb-test`` passed 34 of 34 with the change.
* flow/floorplan.py gives each output unit the multiplier pair nearest the
  middle of its row, with its parameter and output bank RAMs beside it, so the
  gather spans half a row each way.

Result
------

Neither change raised the core estimate, so the column pass was not the path
that limits it. The overuse fell further than in run 003 but again did not
clear: router2 reached 804 and 771 overused wires at pass 30 and then rose
to 2,287 and 2,779 by passes 59 and 52, where both runs were stopped.

=====================  ==========  ==========  ==========
figure                 run 003     seed 1      seed 2
=====================  ==========  ==========  ==========
core estimate          35.07 MHz   32.15 MHz   31.15 MHz
usb estimate           79.10 MHz   60.70 MHz   65.80 MHz
sdram estimate         102.23 MHz  102.23 MHz  111.04 MHz
register estimate      116.96 MHz  109.37 MHz  111.92 MHz
HPWL after legalising  479,247     478,526     478,067
router2 overuse        1,166       804 (pass   771 (pass
(least)                (pass 24)   30)         30)
=====================  ==========  ==========  ==========

Router2 overuse by pass, seed 1::

    iter=1  overused=67684
    iter=10 overused=3573
    iter=20 overused=1111
    iter=30 overused=804
    iter=50 overused=1080
    iter=59 overused=2287

Both runs used the netlist synthesized from the frozen sources with this
output unit (make fpga-synth, 179 s); utilisation is that of run 001 within
a few hundred cells. The placement picture shows the control block (pink)
and the input transforms (orange) in one band across the middle of the die,
between lane 1 and the tile buffer, which is where the heat map of run 003
put the last overuse (columns 80 to 100, rows 40 to 60, with the control
register nets ``core_value``, ``shadow`` and ``sdram_ready_synchronizer``
among the most overused).

Unchecked: no routed timing, hold or clock-crossing figures, since neither
run finished routing.
