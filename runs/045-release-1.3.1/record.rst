Release 1.3.1
=============

The targets of ``make -k full`` ran at e11719b in a fresh clone with an
empty build folder, as six make invocations in that clone: ``make -k
test`` first, then side by side the simulation targets with both boundary
fault lists in one invocation (model-target-cases, tb-test-random,
tb-test-behavioral, tb-compare, tb-icarus, tb-target, coverage,
netlist-smoke, counter-fault, reset-assertion-faults, reset-tree,
boundary-faults, link-assertion-faults), control-faults, front-faults with
back-faults, host-faults with memory-faults, and fpga-seeds. tb-test-random
and link-assertion-faults, which both write the stress folder, ran in the
same invocation, so the rule ran once and the race of the release 1.3 run
did not recur. Every invocation but fpga-seeds ended with status 0, the
longest, control-faults, in 3,599 s. The build folder held 16 GB at the
end of the run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - test (CI command)
     - passed in 979 s; 103 of 103 cases, control bench 2,842 checks with
       each wrapper set, planted faults 4 of 4, crossing checks 102 first
       flops and 0 foreign-reset samplers, both planted netlist faults
       caught
   * - tb-test-behavioral, tb-compare
     - 103 of 103, core-domain traces identical
   * - tb-test-random
     - 103 of 103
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
     - 49 of 49; 55 faults with no problem; 67 faults, none missed, 2 listed
       as equivalent
   * - fpga-seeds
     - seeds 1 (committed), 3 and 4 meet every clock, hold and crossing;
       seed 2 does not route; the lane net check fails on eleven unnamed
       groups, so the target fails

The seed figures equal those of runs/044-counting-window-four-seeds, which
routed the same netlist (synthesis folder a85fb3f2aea32389) with the same
options in the development checkout; the report lines of both runs are
identical. The report ends::

   seeds met: 1, 3, 4
   report: lane net check fails on seeds 1, 3, 4

ecppack packed seed 1 into 1,495,626 bytes. The bitstream was not loaded on
a device. ``.ci/run`` passed in 1,158 s in a clean clone of bc1ad2c,
which adds only this record, run 044 and the README to e11719b.
