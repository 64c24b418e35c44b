Output units of lanes 0 and 1 apart: first routed image
=======================================================

Run 008 left the last overuse where the output units of lanes 0 and 1 meet,
above lane 1's multipliers and around the middle of row 22, which holds the
parameter and output bank RAMs of both units. The floorplan now gives the
output unit of lane 0 the multiplier pair a sixth of the row left of the
middle and that of lane 1 the pair a sixth right of it, with their RAMs in
row 22 beside each. Lane 2 keeps the middle pair. The elements of lane 1
shift by at most one site against those of lane 0, and every other binding
is that of run 008. The unit logic of lane 0 then settled in columns 14 to
60 and that of lane 1 in columns 56 to 90.

The design was placed with the static placer (seed 1) and routed in two
steps. The placed netlist is reloaded for routing, and the reload loses the
derived clock constraints (every clock then shows a 12 MHz target), so the
first routing ran against that default. It converged in 80 router2 passes.
The routed netlist was then loaded again with the four clock constraints
set by a pre-route script, and router2 repaired the routing against them,
converging again in 193 passes. All figures below are from that second run.
The bel of every one of the 79,571 cells is the same after both loads as in
the placed netlist. nextpnr ends with an error because two clocks miss
their targets, after writing the report, the routed netlist and the
configuration. No run used ``--timing-allow-fail``.

Result
------

============  =======  ==========  ==============
figure        target   placement   routed
============  =======  ==========  ==============
core          50 MHz   38.86 MHz   43.22 MHz
sdram         100 MHz  69.58 MHz   98.81 MHz
usb           60 MHz   80.33 MHz   74.88 MHz
register      25 MHz   111.98 MHz  74.97 MHz
TRELLIS_COMB  83,640               45,764 (54.7%)
TRELLIS_FF    83,640               33,253 (39.8%)
DP16KD        208                  141 (67.8%)
MULT18X18D    156                  114 (73.1%)
============  =======  ==========  ==============

==============  ==========  =========  =========
figure          run 006     run 008    this run
==============  ==========  =========  =========
least overuse   448 to 471  21         0
core estimate   43.37 MHz   40.89 MHz  38.86 MHz
sdram estimate  80.75 MHz   79.66 MHz  69.58 MHz
==============  ==========  =========  =========

The core path runs in the tile fetch of the front end, seventeen levels
from the bank pair register through the bank read enables and the
``issue`` and ``last_pair`` logic to the row valid enable, spread over
columns 48 to 75 and rows 76 to 85::

    Source subsystem.front.fetch.pair_TRELLIS_FF_Q_7.Q
    Sink   subsystem.front.fetch.row_valid_TRELLIS_FF_Q_1.CE
    4.00 ns logic, 19.14 ns routing

The SDRAM path is the reset synchronizer of the SDRAM clock, which sits
beside the reset control at column 102, so its output crosses the die to
the controller and on to the SDRAM side of the quiesce synchronizer at
column 58::

    Source subsystem.resets.sdram_reset.first_TRELLIS_FF_DI.Q
    routing  5.57  6.03 ... (to 5,45)
    routing  3.53  9.76 Net ..._LUT4_D_Z (5,45) -> (58,49)
    Sink   subsystem.resets.quiesce_to_sdram.first_TRELLIS_FF_Q.LSR
    1.02 ns logic, 9.10 ns routing

flow/report.py (pnr) passes every Gray pointer bit, the longest 2.11 ns
(write pointer of the SDRAM write FIFO, core to sdram, bound 10 ns). The
longest phase-qualified connection runs from the register clock to the
core clock, 253 connections with the longest route 4.30 ns. It fails the
run only on the two clocks above. During the first routing the last overuse
sat in the control block (columns 100 to 119, rows 70 to 79) on
``sdram_ready_synchronizer``, ``trace.record_data`` and ``shadow``, and it
cleared there.

Unchecked: hold. nextpnr 0.11 prints no hold analysis for this design and
report.json holds none. The two-step routing is not the make flow, which
routes once with the constraints from the start (see run 012). No
bitstream was packed with ecppack.
