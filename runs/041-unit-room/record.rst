Room for the output units
=========================

Every run here is ``make fpga-seeds`` or its per-seed targets at 9e7ff9a,
the RTL of run 039 (48,002 LUT4, 35,736 FF, 141 DP16KD, 114 MULT18X18D),
static placer, router2 and the 2,400 s limit, four seeds side by side, on
six layouts of flow/floorplan.py. The last, adopted one also turns on the
router's rip-up of critical nets (``--tmg-ripup``).

Cause
-----

A placement of seed 2 on the floorplan of run 039 (placer only) put each
output unit, 3,087 logic cells and 2,202 flops, among the element logic of
its lane. The logic sites round lane 0's unit were 79 to 99 % full against
about 60 % for the die, and the units of lanes 0 and 1 met in rows 14 to 21,
where run 039's seed 2 never cleared the overuse of
``subsystem.back.slice[0].unit.partial``. The rows beside them, 16 to 23 at
either edge, were nearly empty. The unit reads ten holding register places
spread over its lane and its logic is wide buses of 40-bit words, so it
needs free routing round it more than short wires.

Layouts
-------

1. Elements 0 to 17 over the left half of each multiplier row and 18 to 35
   over the right half, the output unit on the middle pair with two free
   pairs on either side, so about 27 columns (51 to 77) hold no element
   logic. The unit RAMs as before, in rows 22, 46 and 70.
2. Layout 1 with the flops of each output unit held in a region of its free
   columns and its lane's rows (columns 51 to 77).
3. Layout 1 with the interface FIFO RAMs bound before the tile buffer, so
   they take the end sites of rows 46 and 70. In layout 1 the tile buffer
   took the end sites of row 46 and left the SDRAM write FIFO at column 28.
4. Layout 3 with lane 1's unit at the right end of row 34 and its RAMs at
   the right end of row 22, and lane 2's unit at the left end of row 58 with
   its RAMs at the left end of row 70, both in the areas that layout 1 left
   least full and least overused.
5. Layout 3 with lane 2's unit at the right end of row 58 and its RAMs at
   the right end of row 70.
6. Layout 3 with ``--tmg-ripup``, adopted.

Results
-------

.. list-table:: Core clock, MHz, and route time, s (every seed routed unless said)
   :header-rows: 1

   * - Seed
     - Run 039
     - Layout 1
     - Layout 3
     - Layout 4
     - Layout 5
     - Layout 5, rip-up
     - Layout 6
   * - 1
     - 53.59, 966
     - 57.73, 813
     - 48.45, 914
     - 52.48, 869
     - 56.24, 819
     - 52.68, 1,227
     - 54.99, 834
   * - 2
     - did not route
     - 55.17, 934
     - 56.02, 1,020
     - 55.70, 892
     - 55.09, 689
     - 55.09, 869
     - 56.02, 1,001
   * - 3
     - 53.97, 933
     - 55.04, 1,066
     - 50.34, 886
     - 38.30, 1,017
     - 55.60, 784
     - 55.60, 951
     - 57.15, 950
   * - 4
     - 57.25, 807
     - 38.35, 1,298
     - 55.67, 775
     - 50.01, 943
     - not run
     - 55.58, 948
     - 55.67, 754

Layout 1 routed every seed, seed 2 for the first time since run 035, in 83
to 258 router passes. Seed 2 missed the SDRAM clock (96.08 MHz) on a read of
the write FIFO's RAM at column 28, 4.85 ns of clock to output and 5.55 ns
of routing over five columns among the tile buffer's slices, which layout 3
moved to the end of the row (SDRAM 114.56 to 118.85 MHz on every seed).
Seed 4 missed the core clock at 38.35 MHz: lane 2's unit had settled near
column 25, beside lane 2's left elements and below the bridge region, the
router cleared its last overuse there only at pass 258, and the worst path,
``column_held`` into ``column_out`` into ``partial`` of lane 2's unit, has
7.54, 8.11 and 6.83 ns of routing on hops of three to five tiles.

Layout 2 was stopped on seed 2 at pass 27 with 4,543 overused wires (least
3,395 at pass 19) and a placer estimate of 43.62 MHz against 52.38 MHz for
layout 1 on the same seed; the regions packed each unit into columns 51 to
76 and the units held 61 % of the overuse at pass 20.

Layout 3 routed every seed and met every clock on seeds 2 and 4. Seed 1
missed the core clock at 48.45 MHz on a path of the output DMA with a net of
12.07 ns from column 85 to column 17, and seed 3 had 0.34 ns to spare behind
the weight write address, 19.18 ns of routing from the weight DMA at
(75, 62) to lane 2's bank 3 at (19, 70). Both nets are single wires that
the router left on detours after the overuse had cleared.

Layout 4 put the units where layout 1 had left room, but lane 2's unit
logic stayed between column 5 and 27 and seed 3 fell to 38.30 MHz on the
same path inside it as seed 4 of layout 1, with 6.44, 8.43 and 8.41 ns of
routing. Seed 4 met at 50.01 MHz on the bridge's arbitration.

Layout 5 moved lane 2's unit multipliers and RAMs to the right end, but its
logic stayed near column 28 (10 to 90 % of its cells in columns 18 to 117).
Seeds 1 to 3 met the core clock, and seed 3 missed the USB pin sample phase
by 0.09 ns on three endpoints (TXE# into ``subsystem.host.port.byte_arrived``
at column 122, row 45, 26 rows above the pad), which the same seed met on
every other layout with 0.79 to 1.75 ns.

The rip-up of critical nets was tried on the placements of layout 3's seeds
1 and 3 first, from the same placements (the placer estimates are equal):
seed 1 rose from 48.45 to 54.99 MHz in 760 s and seed 3 from 50.34 to
57.15 MHz in 846 s. On layout 5 it left seeds 2 and 3 exactly as they were
and took seed 1 from 56.24 to 52.68 MHz and 270 passes, so it is no gain on
every placement, but it cleared the two detours that failed layout 3.

Adopted
-------

``make fpga-seeds`` with layout 6 (flow/floorplan.py and mk/fpga.mk as left
in the worktree) meets every clock, hold and crossing on all four seeds,
and fails every seed on the lane net check alone::

   seed             clk_core clk_register_source           clk_sdram             clk_usb  result
     1      54.99 of  50.00    89.09 of  25.00   117.92 of 100.00    63.78 of  60.00  not met: lane nets (14 groups ...)
     2      56.02 of  50.00    63.09 of  25.00   118.85 of 100.00    66.87 of  60.00  not met: lane nets (14 groups ...)
     3*     57.15 of  50.00    81.12 of  25.00   111.25 of 100.00    61.40 of  60.00  not met: lane nets (14 groups ...)
     4      55.67 of  50.00    84.56 of  25.00   114.56 of 100.00    63.93 of  60.00  not met: lane nets (14 groups ...)

The seeds routed in 754 to 1,001 s of the 2,400 s limit, in 71 to 170
router passes. The
placements are those of layout 3 (equal placer estimates); the rip-up
changed the routing of seeds 1 and 3 and left seeds 2 and 4 as layout 3
routed them. Every seed has no hold violation. The USB pin sample phase
has 0.52 to 1.23 ns to spare, the D setup at the chip 0.81 to 0.83 ns.
The committed seed 3 gives 57.15 MHz.

The margin left is thinner than the core figures say. The USB clock is
met with 61.40 to 66.87 MHz, and two layouts of six lost one seed in four
to lane 2's output unit beside its lane's left elements, which this layout
keeps.

Every seed of every layout had no hold violation and every crossing matched
and in bound, apart from the USB phase of layout 5's seed 3.

Congestion at router pass 10, layout 3 (``flow/congestion.py --pass 10``),
shows where the overuse now starts: the units of lanes 1 and 2 and the
control block region::

   seed 1  5.8% in columns 31 to 40, rows 18 to 27; 5.5% in columns 23 to 32, rows 57 to 66
   seed 2  5.3% in columns 93 to 102, rows 74 to 83; 4.5% in columns 18 to 27, rows 67 to 76
   seed 3  6.5% in columns 93 to 102, rows 75 to 84; 4.8% in columns 29 to 38, rows 19 to 28
   seed 4  5.7% in columns 23 to 32, rows 57 to 66; 5.1% in columns 31 to 40, rows 19 to 28
   overuse by unit placed on the tile: output units 25 to 30%, lanes 18 to 22%, front end 17 to 19%

Lane nets
---------

flow/lane_nets.py ran on every routed seed. On each seed of layout 3 it
lists 1,344 nets with loads in more than one lane, from 23 groups of
driving registers. The tile word, the weight write bus, the output DMA's
bank read bus and tile count and the back end's layer start, abort and
configuration are named in the floorplan manual. Fourteen groups are not
named, and every seed of every layout fails the check on them. Each
reaches another lane with one to six loads, where synthesis shares a
lane's logic with its neighbour's (layout 3, seed 1)::

    nets  loads  lanes   delay  driving registers
       6   2454    1,2   9.241  NOT NAMED subsystem.back.slice[2].multiplier (row_accumulate, row_enable, row_first, row_last)
                                worst net ...slice[2].multiplier.gated_enable[2], loads by lane 6, 2448
       1    137    0,1   6.756  NOT NAMED subsystem.back.slice[0].reset_branch (rst_split_n)
                                worst net ...slice[0].reset_branch.rst_split_n_LUT4_D_Z, loads by lane 136, 1
       3     41  0,1,2   5.252  NOT NAMED subsystem.back.slice[2].unit (column, ..., state, ...)
                                worst net ...slice[2].unit.parameters_take_LUT4_Z_B[3], loads by lane 2, 3, 36
       1     12  0,1,2   2.423  NOT NAMED subsystem.resets.core_reset (first, rst_sync_n)
                                loads by lane 1, 1, 1
       1      3    0,1   1.420  NOT NAMED subsystem.back.control (hold_active, hold_full, hold_parameters, tap_y_valid)

The other unnamed groups are the same kinds: lane 2's reset branch and
lane 0's row copies reaching lane 1, and the control flops of the three
output units, which run in step, sharing logic across units.

The named groups and their worst routed delay over the four seeds of
layout 3: the weight write address 11.96 to 19.18 ns, the layer start,
abort and configuration 7.60 to 12.07 ns, the weight record 7.57 to
9.27 ns, the tile word 4.90 to 6.04 ns and the bank read address 5.06 to
5.80 ns. The weight write address is the longest net of the image: one
register per address bit drives about 60 RAM address pins in rows 22 and
70.

The check was seen to fail: with the tile word's row removed from a copy
of the manual's table, and every unnamed instance added, it failed on
``subsystem.front.buffer (read_data)`` alone, and passed with the row in
place (layout 5, seed 1). flow/report.py refused every seed of layout 1 for
a missing lane_nets.json, because the running make had read the rules
before the check was added to them.

.. image:: placement.png
   :alt: placement of seed 3 of the adopted layout by unit
