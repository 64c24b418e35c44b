Unit regions
============

A floorplan that gives every unit a region was tried on the release 1.2
netlist and on the netlist of 3f758fe. change.patch is its ``git diff``
against 3f758fe, and release-1.2-netlist.patch the later version of the same
scripts against release 1.2 (2cdbb8c), with the tile buffer RAMs in row 70
and lane 2's weight banks in row 46. flow/floorplan.py holds the flops of each unit in its
region by instance path (``scopename``, or the instance path in the cell
name for flops that synthesis left without one) and stops when a region's
count differs from the unit's count in the synthesized netlist, which
flow/unit_flops.py takes before nextpnr runs; flow/lane_nets.py lists every
core net with loads in more than one lane region with its routed delay;
flow/placement_png.py outlines the regions. It was not adopted.

.. list-table:: Regions at 3f758fe
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Logic cells
     - Flops held
   * - lane 0 with its weight banks and output unit
     - 2 to 124
     - 2 to 19
     - 16,728
     - 7,575
   * - lane 1
     - 2 to 124
     - 20 to 40
     - 12,792
     - 7,577
   * - memory system and bridge links
     - 2 to 34
     - 35 to 49
     - 3,696
     - 1,697
   * - back end control
     - 35 to 91
     - 35 to 49
     - 6,384
     - 2,360
   * - host interface
     - 92 to 124
     - 35 to 49
     - 3,696
     - 1,135
   * - lane 2
     - 2 to 124
     - 44 to 69
     - 15,744
     - 7,574
   * - tile buffer
     - 2 to 124
     - 67 to 73
     - 5,904
     - 593
   * - front end
     - 2 to 91
     - 67 to 93
     - 13,680
     - 4,520
   * - control block
     - 92 to 124
     - 74 to 93
     - 5,016
     - 2,504

Every count check passed. ``make fpga-seeds`` with these regions:

.. list-table:: Core clock, MHz
   :header-rows: 1

   * - Seed
     - Release 1.2 netlist
     - 3f758fe netlist
   * - 1
     - 52.95, every clock met
     - 56.89, every clock met (1,009 s)
   * - 2
     - did not converge in 2,400 s
     - did not converge, 5,740 overused wires at pass 533
   * - 3
     - 47.47, core missed
     - did not converge, 9,451 overused wires at pass 315
   * - 4
     - did not converge in 2,400 s
     - did not converge, 6,620 overused wires at pass 244

Seed 1 of 3f758fe gave the best core figure of any run, but three seeds of
four did not route, against none on the floorplan of release 1.2 with the
same netlist (runs/039-margin-rtl-four-seeds). The router's heat maps
(``flow/congestion.py --pass 200``) put the overuse on the output units::

   seed 2: overuse by unit placed on the tile: output units 69%, control 17%, lanes 7%, front end 3%
           15.5%  subsystem.back.slice[1].unit.row_out*
   seed 4: overuse by unit placed on the tile: output units 56%, back control 17%, lanes 16%, front end 1%, resets 1%
           17.8%  subsystem.back.slice[2].unit.partial**

Each lane's region holds its output unit, whose 2,300 LUT4 cells and
partial-sum buses pack into the lane's band beside 36 multipliers and the
weight read buses. The front end's region has 13,680 logic cells for about
14,000 cells of logic, so its logic spills out of the box that holds its
flops. The seed 2 failure of run 039 also lies on an output unit (lane 0's,
``subsystem.back.slice[0].unit.partial``), so the next floorplan should
give the output units room of their own before it bounds the lanes.

The lane net check ran on the routed seed 1 of 3f758fe and found 1,796
nets with loads in more than one lane region, from 97 groups of driving
registers. Besides the weight write bus and the tile word, which are
expected, the longest are the back end's entering registers of the layer
start, configuration and abort (1,407 loads in all three lanes, 10.465 ns),
the weight DMA's state (10.485 ns), the back end control's reset branch
(1,546 loads, 10.082 ns) and the output DMA's ``read_half`` (9.410 ns)::

    nets  loads  lanes   delay  driving registers
      16    537  0,1,2  10.485  NOT NAMED subsystem.back.weights (channel, consume_base, ...)
      12   1407  0,1,2  10.465  NOT NAMED subsystem (back_abort, back_config, back_start)
       2   1546  0,1,2  10.082  NOT NAMED subsystem.back.reset_branch (rst_split_n)
     648   1944  0,1,2   7.861  subsystem.back.weights (record)
     576   1728  0,1,2   7.358  subsystem.front.buffer (read_data)

On the release 1.2 netlist the later version routed seeds 1 and 3 (52.95
and 47.47 MHz, seed 3 missing the core clock on lane 2's output unit,
``partial`` to ``transformed``, 21.07 ns with 18.18 ns of routing); seeds 2
and 4 were stopped at 2,400 s with 14,402 and 9,190 overused wires. Every
region's fill from the placed design was below 80 %, the tile buffer rows
the fullest at 77 to 79 %. Seven layouts were routed, and in every one the
last overuse lay on lane 2's output unit.

Each new check was seen to fail: the flop count check stopped nextpnr on a
region table without the name fallback (lane 2 held 6,079 of 7,526 flops),
on a count raised by one flop, on the old bridge name patterns (593 of 628
receiving flops), on a table without the host interface and on a link
process whose registers could not be read; the lane net check failed on all
four routed seeds of release 1.2 with the lane control's stage registers
unnamed, ``s6.first`` among them (4,320 adder inputs, 16.08 ns on seed 1);
the report failed a seed whose tile buffer sites were cut to 1,500 (95.9 %
fill) and refused a seed without a lane net result.

.. image:: placement.png
   :alt: placement of seed 1 at 3f758fe with the unit regions outlined
