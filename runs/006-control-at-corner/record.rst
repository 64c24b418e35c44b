Control block pulled to the lower right corner
==============================================

The router2 heat map of run 003 put the last overuse in columns 80 to 100,
rows 40 to 60, where the control block had settled among the tile buffer,
the input transforms and lane 2, and the placement of run 004 showed the same
band. The floorplan now also binds the four trace RAMs to the right end of
row 82, which pulls the layer sequencer, the register block, the counters and
the trace out of the middle, next to the host bridge. Everything else is as
in run 004 (the committed flow/floorplan.py is this version). A second
variant combined it with the row swap of run 005.

Result
------

The core estimate rose by about ten megahertz on both seeds, the best so far,
which points at the control block's paths, not the engine, as what limits
the core. The SDRAM estimate fell below its target on every run of this
round, for a reason not yet found. Routing again did not converge: the
overuse fell to 471 and 448 wires and then rose again, to 1,984 and 1,414
wires at passes 84 and 74, where both runs were stopped after about 25
minutes of routing.

=================  ==========  ==========  ==========  ==========
figure             run 004 s1  seed 1      seed 2      swap, s1
=================  ==========  ==========  ==========  ==========
core estimate      32.15 MHz   43.37 MHz   42.38 MHz   40.27 MHz
usb estimate       60.70 MHz   83.63 MHz   79.24 MHz   100.84 MHz
sdram estimate     102.23 MHz  80.75 MHz   99.59 MHz   91.80 MHz
register estimate  109.37 MHz  113.79 MHz  103.03 MHz  100.92 MHz
router2 overuse    804         471         448         1,793
(least)            (pass 30)   (pass 50)   (pass 40)   (pass 20)
=================  ==========  ==========  ==========  ==========

Router2 overuse by pass, seed 1::

    iter=1  overused=67452
    iter=31 overused=619
    iter=50 overused=471
    iter=70 overused=789
    iter=84 overused=1984

Seed 2 of the swap variant reached 36.73 MHz and 1,516 overused wires; both
swap runs were stopped at pass 35.

Unchecked: no run of this round finished routing, so hold, routed Fmax and
the routed clock crossings of the full image remain unchecked.
