=====================
Clock and reset plan
=====================

The FPGA image has five clocks. Four come from one PLL fed by the 25 MHz
board oscillator, and the fifth is the USB clock that the FIFO chip drives.
The behaviour of each clock domain and of each reset is given in the
specification (Clocks and resets). This document gives how the FPGA image
builds them, where each reset is synchronized, and the order in which the
domains leave reset.

Clocks
======

.. list-table:: Clock nets of the image
   :header-rows: 1

   * - Net
     - Source
     - Frequency
     - Used by
   * - ``clk_sdram``
     - PLL CLKOP, also the PLL feedback
     - 100 MHz
     - SDRAM controller, SDRAM side of the bridge FIFOs, SDRAM I/O registers
   * - ``clk_sdram_forward``
     - PLL CLKOS3, late by one and five eighths VCO periods
     - 100 MHz
     - only the output DDR cell of the ``sdram_clk`` pin
   * - ``clk_core``
     - PLL CLKOS
     - 50 MHz
     - engine, bridge, core side of every FIFO, layer sequencer, counters,
       trace
   * - ``clk_register_source``
     - PLL CLKOS2
     - 25 MHz
     - register block, through the clock divider wrapper
   * - ``clk_usb``
     - pin H25 (PCLKT3_0), from the FIFO chip's CLKOUT, no PLL
     - 60 MHz
     - USB port, usb side of the host FIFOs, USB I/O registers

The PLL's input, VCO and dividers are listed in the Pin plan, which
flow/pin_plan.py checks against npu_fpga_top.

CLKOP, CLKOS and CLKOS2 have the same phase settings, so the rising
edges of the 100, 50 and 25 MHz clocks line up. The core and register paths
are then single core cycles, qualified by the divider's phase signal as in
silicon, and the core and SDRAM paths cross only through the bridge FIFOs.
CLKOS3 drives no flop of the fabric. Its phase is derived in SDRAM interface
timing.

The silicon register clock is a divide-by-two of the core clock. The FPGA
version of the ``clock_divider`` wrapper passes the PLL's 25 MHz output
through instead, and derives the core-domain phase signal from a toggle of
the register domain sampled by the core. The behavioral version divides the
core clock itself. Both versions give the same phase signal, so the two
wrapper sets give identical core-domain traces. The ``clock_gate`` wrapper of
each lane passes the clock unchanged in the FPGA version and returns its
enable as a clock enable, so the lanes run on ``clk_core`` with a clock
enable.

The USB clock stops while the cable is pulled. Nothing but the usb domain
runs on it, and the loss is detected in the register domain, so the rest of
the image never waits on it.

Clock delays after routing
==========================

nextpnr times every clock as ideal, so its reports give no delay from a
clock source to the clock pins. The post-route script flow/route_delays.py
traces every clock pin of the routed image back to its source, the PLL
output pin or the USB clock pad, and writes the least and the greatest
delay of each pin into the run's route_delays.json. The place-and-route
report reads them and fails the run when a clock pin of a global clock was
not traced, or when the core, register or USB clock has no delays.

nextpnr routes a global clock in pieces. The branch wire of a tile, the tap
that drives the branch, the spine that drives the tap and the quadrant clock
that drives the spine are fixed connections of the primary clock network,
so the router binds them to the net with no pip between them. The script
joins the pieces through the tap, spine and quadrant table of the Trellis
database for the device and counts each join as zero, as nextpnr does.

The delays are those of the timing model that nextpnr uses. An input clock
pad adds the PAD to PADDI delay of its I/O type from the Trellis timing
database of speed grade 7, 0.956 to 1.055 ns for LVCMOS33. The DCC buffer
adds nothing. The database has no delay class for the pips of the primary
clock network, so nextpnr gives each of them its default of 50 ps. The
figures therefore leave out the buffers of the clock network and are least
delays, not silicon figures.

.. list-table:: Clock delays of release 1.0, seed 1 (ns from the source)
   :header-rows: 1

   * - Clock
     - Source
     - Clock pins
     - Least
     - Greatest
     - Path
   * - ``clk_core``
     - PLL CLKOS
     - 32,428
     - 0.400
     - 0.486
     - three pips to its DCC on the top edge, two to the quadrant clock, one
       each at the spine and the tap, then two or three in the tile
   * - ``clk_register_source``
     - PLL CLKOS2
     - 521
     - 0.427
     - 0.486
     - as ``clk_core``
   * - ``clk_sdram``
     - PLL CLKOP
     - 762
     - 0.400
     - 0.486
     - as ``clk_core``
   * - ``clk_usb``, the 13 USB I/O registers
     - pad H25
     - 13
     - 1.506
     - 1.605
     - pad buffer, five pips to its DCC on the right edge, two to the
       quadrant clock, one each at the spine and the tap, then two in the
       I/O tile
   * - ``clk_usb``, every pin
     - pad H25
     - 753
     - 1.456
     - 1.641
     - as above

The figures were taken from the routed netlist of seed 1 of the release 1.0
run (runs/025-release-1.0, RTL of 3d991c8), which was read back into
nextpnr and traced by the same script (``nextpnr-ecp5 --json routed.json
--run flow/route_delays.py``). The routed data delays that it wrote equal
those that the run itself had written. Seed 4 gives the same clock delays.

Two checks use the figures. The report adds the clock skew of each register
and core path to its hold bound, as the specification gives it (Clock
crossings). On seeds 1 and 4 every such path ends on a slice flop, where the
capturing clock is at most 0.009 ns later than the launching clock, and the
least margin is 0.23 ns on seed 1 and 0.35 ns on seed 4. The least delay to
the USB I/O registers is the least t_ck of the USB input budget in Board
interface timing, which the report computes for every routed run.

Resets
======

Power-on reset is the board reset pin combined with PLL lock. Its release
passes a 25 MHz flop and then a core flop in npu_fpga_top, so it ends in a
core cycle that is followed by a register clock edge. From there
``reset_control`` (instance ``subsystem.resets``) asserts every domain reset
asynchronously and releases it through a two-stage synchronizer in that
domain.

.. list-table:: Reset synchronizers in subsystem.resets
   :header-rows: 1

   * - Instance
     - Clock
     - Output
     - Asserted by
   * - ``divider_reset``
     - core
     - ``rst_divider_n``
     - power-on only
   * - ``register_reset``
     - register
     - ``rst_register_n``
     - power-on
   * - ``core_reset``
     - core
     - ``rst_core_n``
     - power-on, core soft reset hold
   * - ``sdram_reset``
     - sdram
     - ``rst_sdram_n``
     - power-on, SDRAM soft reset hold
   * - ``usb_reset``
     - usb
     - ``rst_usb_n``
     - power-on, USB clock watchdog
   * - ``usb_power_on``
     - usb
     - reset of the USB activity toggle
     - power-on only

The soft resets and the watchdog run in the register domain. A core soft
reset first asks the bridge to drain, through a level synchronizer into the
core domain, waits for the drained level to come back, then holds the core
reset for four register cycles and allows two more for its release before
STATUS shows the core out of reset. The SDRAM soft reset follows the same
sequence with the controller's quiesce and quiet levels. The watchdog counts
register cycles without a change of the USB activity toggle and holds the
usb reset after 16 of them, until the toggle moves again.

Every dual-clock FIFO takes the resets of both of its sides. Either reset
clears both pointers and their synchronized copies, and both ports stay not
ready until both sides are out of reset. The host interface bridges these
reset states between its three domains with its own two-stage synchronizers
(``host_ready_sync``).

At power-on the domains leave reset in this order: the divider and the core
in the same core cycle, the register domain at the next register edge, then
the SDRAM and usb domains within two cycles of their own clocks, the usb
domain only while the USB clock runs. The SDRAM controller then initializes
the SDRAM, and STATUS shows SDRAM ready when it is done.

A reset assertion is never timed against a clock edge. Each one is safe
because every flop it reaches is released through the synchronizer of its
own domain, and every port whose logic it resets stays not ready until the
release, as the testbench checks with its reset assertions.
