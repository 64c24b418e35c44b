=========
Floorplan
=========

The image is placed by the static placer of nextpnr around a floorplan that
binds every multiplier and block RAM of the engine and the interfaces to a
site before placement, and holds the four flops of the SDRAM clock's reset
and quiesce synchronizers in a region beside the SDRAM logic, the
receiving ends of the bridge links in a region beside the bridge, the
flops of the control block in a region below lane 2's weight banks and the
USB data samples beside their pads. No other logic is constrained. The
placer treats bound cells as fixed from its first iteration, so the logic
of each unit gathers around its own multipliers and RAMs. flow/floorplan.py
applies the floorplan as the pre-place script of ``make fpga-pnr`` and
``make fpga-seeds``.

.. image:: floorplan.png
   :alt: placement of the image by unit

The picture shows which unit holds most cells of each tile after placement,
with the lanes apart from their output units and the tile buffer and the
back end's control apart from the front and back ends; its legend names
them. It comes from the placement of seed 3 in run 041, at the RTL of
3f758fe.

Device grid
===========

The LFE5U-85F has three multiplier rows (10, 34 and 58) and four block RAM
rows (22, 46, 70 and 82), interleaved from the top, and logic in columns 2
to 124. The SDRAM pins are on the left edge (banks 6 and 7) and the USB FIFO
pins on the right edge (bank 3). The script reads the rows from the device
and stops if they are not interleaved this way.

Bound sites
===========

.. list-table:: Hard blocks and their sites
   :header-rows: 1

   * - Cells
     - Count
     - Sites
   * - lane multipliers, element k of lane l
     - 108
     - multiplier row of lane l (10, 34, 58), element k in the same column in
       every lane, elements 0 to 17 spread over columns 4 to 50 and 18 to 35
       over columns 78 to 119
   * - output unit multipliers of lane l
     - 6
     - the middle pair of the row (columns 62 and 63), with the two pairs
       on either side left free
   * - weight bank m of lanes 0 and 1
     - 36
     - row 22, beside elements 2m and 2m + 1
   * - weight bank m of lane 2
     - 18
     - row 70, beside elements 2m and 2m + 1
   * - parameters and output bank of lane l
     - 9
     - beside the output unit, in row 22 for lane 0, row 46 for lane 1 and
       row 70 for lane 2
   * - tile buffer slice s, even and odd halves
     - 32
     - row 46, above the elements that take its 36 bits
   * - feature banks
     - 32
     - the middle of row 82
   * - SDRAM write and return FIFO RAMs
     - 4
     - the left end of row 46, beside the SDRAM pins
   * - host result FIFO RAMs
     - 2
     - the right end of row 70, beside the USB pins
   * - trace RAMs
     - 4
     - the right end of row 82

Each cell is found by its netlist name, and the script stops unless each
name matches exactly one cell and every RAM row has room. The interface
FIFO RAMs are bound before the tile buffer, so that they take the end
sites of their rows. The burst buffers of the weight DMA and the input DMA, four
RAMs, are left to the placer.

Reasons
=======

Element k of every lane takes the same column so that each bit of the
576-bit tile word runs straight down from its tile buffer slice to the three
lanes. The weight banks sit beside the elements they feed, so the 36 weight
read buses stay short. Without bound sites the placer spread each lane over
two multiplier rows and sent every engine bus across the middle of the die,
where router2 never cleared the overuse (run 001).

The output unit gathers the sums of all 36 elements of its lane, so it takes
a multiplier pair near the middle of its row. Lane 1's output unit settles
above its multipliers, pulled up by the element logic between its weight
RAMs in row 22 and its multipliers, and so lands in the rows of lane 0. With
both units on the middle pair and their banks in row 22 they met in one spot,
which the router never cleared (run 008). Parting them a sixth of the row
either way routed on one seed of two netlists only (runs 010, 012 and 014),
with the last overuse at lane 1's unit and then at lane 0's. Lane 1's banks
in row 46 moved that overuse to lane 0's unit (run 015). Lane 0's unit back
on the middle pair, with lane 1's a sixth right and its banks in row 46,
routed on all four seeds (run 018). The logic of the units of lanes 0 and 2
still settled about 15 columns left of their multipliers, pulled by the
output DMA, and lane 0's unit then held the core clock on some seeds. With
both units a sixth of the row left of the middle their banks and
multipliers sit among that logic. That lifted the core clock on two seeds
of four and left one unrouted, with its overuse at lane 0's unit (run 022).
With the retimed output unit and bridge it met every clock on the committed
seed, where the units on the middle pair missed the core clock by 0.06 ns
(run 024), but two other seeds did not route around lane 2's unit. With
the F(2,3) mode no seed routed (run 028) until the output unit read its
holding register at ten fixed elements of a register that turns, in place
of a select over all 1,440 bits (run 029).

Among evenly spread elements each output unit, 3,100 logic cells and 2,200
flops, packed at 80 to 99 % of the logic sites round it, where one seed of
four never cleared the overuse of lane 0's unit (run 039). Each lane now
leaves the two multiplier pairs on either side of its middle pair free of
elements, so the output units have about 27 columns without element logic.
Every layout with those free columns routed on all four seeds it ran. The
units of lanes 0 and 1 settle in those columns, above row 28. The middle of lane 2's band
belongs to the front end, which settles there between the tile buffer and
the feature banks, so lane 2's unit settles left of it, about column 25,
beside lane 2's left elements and below the bridge region. That spot held
the most overuse at router pass 10 on most seeds, and on one seed of four
the router cleared it only with detours of 6 to 8 ns inside the unit, so
the core clock fell to 38 MHz. With the unit's multipliers and RAMs at the
left end of its row the unit stayed there and one seed fell to 38 MHz
again. With them at the right end the unit's logic still stayed near column
28, so the unit spanned the die, and one seed missed the USB pin sample
phase by 0.09 ns. Holding the flops of each unit in a region of its free
columns packed the units instead, and the router stalled with 3,400
overused wires (run 041).

The router rips up the critical nets as well as the overused ones
(``--tmg-ripup``). Without it, single nets of the weight write address and
of the output DMA kept detours of 12 to 19 ns after the overuse had
cleared, and on the same placements of two seeds the core clock rose from
48.45 to 54.99 MHz and from 50.34 to 57.15 MHz with it (run 041).

The interface FIFO RAMs at the row ends pull the SDRAM logic to the left
edge and the host interface to the right edge, next to their pins. Region
constraints on the interface logic did the same but left the legaliser of the
static placer running for more than ten minutes (run 002). The trace RAMs at
the right end of row 82 pull the control block out of the band between the
tile buffer and lane 2, which was the last congested area of the first bound
placements (run 006). The interface FIFO RAMs are bound before the tile
buffer, because it would otherwise take the end sites of row 46
and leave the SDRAM write FIFO among its slices, where one read of the
FIFO's RAM routed in 5.55 ns of the 10 ns SDRAM cycle (run 041).

SDRAM reset region
==================

The reset and quiesce synchronizers of the SDRAM clock otherwise settle
beside the reset control in the middle of the die, and their outputs then
cross it within one 10 ns SDRAM cycle (run 010). A region in columns 2 to
16, rows 38 to 54, beside the SDRAM FIFO RAMs, holds their flops.

.. list-table:: Cells held in the SDRAM reset region
   :header-rows: 1

   * - Instance
     - Flops
   * - subsystem.resets.sdram_reset
     - 2
   * - subsystem.resets.quiesce_to_sdram
     - 2

The flops are selected by the instance path that synthesis records on each
flop in its ``scopename`` attribute. flow/synth.tcl keeps the hierarchy
through elaboration and flattens it with ``flatten -scopename``, so the path
survives the renaming of cells after their nets. The script stops unless it
finds exactly the two flops of each instance. An earlier rule chose flops by
name and clock net and took 78 flops at one commit where 4 were meant
(run 012).

Changing the floorplan
======================

Regions on the interface logic left the legaliser of the static placer
running for more than ten minutes (run 002); the bridge and control regions,
of 1,438 cells and 2,469 flops, placed in the usual time. New constraints
should still bind hard blocks where possible. A change to the names of the multipliers or RAMs in
the RTL stops the script with the pattern that no longer matches. A change
to the SDRAM synchronizer instances stops it with the counts it found.

Bridge link region
==================

The bridge arbitrates among the heads of the four request links and pops
one of them in the same cycle, so the receiving end of each link belongs
beside the bridge. Left to the placer, the receiving ends settled half way
between the DMA channels and the bridge, near column 75, and the worst core
paths crossed the die twice, from a link head to the grant near column 28
and back to the pop, with about 17 ns of routing (run 030). A region in
columns 2 to 34, rows 34 to 60, holds the receiving registers and buffers
of the six bridge links, and the arbitration follows them.

.. list-table:: Cells held in the bridge link region
   :header-rows: 1

   * - Links
     - Registers
   * - input_request_link, weight_request_link, output_request_link,
       host_request_link, output_write_link, host_write_link
     - enter_data, enter_valid, head_data, head_valid, buffer,
       read_pointer, write_pointer, stored, credit_leave

The cells are chosen by the names that synthesis gives them after those
registers, because the sending and receiving ends of a link share one
instance path. The script stops if it finds no receiving cell of a link,
and prints the count of each (1,438 cells in run 030). With the region the
placer's core estimate rose from 37.5 to 39.8 MHz to 47.5 to 51.9 MHz on the
same netlist, and two seeds of four met every clock. The region also fills
the area around the write FIFO, where one seed missed the SDRAM clock by
0.02 ns on a block RAM read.

Control block region
====================

The control block talks to the host interface above lane 2 and keeps its
trace RAMs in row 82. Left to the placer, its descriptor registers (the
shadow registers of the register domain and the sequencer's working copy)
settled between the two, in columns 83 to 99, rows 65 to 76, among lane 2's
weight banks in row 70, whose read and write buses use the same wires. At
router passes 20 and 30 of the three routed seeds of release 1.1 the block's
tiles held 22 to 37 % of the overuse with 7 % of the logic, and seed 4 never
cleared its last 77 overused wires there (run 032). A region in columns 92 to 124, rows 74 to 93, below the
weight banks and beside the trace RAMs, holds the block's flops.

.. list-table:: Flops held in the control block region
   :header-rows: 1

   * - Instance
     - Flops
   * - subsystem.control and every instance below it (registers, sequencer,
       counters, trace)
     - 2,469 at b77464a

The flops are chosen by the instance path in their ``scopename`` attribute,
as for the SDRAM reset region, and the block's logic follows them. The
script stops if it finds fewer than 2,000. With the region all four seeds of
the release 1.1 netlist routed, and seeds 3 and 4 met every clock (run 033).


USB data sample region
======================

Each D pin is sampled in a slice flop on the USB capture clock, because the
pin's I/O cell keeps its output and release registers on the usb clock
(Board interface timing). The routed path from the pad to that flop enters
the USB budget, and left to the placer the flops settled up to eight columns
from the pads among the port logic. A region of the four columns beside the
data pads, one row above and below them, holds the eight flops, found as the
flops that the data pads drive. The script stops unless it finds exactly
eight. On seeds 1, 3 and 4 of run 039 the D paths route in 0.57 to 1.37 ns.


Lane nets
=========

Each lane's region is the band of its multiplier row, with its weight
banks, its holding register and its output unit, and only a few buses of
the RTL are meant to cross from one lane's region to another's. After
routing, flow/lane_nets.py lists every core net with loads in more than one
lane and groups the nets by the registers that drive them through logic.
``make fpga-pnr`` and ``make fpga-seeds`` run it on each routed seed, and
flow/report.py fails a seed on a group with a driving register that the
table below does not name, or when the check left no result.

A load belongs to lane l when its cell belongs to the lane's slice
(elements, holding register and output unit) or to the lane's weight buffer,
by the instance path (scopename) of the cell. A cell without one, such as
a cell that nextpnr adds to a carry chain or a flop that synthesis merged,
takes the lane of the cells it drives, and only where those lie in several
lanes the lane in its name, since synthesis names a cell after a net of its
cone, which can belong to another lane. A driving
register is named by its instance path and, where a row gives them, the
registers of the ``always_ff`` block that loads it, read from the source
line that synthesis records on the flop.

.. list-table:: Nets with loads in more than one lane
   :header-rows: 1

   * - Driving instance
     - Registers
     - Reason
   * - ``subsystem.front.buffer``
     - ``read_data``
     - The tile word of 576 bits goes to all three lanes, element k of every
       lane taking the same 16 bits.
   * - ``subsystem.back.weights``
     -
     - The weight DMA writes the weight banks and parameters of every lane
       over one write bus of address, data and a write enable per lane.
   * - ``subsystem.back.writer``
     -
     - The output DMA reads the three output banks with one address and
       enable, and sends its count of written tiles to every output unit.
       These are the loop signals that keep their timing (Design review,
       G3).
   * - ``subsystem``
     - ``back_start``, ``back_abort``, ``back_config``
     - The layer start, abort and configuration enter the back end through
       one register, which reaches the abort clear of every lane and the
       start, abort and F(2,3) mode of every output unit. The configuration
       holds for the whole layer.
   * - ``subsystem.resets.core_reset``
     - ``rst_sync_n``
     - The core reset synchronizer clears the first register of every
       branch of the core reset tree, that of each lane among them
       (Clock and reset plan, Core reset tree).

Every other net with loads in two lanes fails the check, whatever its
routed delay, because it ties the placement of two lanes together. A
control that must reach several lanes leaves its block from one register
per lane, and synthesis must not merge those copies.
