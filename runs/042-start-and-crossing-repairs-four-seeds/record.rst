Start outcome and crossing repairs on four seeds
================================================

``make fpga-seeds`` ran at 06923e7 in the development checkout, four seeds
side by side, static placer, router2 with ``--tmg-ripup`` and the 2,400 s
limit, on the floorplan of run 041 (free columns round the output units).
The RTL differs from run 041 in three repairs:

- the layer sequencer judges a start in the cycle of its outcome and clears
  done, error and the code when a start is taken;
- the bridge opens grants from the second stage of the SDRAM ready
  synchronizer;
- every FIFO side sees the other domain's reset through a synchronizer of
  its own clock, the write pointer crosses in three stages, the host's ready
  synchronizers take the other domain's reset as data, and the usb reset is
  held for 16 usb cycles.

Synthesis gives 48,066 LUT4, 35,799 FF, 141 DP16KD and 114 MULT18X18D
(48,002 and 35,736 at run 041); the packer's 51,460 TRELLIS_COMB cells fill
61.5 % of the device.

Result
------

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
     - 58.29
     - 114.61
     - 62.08
     - 77.45
     - 881
     - met
   * - 2
     - 56.35
     - 101.87
     - 63.88
     - 84.93
     - 890
     - USB D setup 0.39 ns, below 0.5 ns
   * - 3
     - did not route
     -
     -
     -
     - 2,400
     - 261 overused wires at pass 40, 5,252 at pass 104
   * - 4
     - 51.75
     - 108.17
     - 65.77
     - 78.19
     - 885
     - met

Hold is clean on the three routed seeds, and every crossing is matched and
in bound. The new crossing checks pass on the routed netlists::

   synchronizer first flops: 102 checked
   state cleared by a reset of another domain: 0 cells; 0 flops of the same clock sample it
   reset samplers: 0 flops sample state cleared by a reset that does not clear them

The ten worst core paths of seed 1 are 73.1 % routing (82.6 to 89.5 % on the
seeds of run 039). They now start at the memory system's grant and end in
the host request link, with 2.84 ns of slack::

   rank   slack    path   logic routing  share nets  from              to
      1   2.843  17.157   3.931  13.226  77.1%   22  subsystem.memory  subsystem.host_request_link

Seed 3, committed until this run, routed at 57.15 MHz in run 041 on the
netlist without the repairs. Here its router reached 261 overused wires at
pass 40 and then diverged. ``flow/congestion.py --pass 50`` puts 60 % of the
overuse on the output units, 17.6 % on lane 2's column holding register
(``subsystem.back.slice[2].unit.column_held``) in columns 25 to 34 and rows
56 to 65, where lane 2's unit settles beside its lane's left elements. Run
041 named that spot as the main remaining risk. The committed seed moved to
1.

Seed 2 meets every clock but routes USB D to its capture flops in a path
that leaves 0.39 ns of setup, against the 0.5 ns that the USB budget asks.

Lane net check
--------------

With the lane of a cell without a scopename taken from the cells it drives
(in run 041 it was taken from the cell's name, which counted the reset
branches and row controls of lanes 0 and 2 in lane 1), the check lists 1,329
nets in 15 groups on every seed. The core reset synchronizer's net to the
first register of every reset branch is now named. Five groups stay unnamed,
so the check fails on seeds 1, 2 and 4::

   lane nets     4 nets, lanes 0,1,2,  5.315 ns: not named: subsystem.back.control (read_address, s1, s2, s3, s4, s5, s6)
   lane nets     2 nets, lanes 0,1,2,  2.372 ns: not named: subsystem.back.control (hold_active, hold_full, hold_parameters, tap_y_valid)
   lane nets     1 nets, lanes 0,1,  1.798 ns: not named: subsystem (back_abort, back_config, back_start); subsystem.back.control (read_address, s1, ...)
   lane nets     3 nets, lanes 0,1,2,  1.742 ns: not named: subsystem.back.slice[2].unit (column, column_held_valid, drain, early, ...)
   lane nets     1 nets, lanes 0,1,  1.160 ns: not named: subsystem.back.slice[0].unit (column, column_held_valid, drain, early, ...)

Their loads were not traced to RTL lines in this run.

Not checked
-----------

The bitstream of seed 1 was packed (1,495,774 bytes) and not loaded on a
device. ``flow/path_report.py`` ran on seed 1 only.
