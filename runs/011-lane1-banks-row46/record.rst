Lane 1 output banks in the row below its multipliers
====================================================

The second way to part the output units of lanes 0 and 1 keeps both on the
middle multiplier pair and moves the parameter and output bank RAMs of
lane 1 from row 22, shared with lane 0, to the middle of row 46 below its
multipliers. The SDRAM and weight burst RAMs, which are not bound, give up
those sites. A third run combined this with the separated pairs of run 010.
Both were placed with the static placer (seed 1) and routed in the two steps
of run 010 (default targets, then the four clock constraints).

The placer still put lane 1's output unit logic above its multipliers,
pulled there by the element logic of the lane between its weight RAMs in row
22 and its multipliers, and about where it was in run 008 (median column 46
against 52, lane 0's unit at 66 against 64). What changed is that the three
RAMs of lane 1 left the middle of row 22, and with them the nets that ran
between those RAMs and the unit through the spot that stayed overused.

Result
------

Both variants routed, so both ways of parting the units clear the overuse.
Neither improves on run 010. The SDRAM clock fails by more in both: in this
run on a path inside the SDRAM controller (beat address to beat consume, ten
levels within columns 4 to 6, 2.33 ns logic and 8.87 ns routing), and in the
combination on the same reset synchronizer path as in run 010 (10.56 ns of
routing from column 6 to 77). The core critical path is a different one in
each run, each about 23 ns: the input DMA of the front end here, the weight
DMA of the back end in the combination, and the tile fetch in run 010.

===============  =========  =========  ===========
figure           run 010    this run   combination
===============  =========  =========  ===========
core             43.22 MHz  43.08 MHz  43.67 MHz
sdram            98.81 MHz  89.24 MHz  86.36 MHz
usb              74.88 MHz  71.39 MHz  66.10 MHz
register         74.97 MHz  80.87 MHz  61.54 MHz
router2 passes,  80         85         76
default targets
router2 passes,  193        119        159
constrained
placement, s     592        653        608
===============  =========  =========  ===========

flow/report.py passes the Gray pointer paths of both runs and fails both on
the core and SDRAM clocks. Hold was not checked, as in run 010.
