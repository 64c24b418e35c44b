Floorplan by region constraints
===============================

The first floorplan constrained cells to rectangles by hierarchical name
prefix: each lane with its output unit between the RAM rows around its
multiplier row (lane 0 rows 2 to 22, lane 1 rows 22 to 45, lane 2 rows 47 to
70), the weight and output RAMs of lanes 0 and 1 in row 22, the tile buffer
around row 46, lane 2's RAMs in row 70, the feature banks in row 82 with the
fetch and transforms in rows 71 to 93, the SDRAM side in columns 2 to 13 and
the host bridge in columns 113 to 124 beside the USB pins (rows 35 to 86).
The script checked every region against its capacity before placement.

===========  ====================  ===================  ==========  ======
region       box (x0, y0, x1, y1)  TRELLIS_COMB         TRELLIS_FF  DP16KD
===========  ====================  ===================  ==========  ======
lane0        2, 2, 124, 22         6,571/18,696         7,268       1/52
lane1        2, 22, 124, 45        6,620/21,648         7,306       1/52
lane2        2, 47, 124, 70        6,568/21,648         7,265       1/52
tile_buffer  2, 42, 124, 50        579/7,872            579         32/52
fetch        2, 71, 124, 93        10,062/21,648 3,350              0/52
sdram        2, 7, 13, 93          1,038/7,680          1,011       4/20
host         113, 35, 124, 86      1,959/4,608          963         2/12
===========  ====================  ===================  ==========  ======

Cause of failure
----------------

Placement never finished. The global stage of the static placer ignores
region constraints and only its legaliser honours them, by random search
around each cell's solver position with a radius that grows by one every
10 (r + 1) tries. With some 40,000 logic cells constrained, most of them
away from their solver positions, the legaliser ran for more than 19 minutes
on seeds 1 and 2 (make fpga-pnr, router1) and was stopped there. Two smaller
variants behaved the same way: constraining only the multipliers, block RAMs
and the edge units (stopped after 15 minutes in legalisation), and binding
the multipliers and RAMs with regions on the SDRAM and host logic only
(about 5,900 cells, stopped after 10 minutes). The unconstrained baseline
legalises in under two minutes.

======================================  =================  =================
run                                     HPWL, hard blocks  logic legaliser
======================================  =================  =================
baseline, no floorplan                  not logged         under 2 minutes
regions on all units, seeds 1 and 2     517,444 / 518,077  stopped at 19 min
regions on RAMs, multipliers and edges  499,455            stopped at 15 min
RAMs and multipliers bound, edge        359,816            stopped at 10 min
regions
======================================  =================  =================

Fix: the multipliers and block RAMs of the engine are bound to their sites
before placement, which the static placer treats as fixed from its first
iteration, so the logic follows them without any region. The interface logic
is pulled to the edges by binding its FIFO RAMs at the row ends beside the
pins (see the following runs).

Unchecked: none of these runs reached routing, and none wrote a placement, so
this record has no placement picture.
