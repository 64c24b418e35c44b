F(2,3) mode: design figures and unit growth
===========================================

The F(2,3) mode was built as the specification's section of that name
gives it. The fetch spreads the 4x4 window over the input of the unchanged
F(4,3) adder network with the order (0, 1, 2, 1, 2, 3), which puts the
F(2,3) transform in rows and columns 0, 1, 2 and 5 with the scales 4, -3, -3
and -1 and zeros elsewhere. The packer divides those scales out of V' with a
factor of 144, so the output transform is 576 times the convolution as in
F(4,3) and the exact division is shared. The tile buffer copies the 16 values
into the 16 slots of the second half, and each lane computes two output
channels.

The full-length layers ran with ``make model-target-cases tb-target`` in
clones of 968723c and bbd0c42, with the same cycles, FPGA wrappers, every tap
and counter compared with the model. The 7x7 pair runs both modes on the same data with 2 groups per pass,
which leaves two of its four slots free for the next groups. With 4 groups per
pass, the slot count, no group can load during a pass; a run of the model's
generator at that setting during development gave 175,300 against 281,262
cycles, a ratio of 0.623, which misses the bar.

.. code-block:: text

   target_28x28_f23_resident    PASS     6.5 s
   target_28x28_resident        PASS     4.2 s
   target_56x56                 PASS    32.7 s
   target_7x7_modes             PASS    44.8 s
   4 passed, 0 failed
   target_7x7_modes/log.txt: F(2,3) 139371 cycles against F(4,3) 268742, ratio 0.519, bar 0.60 met

.. list-table:: Design figures
   :header-rows: 1

   * - Layer
     - Bar
     - Cycles
     - State
   * - 7x7, padding 1, 128 to 128, limiter 5.0, 2 groups per pass
     - F(2,3) within 60 % of F(4,3)
     - 139,371 against 268,742 (51.9 %)
     - met
   * - 28x28, padding 1, 64 to 8, resident, F(2,3)
     - 29,268
     - 25,219
     - met
   * - 56x56, padding 1, 64 to 64, limiter 5.0, F(4,3)
     - 380,000
     - 344,784 (345,927 at release 1.0)
     - met
   * - 28x28, padding 1, 64 to 8, resident, F(4,3)
     - 80 % multipliers busy
     - 9,652, 86.6 % busy
     - met

The 56x56 layer is 1,143 cycles shorter than at release 1.0 because the
limiter no longer loses its gain while a burst waits (Limiter, Counter timing).

Unit growth was measured with ``make fpga-unit-size`` at bbd0c42 against
the figures of e144632, the last commit before the F(2,3) logic and the
commit of release 1.0, so the two baselines are the same figures. Each unit
is synthesized alone with synth_ecp5 -nowidelut.

.. code-block:: text

   unit                               LUT4                  CCU2C         LUT4 and carry             TRELLIS_FF  result
   input_transform     544 of    544   +0.0 %    806 of    806   +0.0 %   2156 of   2156   +0.0 %    852 of    852   +0.0 %  within 10 %
   output_unit        3134 of   2940   +6.6 %    450 of    427   +5.4 %   4034 of   3794   +6.3 %   3008 of   2986   +0.7 %  within 10 %
   tile_buffer        1092 of    580  +88.3 %      0 of      0   +0.0 %   1092 of    580  +88.3 %    579 of    579   +0.0 %  reported

The output unit's figure includes a change to its F(4,3) requantization,
which forms the rounded shift as ((2p >> k) + 1) >> 1 instead of adding
2^(k-1) before the shift. The two are equal for every k, and every F(4,3)
case is bit-exact. With the old rounding and the F(2,3) logic, the unit
synthesized to 3,249 LUT4 (+10.5 %), 429 CCU2C (4,107 with carry, +8.2 %) and
3,007 flops, so the F(2,3) logic alone would pass the bar on LUT4 with carry
but not on LUT4 cells. About 180 of its LUT4 route the second half's values
from rows 3 and 4 into the column gather, and about 85 select the row results
in the order of the S tap. The tile buffer grew by 512 LUT4, one select per
copied bit of the even and the odd word.

The whole image at 968723c synthesized to 47,598 LUT4 (42,515 at release
1.0) and 116 multipliers (114). A trace of the flattened netlist by the flops
and RAMs that each LUT feeds found 2,603 LUT4 and both extra multipliers in
two lines of the output unit, whose variable part-select index
(f23 ? 3 : 1) times 40 synthesis built as a multiplier and a shifter per
unit. Those lines are now two 2:1 selects (bbd0c42; the two forms were shown
equal with a SAT proof in yosys), and the image synthesizes to 44,826 LUT4,
33,865 flops, 141 block RAMs and 114 multipliers, with ABC's &mfs step no
longer aborting. Of the remaining 2,311 LUT4 above the release, the fetch's
spread order takes about 640 net, the tile buffer copy 508, the output units
about 626, the output DMA about 412, the sequencer 101 and the parameter
store 61. The unit figures above are those of the units alone, where the
multiplier did not appear.

``make coverage`` at bbd0c42 covered 2,986 of 3,025 lines of rtl/ (98.7 %)
over every short and stress case, against 90 %. At bbd0c42 the 48 short
cases and 35 stress cases passed with both wrapper sets, with identical
core-domain traces (make tb-test, tb-test-behavioral, tb-compare), and the
synthesized netlist ran odd_5x7 with no unknown output (make netlist-smoke). The 19 lines of the
tile buffer's copy table are a constant function that elaboration evaluates,
so they are never reported as hit.

Not run here: place and route of the image (runs/028-head-four-seeds), the
behavioral wrapper set on the full-length layers.
