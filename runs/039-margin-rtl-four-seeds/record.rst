Per-lane controls, reset tree and USB phases on four seeds
==========================================================

``make fpga-seeds`` ran at 3f758fe, four seeds side by side, static placer,
router2 and the 2,400 s limit of the flow, on the floorplan of release 1.2
with the USB data sample region added. The RTL differs from release 1.2 in
four changes, each exact in every cycle apart from the documented two-cycle
shift of the core reset release:

- every control that the lane control sent to more than one lane leaves it
  from one flop per lane, a stage earlier, and enters the lane through
  registers in the lane's slice, read port or output unit (no flop of
  ``subsystem.back.control`` now reaches two lanes, tb/unit/back/lane_copies.py);
- the core reset synchronizer drives a tree of 32 registers in nine regions,
  the largest reset net 958 inputs against 9,251 (runs/036-core-reset-tree);
- the tile fetch reads the input DMA's state from flops, the path of 14
  levels that failed seed 2 of release 1.2 now 8 at its longest;
- RXF#, TXE# and D are sampled on the USB capture clock
  (runs/037-usb-capture-launch).

Synthesis gives 48,002 LUT4, 35,736 FF, 141 DP16KD and 114 MULT18X18D
(47,751 LUT4 and 35,375 FF at release 1.2); the packer's 51,396
TRELLIS_COMB cells fill 61.4 % of the device.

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
     - Release 1.2 core (run 035)
   * - 1
     - 53.59
     - 113.73
     - 73.46
     - 83.36
     - 966
     - 47.57
   * - 2
     - did not route
     - 
     - 
     - 
     - 2,400
     - 47.81
   * - 3
     - 53.97
     - 122.46
     - 65.55
     - 81.87
     - 933
     - 53.06
   * - 4
     - 57.25
     - 115.63
     - 69.38
     - 90.07
     - 807
     - 52.87

Seeds 1, 3 and 4 meet every clock with no hold violation, every crossing
matched and in bound, and every USB figure at least 0.5 ns. On seed 3 the
register-to-core hold is 0.71 ns against 0.48 ns, the outputs have 0.69 ns
of setup at the chip, RXF# and TXE# 2.08 ns, D 0.63 ns (routed 0.57 to
1.37 ns), and the TXE# sample reaches the launch registers in 5.94 ns
against 6.77 ns. The three routed seeds took 807 to 966 s against 1,190 to
1,449 s at release 1.2.

Seed 2 did not route. Its router reached 26 overused wires at pass 130
and had 4,366 when the flow stopped it at 2,400 s. At pass 250 the back end's
tiles held 97 % of the overuse, 23.4 % of it in columns 41 to 50, rows 5 to
14, on lane 0's output unit (``flow/congestion.py --pass 250``)::

   congestion:  23.4% in columns 41 to 50, rows 5 to 14
   congestion: overuse by unit placed on the tile: back 97%
   congestion:  17.4%  subsystem.back.slice[0].unit.partial**
   congestion:   4.3%  subsystem.back.slice[0].unit.transformed**

The release 1.2 runs left seed 2 routed but 1 ns short of the core clock;
here three seeds meet it with 1.3 to 2.5 ns to spare and one does not
route. The bitstream of the committed seed 3 packs (1,495,815 bytes, not
committed).

The ten worst core paths (``flow/path_report.py``) are 89.5, 82.6 and
83.1 % routing on seeds 1, 3 and 4 (87.4, 88.2 and 86.1 % at release 1.2).
None of them is a lane control, the reset release or the input DMA's
flags. The worst path of every routed seed starts in the output DMA
(``subsystem.back.writer``): its element count into its own FIFO RAM on
seed 1, its ``read_half`` flop into the bank read address on seed 3
(18.528 ns, 16.612 ns of it routing), and its element count into the clock
enable of lane 0's output unit on seed 4, one of the loop signals that keep
their timing (design review G3). The sequencer's descriptor copy into its
output height arithmetic follows on seed 3 at 18.481 ns with 4.561 ns of
logic::

   seed 1    1   1.341  18.659   1.916  16.743  89.7%    9  subsystem                        top
   seed 3    1   1.472  18.528   1.916  16.612  89.7%    8  subsystem.back.writer            subsystem.back.writer
   seed 4    1   2.532  17.468   1.084  16.384  93.8%    4  subsystem                        top

Not run here: the lane net check and the region cell counts, which belong
to the unit regions of run 040 and were not adopted.

.. image:: placement.png
   :alt: placement of seed 3 by unit
