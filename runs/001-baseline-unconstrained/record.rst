Baseline without a floorplan
============================

The full image was placed with the static placer and no region constraints
(seed 1, router2 with ``--router2-heatmap``), using a copy of the SDRAM
controller whose DQ output-enable flops hold the released sense and carry no
reset, so the image packs. Routing was stopped after three router2 passes,
13 minutes into the run.

Cause
-----

The placer treats the multipliers and block RAMs as free sites and spreads
every unit across rows. The multipliers of each lane are split over two rows,
lanes 0 and 2 share rows 10 and 34, the weight RAMs of a lane sit in a row
away from its multipliers, the tile buffer RAMs are spread over rows 22, 46
and 70, and all three output units land in row 58. The engine buses therefore
all cross the middle of the die, where the overuse peaks (y 24 to 48). The
host bridge lands at the left edge, 120 columns from its USB pins, which
explains the 54.9 MHz USB estimate.

=======================  ===================================  ====
unit                     sites after placement                rows
=======================  ===================================  ====
lane 0 multipliers       25 in row 10, 11 in row 34
lane 1 multipliers       19 in row 34, 17 in row 58
lane 2 multipliers       13 in row 10, 22 in row 34, 1 in 58
output unit multipliers  all 6 in row 58
weight RAMs, lane 0      12 / 6 / 2 in rows 22 / 46 / 70
weight RAMs, lane 1      3 / 3 / 14 in rows 22 / 46 / 70
weight RAMs, lane 2      15 / 3 / 2 in rows 22 / 46 / 70
tile buffer RAMs         14 / 13 / 5 in rows 22 / 46 / 70
feature bank RAMs        1 / 27 / 4 in rows 22 / 46 / 70
=======================  ===================================  ====

Router2 congestion, first pass, grouped by net (share of all overuse)::

    9.8%  subsystem.back.slice[*].multiplier.element[*].product*
    7.2%  subsystem.back.buffer_read_data
    4.1%  subsystem.back.slice[*].unit.column_out*
    3.8%  subsystem.tap_v_value            (weight write data to 54 RAMs)
    3.5%  subsystem.tap_y_value            (lane sums to the output units)
    3.1%  subsystem.front.even_transform.result*
    2.7%  subsystem.tile_read_data

Results
-------

==============  =======  =============================================  ==========
figure          target   estimate                                       routed
==============  =======  =============================================  ==========
core            50 MHz   42.46 MHz                                      not routed
register        25 MHz   102.92 MHz                                     not routed
sdram           100 MHz  107.02 MHz                                     not routed
usb             60 MHz   54.87 MHz                                      not routed
overused wires  0        79,077, 58,542 and 48,248 after passes 1 to 3
TRELLIS_COMB    83,640   45,649 (54%)
TRELLIS_FF      83,640   32,521 (38%)
DP16KD          208      141 (67%)
MULT18X18D      156      114 (73%)
==============  =======  =============================================  ==========

Fix: the floorplan in flow/floorplan.py, recorded in the following runs.

Unchecked: the run was stopped before routing converged, so no routed
timing, hold or clock-crossing figures exist for it.
