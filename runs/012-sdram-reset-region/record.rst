SDRAM reset synchronizers beside the SDRAM logic
================================================

The routed SDRAM path of run 010 starts at the reset synchronizer of the
SDRAM clock, which the placer put beside the reset control at column 102,
and crosses the die to the controller at column 5 and back to the quiesce
synchronizer at column 58, 9.10 ns of routing in a 10 ns cycle. The same
path explains why the SDRAM placement estimate has failed since run 006,
when the trace RAMs pulled the control block and the reset control to the
right. The floorplan of run 010 now also puts a region in columns 2 to 16,
rows 38 to 54, beside the SDRAM FIFO RAMs, and constrains to it every flop
of the reset control clocked by the SDRAM clock, four flops named after the
SDRAM reset and the quiesce synchronizers. So few
constrained cells do not slow the legaliser (run 002).

This run was routed once, with the four clock constraints set by a pre-route
script from the start, so router2 worked against the real targets throughout
as in the make flow (seed 1, static placer, router2).

Result
------

The SDRAM placement estimate passes for the first time since run 005, and
routing converged in 71 passes with the constraints in force. The routed
SDRAM figure is lower than in run 010, because its limit is now a path inside
the SDRAM controller (from ``initialized`` through twelve levels within
columns 2 to 6, rows 44 to 49, 2.75 ns logic and 8.26 ns routing). The same
controller path limited run 011 at 89.24 MHz, so this is a property of the
controller logic, not of the reset placement. The core path now runs from the
tile fetch's ``column_phase`` register through the bank read enables to the
control block at column 115 and back to the fetch at column 59
(3.58 ns logic, 18.83 ns routing).

=====================  =======  ==========  ==========
figure                 target   run 010     this run
=====================  =======  ==========  ==========
core                   50 MHz   43.22 MHz   44.62 MHz
sdram                  100 MHz  98.81 MHz   90.83 MHz
usb                    60 MHz   74.88 MHz   68.91 MHz
register               25 MHz   74.97 MHz   70.21 MHz
sdram estimate         100 MHz  69.58 MHz   106.02 MHz
core estimate          50 MHz   38.86 MHz   37.22 MHz
router2 passes                  80 and 193  71
longest Gray bit path           2.11 ns     1.92 ns
=====================  =======  ==========  ==========

Report lines::

    ERROR: Max frequency for clock           '$glbnet$clk_sdram': 90.83 MHz (FAIL at 100.00 MHz)
    ERROR: Max frequency for clock            '$glbnet$clk_core': 44.62 MHz (FAIL at 50.00 MHz)
    Info: Max frequency for clock '$glbnet$clk_register_source': 70.21 MHz (PASS at 25.00 MHz)
    Info: Max frequency for clock   '$glbnet$subsystem.clk_usb': 68.91 MHz (PASS at 60.00 MHz)

flow/report.py passes all 72 Gray pointer bits (longest 1.92 ns, core to
usb, bound 16.67 ns) and fails the run on the core and SDRAM clocks. The
longest core to SDRAM delay grew to 5.81 ns, from the core reset
synchronizer to the asynchronous reset of the return FIFO's write reset
synchronizer, a reset assertion that is not timed against a clock edge.

Make flow
---------

The same floorplan was then run through ``make fpga-pnr SEED=1``, one
nextpnr process from the synthesized netlist with the derived constraints,
as the release flow runs it. The placement estimates are identical to the
run above, so the placement is the same. Routing took longer (137 router2
passes, 412 s) and converged, and the whole run took 995 s. nextpnr and
make end with an error on the two failing clocks, after flow/report.py has
printed the report. The critical paths are the two described above.

========  =======  =========
figure    target   make flow
========  =======  =========
core      50 MHz   46.62 MHz
sdram     100 MHz  91.36 MHz
usb       60 MHz   64.25 MHz
register  25 MHz   88.44 MHz
========  =======  =========

The same make run with seed 2 did not converge. Router2 came down to 214
overused wires at pass 50 and then rose to 1,175 by pass 116, where it was
stopped, so the floorplan of runs 010 and 012 routes on seed 1 only so far.
That run had no heat map, so where its overuse sat is not known.

The floorplan was also run through the make flow on the later head
(commit 9b7f969, with changes in the host interface and the memory system),
seed 1. There the region held 78 flops instead of 4, because synthesis named
74 flops of the SDRAM controller after the quiesce synchronizer's net. The
placement estimates were core 42.08, sdram 107.78, usb 92.76 and register
92.19 MHz. Router2 came down to 144 overused wires at pass 68 and rose to
474 by pass 121, where it was stopped. The name match of the region needs a
firmer rule, and routing the image is not yet reliable across seeds and
netlists.

Unchecked: hold, as in run 010. ecppack was not reached, because make stops
at the timing failure.
