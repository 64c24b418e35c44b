Tile buffer beside the feature banks
====================================

Run 004 left the input transforms in a band across the middle of the die,
pulled there by the tile buffer in row 46, while the feature banks and the
fetch sit in rows 70 to 93. This variant swaps two RAM rows: the tile buffer
slices take row 70, still each above the elements of its bits, and lane 2's
weight, parameter and output RAMs take row 46, twelve rows above its
multipliers instead of twelve below. The front end then occupies the bottom
of the die, and only the registered 576-bit tile word crosses the lanes.
The RTL is that of run 004.

Result
------

The placement estimates did not improve on run 004, and the SDRAM estimate of
seed 2 fell below its target. Seed 1 reached 4,104 overused wires at router2
pass 11 (run 004: 3,573 at pass 10) when both runs were stopped to free the
machine for the next variant.

=====================  ==========  ==========  =========
figure                 run 004 s1  seed 1      seed 2
=====================  ==========  ==========  =========
core estimate          32.15 MHz   32.68 MHz   32.01 MHz
usb estimate           60.70 MHz   70.16 MHz   66.20 MHz
sdram estimate         102.23 MHz  117.69 MHz  97.87 MHz
register estimate      109.37 MHz  108.53 MHz  87.25 MHz
HPWL after legalising  478,526     459,028     460,205
=====================  ==========  ==========  =========

Unchecked: routing was not completed, so there are no routed timing, hold or
crossing figures.
