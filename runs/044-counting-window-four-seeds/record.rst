Counting window repair on four seeds
====================================

A start judged in the cycle of its outcome can launch in the first core
cycle after the running layer's last cycle, so running is then low for a
single cycle between two layers. The control block took its counting
window and its layer start record from running and its copy two cycles
back, which still held the previous layer in the second cycle of the new
one. The window was high for one extra cycle there, so CYCLES and every
counter whose input was high in it counted one too many, and the trace
wrote a second start record two cycles before the right one. The window
and the start record now also need the copy one cycle back, so they open
only after three cycles of running, none of them the previous layer's.

The control bench's start sweep (offsets -24 to +100 on layers of either
length parity, and a resident start at -6 to +6) now runs with engine
stimulus and compares the trace with the reference events, each layer's
done timestamp less its start timestamp with its CYCLES, and all 13
counters with the last layer's reference counts. On the previous control
block (the bench of e11719b on the RTL of d083423) it fails at offset +1,
the start that launches in the cycle after the end, both taken and
resident::

   FAIL [start at the end]   second start 1 cycles from the end: 27 of 57 trace records differ from 56 events, first record 30 is 84837 01 010801, expected 84839 01 010801
   FAIL [start at the end]   second start 1 cycles from the end: 2 faults in 2 traced layers of 2, first second start record at 84839
   FAIL [start at the end]   second start 1 cycles from the end: 2 of 13 counters differ from the last layer's counts, first counter 0 reads 148, expected 147
   2836 passed, 6 failed

On the repaired block it passes with both wrapper sets (2,842 checks,
identical core-domain logs). The control fault list gains two entries,
each putting one of the two old lines back, and the sweep catches both.

With full random stimulus the sweep also failed nine times on the
repaired block, each time on a pass start or tile finished record in a
layer's first window cycle, which carries the previous layer's count in
place of 0. The back end never raises those inputs in that cycle, because
both follow the issue of a tile and the lane control issues none in the
cycle in which it sees layer_start. The stimulus now holds them low there,
the control block manual states the behaviour, and the trace RTL was left
as it is.

Place and route
---------------

``make fpga-seeds`` ran on the RTL of e11719b (synthesis folder
a85fb3f2aea32389, before the commit), four seeds side by side on the floorplan and options of
run 042. Synthesis gives 48,114 LUT4, 35,799 FF, 141 DP16KD and 114
MULT18X18D (48,066 LUT4 at run 042); the packer's 51,508 TRELLIS_COMB
cells fill 61.6 % of the device.

.. list-table:: Seeds, MHz
   :header-rows: 1

   * - Seed
     - Core (50)
     - SDRAM (100)
     - USB (60)
     - Register (25)
     - Seconds
     - Verdict
   * - 1 (committed)
     - 57.94
     - 117.63
     - 67.79
     - 86.90
     - 825
     - met
   * - 2
     - did not route
     -
     -
     -
     - 2,400
     - 49 overused wires at pass 65, 6,236 at pass 144
   * - 3
     - 58.90
     - 106.52
     - 64.26
     - 83.33
     - 821
     - met
   * - 4
     - 51.85
     - 107.64
     - 63.67
     - 72.57
     - 1,065
     - met

Hold is clean on the three routed seeds and every crossing is matched and
in bound. The crossing checks on the routed netlists::

   synchronizer first flops: 102 checked
   state cleared by a reset of another domain: 0 cells; 0 flops of the same clock sample it
   hold register to core: 679 endpoints, shortest path 0.71 ns, clock skew 0.009 to 0.009 ns, least margin 0.23 ns

The USB budget gives 0.69 ns of output setup and 2.08 ns for RXF# and
TXE# on every routed seed, and D setup of 0.87, 0.95 and 0.99 ns on seeds
1, 3 and 4.

Seed 2 stalled where seed 3 stalled in run 042. ``flow/congestion.py`` at
its best pass::

   congestion: router2 pass 65 of 144, 49 overused wires, least 49 at pass 65
   congestion: 63.3% in columns 25 to 34, rows 56 to 65
   congestion: overuse by unit placed on the tile: output units 71%, control 18%, back control 4%, lanes 2%
   congestion:  19.4%  subsystem.back.slice[2].unit.column_held*

The ten worst core paths of seed 1 (``make fpga-paths``) are 86.8 %
routing (73.1 % at run 042); the worst, 2.74 ns of slack, is the weight
DMA's record address to lane 2's weight bank 6 over one net of 16.57 ns.

The lane net check lists 1,335 nets with loads in more than one lane and
fails on 11 groups that the floorplan manual does not name (5 at run 042),
among them a net of lane 0's reset branch (``rst_split_n``) with a load in
lane 1 at 6.17 ns. Synthesis names and groups these nets anew when any RTL
changes, and none of the unnamed groups was traced to RTL lines in this run.

ecppack packed seed 1 into 1,495,626 bytes. The bitstream was not loaded on
a device.
