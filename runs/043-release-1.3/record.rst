Release 1.3
===========

The targets of ``make -k full`` ran at 06923e7 in a fresh clone with an
empty build folder. To finish within the session they ran as four make
invocations in that clone rather than one: ``make -k test`` first, then
side by side the simulation targets (model-target-cases, tb-test-random,
tb-test-behavioral, tb-compare, tb-icarus, tb-target, coverage,
netlist-smoke, counter-fault, reset-assertion-faults, reset-tree), the
planted-fault lists (boundary-faults, link-assertion-faults, front-faults,
back-faults, control-faults, host-faults, memory-faults) and fpga-seeds.

tb-test-random failed with a missing stress case file, because
link-assertion-faults, which also depends on tb-stress-cases, deleted and
wrote the stress folder again while the random run read it. One make
invocation runs that rule once, so ``make full`` itself does not meet this.
tb-test-random ran again alone in the same clone once link-assertion-faults
had ended and passed 103 of 103. tb-test-behavioral and tb-compare ran
in the same window, passed, and were not run again.

The invocation of the fault lists was stopped after control-faults had
started, to run host-faults with six jobs in place of two
(``python3 tb/unit/host/plant_faults.py --build build/host/faults --jobs 6``,
the command of the target with its job count raised) and ``make
memory-faults`` side by side with it. control-faults went on to its end.
The build folder held 16 GB at the end of the run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - test (CI command)
     - passed in 999 s; 103 of 103 cases, planted faults 4 of 4, crossing
       checks 102 first flops and 0 foreign-reset samplers, both planted
       netlist faults caught
   * - tb-test-behavioral, tb-compare
     - 103 of 103, core-domain traces identical
   * - tb-test-random
     - 103 of 103 (second run, see above)
   * - tb-target
     - 56x56 344,816 cycles (limit 380,000); resident 28x28 86.57 % busy
       in 9,660 cycles (floor 80 %); 7x7 F(2,3) 139,384 against F(4,3)
       268,756, ratio 0.519 (bar 0.60); resident 28x28 F(2,3) 25,227 cycles
   * - tb-icarus
     - CASE PASS
   * - coverage
     - 98.7 % of rtl/ lines (3,344 of 3,387)
   * - netlist-smoke
     - 9,677 core cycles, 0 unknown outputs
   * - counter-fault
     - every planted counter and model fault fails the comparison
   * - reset-assertion-faults, reset-tree
     - 10 of 10 caught; 32 tree registers in 9 branches
   * - boundary-faults, link-assertion-faults
     - 13 of 13, 3 of 3
   * - front-faults, back-faults
     - 49 of 49, 57 of 57
   * - control-faults, host-faults, memory-faults
     - 47 of 47; 55 faults with no problem; 67 faults, none missed, 2 listed
       as equivalent
   * - fpga-seeds
     - seed 1 (committed) and seed 4 meet every clock, hold and crossing;
       seed 2 misses the USB D setup bound; seed 3 does not route; the lane
       net check fails on five unnamed groups, so the target fails

.. list-table:: Seeds, MHz
   :header-rows: 1

   * - Seed
     - Core (50)
     - SDRAM (100)
     - USB (60)
     - Register (25)
     - Verdict
   * - 1 (committed)
     - 58.29
     - 114.61
     - 62.08
     - 77.45
     - met
   * - 2
     - 56.35
     - 101.87
     - 63.88
     - 84.93
     - USB D setup 0.39 ns, below 0.5 ns
   * - 3
     - did not route
     -
     -
     -
     - 261 overused wires at pass 40, 5,252 at pass 104
   * - 4
     - 51.75
     - 108.17
     - 65.77
     - 78.19
     - met

The figures of every seed equal those of run 042, which routed the same
netlist with the same options in the development checkout. The report
ends::

   seeds met: 1, 4
   report: lane net check fails on seeds 1, 2, 4

The USB budget of seed 1 gives 0.69 ns of output setup, 2.08 ns for RXF#
and TXE# and 0.73 ns for D. ecppack packed seed 1 into 1,495,774 bytes.
The bitstream was not loaded on a device.
