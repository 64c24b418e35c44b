Core reset tree
===============

At release 1.2 the core reset synchronizer drove all 9,251 reset inputs of
the core domain over one fabric net, and on one seed of
runs/034-lane-row-copies its release was the worst core path, 23.428 ns
with 22.404 ns of routing. The synchronizer now drives one first-level
register in each of the nine regions of the floorplan, each of which drives
one to four second-level registers inside the same hierarchy, and those
drive the region's reset inputs (Clock and reset plan, Core reset tree).
Every core flop behind the tree leaves reset two core cycles after the
synchronizer. STATUS clears its core-in-reset bit from a release flag that
every branch returns, at power-on as after a soft reset. The datapath flops
of the input transforms, the tile buffer's read data, the output units'
requantization parameters and the trace records lost their reset.

Synthesis merged every branch into one flop per level when the keep
attribute was taken off the branch registers: ``flow/reset_tree.py`` on that
netlist found no first-level register in eight of the nine branches and one
second-level register with 6,339 reset inputs, and failed. With the keep on
each register's process all 32 registers of the tree survive.

``make reset-tree`` on the synthesis of this RTL, second-level registers
only, with the instance paths of most of their loads::

   subsystem.back.slice[0].reset_branch     second level               88  output unit
   subsystem.back.slice[1].reset_branch     second level               88  output unit
   subsystem.back.slice[2].reset_branch     second level               88  output unit
   subsystem.front.reset_branch             second level              958  tile fetch
   subsystem.front.reset_branch             second level              841  input DMA
   subsystem.front.reset_branch             second level              656  feature banks
   subsystem.front.reset_branch             second level              205  entering registers, tags, transforms
   subsystem.front.buffer.reset_branch      second level               14  tile buffer
   subsystem.back.reset_branch              second level              793  weight and output DMA
   subsystem.back.reset_branch              second level              699  lane control, entering registers
   subsystem.memory.reset_branch            second level              223  bridge, the six links
   subsystem.host.reset_branch              second level               69  host memory channel
   subsystem.control.reset_branch           second level              901  sequencer
   subsystem.control.reset_branch           second level              721  counters, trace
   32 tree flops in 9 branches, 6344 reset inputs below the second level
   reset tree PASS

The synchronizer output now reaches 12 reset inputs, the nine first-level
registers and three flops of the reset control.

.. list-table:: Synthesis against release 1.2 (3a92789350a39359)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Reset tree
   * - LUT4 (report's count)
     - 47,751
     - 47,831
   * - FF
     - 35,375
     - 35,445
   * - FF with an LSR input
     - 11,025
     - 8,147
   * - FF with an asynchronous reset
     - 10,602
     - 7,724
   * - LSR nets
     - 32
     - 55
   * - largest LSR net
     - 9,251 (core synchronizer)
     - 958 (front end, tile fetch)

The 70 added flops are the 32 registers of the tree, the release flag and
its two synchronizer flops, a few flops that synthesis had merged while they
shared one reset (the link clear registers among them), and 30 in the trace
capture, whose records synthesis maps differently without a reset; those 30
were not traced bit by bit.

Simulation, with the tree in the RTL:

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Result
   * - lint, front, back, memory, host, control, boundary and reset benches
     - pass
   * - short and stress cases, FPGA and behavioral wrapper sets
     - 99 of 99 each, every counter equal to the schedule model, core-domain
       traces of the two sets identical
   * - core-domain trace against release 1.2
     - every line equal except 231 lines of the command queue, the link
       clear and SDRAM ready as the core sees them after a reset, each
       exactly two core cycles later
   * - the same cases with every flop random at time zero (make
       tb-test-random)
     - 99 of 99 with seed 1 and with seed 2
   * - four-state Icarus run
     - CASE PASS, 0 unknown outputs
   * - smoke test on the synthesized netlist
     - odd_5x7 passes, 9,597 core cycles, 0 unknown outputs
   * - reset assertion faults
     - 10 of 10 caught, three of them new: the bridge's and the host
       interface's branch one level short, and STATUS cleared without the
       release flag
   * - link assertion faults
     - 3 of 3 caught

The first random-initial run failed every case at the first core edge,
where the testbench's tap checker took a random layer start from before the
power-on reset. The checker now counts starts only after the core reset
has been seen. A copy of the RTL in which the bridge's outstanding-request
head pointer, which is read before it is written, lost its reset passed
odd_5x7, cin64 and f23_cin64_cout13 with zero initial values and failed
all three with random ones (seed 1), each with an SDRAM read of the output
that never completed; the core soft reset stress case failed both ways.

Seed 3 was placed and routed once on this synthesis with the floorplan of
release 1.2. Every crossing matched its row, the new level synchronizer of
the release flag at 1.52 ns. The core clock missed, 46.77 MHz against
53.06 MHz at release 1.2, on paths from the back end control to lane 2's
holding register, 21.381 ns with 19.188 ns of routing, not on the reset.
The root net of the tree routed in 4.99 ns at most and the second-level
nets in 8.51 ns at most (793 loads), against 22.404 ns of routing for the
single net of runs/034-lane-row-copies.

Not run: the full-length layers, coverage, the unit fault lists other than
a few entries of each on the files whose lists changed, the planted faults
of tests/faults.tsv, and seeds 1, 2 and 4.
