=====================
Clock and reset plan
=====================

The FPGA image has seven clock nets from two PLLs. Four come from the upper
left PLL, the core PLL, fed by the 25 MHz board oscillator. The other three
come from the lower right PLL, the USB PLL, which locks to the 60 MHz clock
that the USB FIFO chip drives. The behaviour of each clock domain and of each reset is given in the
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
     - core PLL CLKOP, also its feedback
     - 100 MHz
     - SDRAM controller, SDRAM side of the bridge FIFOs, SDRAM I/O registers
   * - ``clk_sdram_forward``
     - core PLL CLKOS3, late by one and five eighths VCO periods
     - 100 MHz
     - only the output DDR cell of the ``sdram_clk`` pin
   * - ``clk_core``
     - core PLL CLKOS
     - 50 MHz
     - engine, bridge, core side of every FIFO, layer sequencer, counters,
       trace
   * - ``clk_register_source``
     - core PLL CLKOS2
     - 25 MHz
     - register block, through the clock divider wrapper
   * - ``clk_usb``
     - USB PLL CLKOS, 2.083 ns after CLKOP
     - 60 MHz
     - USB port, usb side of the host FIFOs, USB output I/O registers
   * - ``clk_usb_capture``
     - USB PLL CLKOS2, 11.875 ns after CLKOP
     - 60 MHz
     - only the USB port's samples of RXF# and TXE# in I/O registers and of
       D in slice flops
   * - ``clk_usb_feedback``
     - USB PLL CLKOP, through the clock buffer ``usb_feedback_buffer``
     - 60 MHz
     - only CLKFB of the USB PLL

The inputs, VCOs and dividers of both PLLs are listed in the Pin plan,
which flow/pin_plan.py checks against npu_fpga_top.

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

The FIFO chip's CLKOUT enters on H25 and reaches the USB PLL's reference
input by a dedicated path. CLKOP returns to CLKFB through a buffer of the
primary clock network, so the PLL takes out the network delay that CLKOS
and CLKOS2 also see, and they lag CLKOP by the phases that Board interface
timing derives for the USB budget. CLKOS launches the port's outputs and
runs the usb domain. CLKOS2 samples the port's inputs between two CLKOS
edges, where silicon samples them on the falling edge of its usb clock.
nextpnr would place the PLL at the upper right, which it finds nearer to H25
but can reach only through the fabric, so npu_fpga_top places it at the
lower right by its BEL attribute. nextpnr also keeps a feedback input off
the clock network that it builds for a net, so the feedback buffer is
instantiated in npu_fpga_top.

While the cable is pulled CLKOUT stops and the USB PLL loses lock. The usb
and capture clocks then run on from the PLL's idle VCO, unrelated to the
chip. Nothing but the usb domain runs on them, and the lock holds that
domain in reset, so the rest of the image never waits on it.

Clock delays after routing
==========================

nextpnr times every clock as ideal, so its reports give no delay from a
clock source to the clock pins. The post-route script flow/route_delays.py
traces every clock pin of the routed image back to its source, a PLL output
pin or a clock pad, and writes the least and the greatest delay of each pin
into the run's route_delays.json. For a PLL fed from a pad it also writes
the delay of the reference path, the pad buffer and the route to CLKI. The place-and-route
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

The usb rows above are those of release 1.0, where the port ran on CLKOUT
without a PLL. With the USB PLL the usb clock starts at a PLL output like
the others, and the report also reads the feedback clock and the reference
path of the PLL.

.. list-table:: USB PLL delays, seed 3 (ns from the source)
   :header-rows: 1

   * - Clock
     - Source
     - Clock pins
     - Least
     - Greatest
     - Path
   * - ``clk_usb``, the 11 USB output I/O registers
     - USB PLL CLKOS
     - 11
     - 0.450
     - 0.450
     - three pips to its DCC on the right edge, two to the quadrant clock,
       one each at the spine and the tap, then two in the I/O tile
   * - ``clk_usb``, every pin
     - USB PLL CLKOS
     - 751
     - 0.400
     - 0.486
     - as above
   * - ``clk_usb_capture``, the RXF# and TXE# I/O registers
     - USB PLL CLKOS2
     - 2
     - 0.450
     - 0.450
     - as ``clk_usb``
   * - ``clk_usb_capture``, the eight D sample flops
     - USB PLL CLKOS2
     - 8
     - 0.477
     - 0.486
     - as ``clk_usb``, then two or three pips in the tile
   * - ``clk_usb_feedback``
     - USB PLL CLKOP
     - 1
     - 0.550
     - 0.550
     - as ``clk_usb`` to the tap beside the PLL, then four pips to CLKFB
   * - reference of the USB PLL
     - pad H25
     - 1
     - 1.206
     - 1.305
     - pad buffer, then five pips of the dedicated route to CLKI

These figures come from the place-and-route run of seed 3 of the image with
the capture clock (runs/037-usb-capture-launch). The core, register and
SDRAM clocks gave the same delays as in release 1.0.

Two checks use the figures. The report adds the clock skew of each register
and core path to its hold bound, as the specification gives it (Clock
crossings). On seed 3 of the run above every such path ends on a slice
flop, where the capturing clock is 0.009 ns later than the launching clock,
and the least margin is 0.23 ns from register to core and 0.84 ns from core
to register. The delays of the usb and capture clocks to the USB port's
registers, of the feedback clock to CLKFB and of the reference path into the
USB PLL enter the USB budget of Board interface timing, and the delays of
both clocks bound the paths from the pin samples to the usb clock there. The
report computes both for every routed run.

Resets
======

Power-on reset is the board reset pin combined with the lock of the core
PLL. Its release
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
     - ``rst_usb_n``, held 16 usb cycles more
     - power-on, USB clock watchdog, usb_clock_ready low
   * - ``usb_power_on``
     - usb
     - reset of the USB activity toggle
     - power-on only

The soft resets and the watchdog run in the register domain. A core soft
reset first asks the bridge to drain, through a level synchronizer into the
core domain, waits for the drained level to come back, then holds the core
reset for four register cycles. STATUS shows the core out of reset only when
the core reset tree reports its release (Core reset tree). The SDRAM soft
reset follows the same sequence with the controller's quiesce and quiet
levels and allows two register cycles for its release before STATUS shows
the SDRAM domain out of reset. The watchdog counts register cycles without
a change of the USB activity toggle and holds the usb reset after 16 of
them, until the toggle moves again.

The usb reset is also asserted while the subsystem's usb_clock_ready input
is low, which npu_fpga_top drives from the USB PLL's LOCK. Silicon ties the
input high or takes it from the pad cell of its clock. The assertion is
asynchronous, and the release passes the same two-stage synchronizer and
then a count of 16 usb cycles, so the usb domain leaves reset on the 18th usb
clock edge after LOCK rises. The count keeps every usb reset at least 267 ns
long, longer than three register cycles, so the register and core sides of
the host FIFOs always see it (Specification, Clock crossings).
The watchdog rule stays as it is, but in the FPGA the usb clock keeps
running from the idle VCO when CLKOUT stops, so there the lock is what
resets the usb domain on a cable pull.

The USB port's samples of RXF#, TXE# and D on the capture clock take no
reset, since no sample from before a release is read (Board interface
timing, Capture to launch).

.. list-table:: Resets of the usb domain in the FPGA
   :header-rows: 1

   * - Event
     - Assertion
     - Release
   * - power-on
     - with the power-on reset
     - 18 usb edges after the power-on release, once LOCK is high
   * - cable pulled, CLKOUT stops
     - when LOCK falls, within three CLKOUT periods
     - 18 usb edges after LOCK rises again
   * - CLKOUT jumps in phase or frequency
     - when LOCK falls, at the next CLKOUT edge
     - 18 usb edges after LOCK rises again
   * - usb clock stopped for 16 register cycles (silicon)
     - by the watchdog, 16.75 to 19 register cycles after the last edge
     - within 14 register cycles of the restart

Every dual-clock FIFO takes the resets of both of its sides. Each side is
reset at once by its own domain's reset, and it takes the other side's reset
as the input of a two-stage synchronizer in its own clock
(``control_bit_synchronizer``, instances ``write_reset`` and ``read_reset``),
so it enters reset two or three of its clock edges after the other side and
leaves reset two edges after both are released. Either reset therefore clears
both pointers and their synchronized copies, and a port is not ready while
its side is in reset. The write pointer crosses through three stages and the
read pointer through two (Specification, Clock crossings). The host
interface passes the reset state of each domain to the others through
synchronizers of the same kind (``core_seen_by_usb``,
``usb_seen_by_register``, ``usb_seen_by_core``).

At power-on the domains leave reset in this order: the divider and the core
reset synchronizer in the same core cycle, the register domain at the next
register edge, the core flops behind the reset tree one core cycle later,
then the SDRAM domain within two cycles of its clock and the usb domain
within 18, the usb domain only once the USB PLL has locked. The SDRAM controller then initializes
the SDRAM, and STATUS shows SDRAM ready when it is done.

Core reset tree
---------------

The core reset synchronizer drives no core flop of the engine itself. Its
output goes to one first-level register in each region of the floorplan,
and each of these drives one or more second-level registers, which drive
the reset inputs of their region. Every branch has both levels, also where
one register could reach all the reset inputs of its region, so every flop
behind the tree leaves reset in the same core cycle. Each register of the tree is cleared
asynchronously by the one before it and loads a one on the clock, so the
assertion still reaches every core flop at once.

Each branch is an instance ``reset_branch`` of ``core_reset_branch`` inside
the hierarchy of its region, so the floorplan takes its registers with the
region by instance path. All registers of the tree load the same constant
under the same kind of reset, so synthesis would merge them into one flop
per level. The keep attribute on each register's process prevents that.

.. list-table:: Branches of the core reset tree
   :header-rows: 1

   * - Region
     - Branch
     - Second-level registers, and what each resets
   * - lane N (N = 0, 1, 2)
     - ``subsystem.back.slice[N].reset_branch``
     - one: the lane's output unit; the lane and its weight banks have no
       flop with a reset
   * - front end
     - ``subsystem.front.reset_branch``
     - four: the input DMA with the registers where the bridge returns
       enter; the tile fetch with the register of the lanes' consumed
       pulse; the feature banks; the input transforms, the pair tags, the
       front end's idle and event flops and the boundary registers that
       enter the front end
   * - tile buffer
     - ``subsystem.front.buffer.reset_branch``
     - one: the tile buffer
   * - back end control
     - ``subsystem.back.reset_branch``
     - two: the lane control with the back end's event flops and the
       boundary registers that enter the back end; the weight and output
       DMA with the registers where the bridge returns enter and the memory
       error flag
   * - memory system, core side
     - ``subsystem.memory.reset_branch``
     - one: the bridge, the core sides of the bridge FIFOs, the six bridge
       links and the boundary registers of the limiter setting, the drain
       request and the leaving link clear
   * - host interface, core side
     - ``subsystem.host.reset_branch``
     - one: the host memory channel, the core sides of the command and
       result FIFOs, the core's view of the usb domain, the registers where
       the bridge returns enter and the link clear that enters the host
       interface
   * - control block
     - ``subsystem.control.reset_branch``
     - two: the layer sequencer; the counters, the trace and the block's
       entering, delay and read port flops

The boundary registers of the subsystem level take the branch of the unit
that they enter, which the unit exports (``rst_entry_n`` of the front end,
back end and host interface, ``rst_bridge_n`` of the memory system), and the
link clear that leaves the memory system takes the memory system's branch.
The reset control's own core flops, the drain request synchronizer and the
release flag below, take the synchronizer output directly.

``make reset-tree`` checks the synthesized image: the synchronizer output
reaches only the nine first-level registers and the reset control's three
core flops, each branch keeps its first-level register and all its
second-level registers, a first-level register resets nothing but its own
second level and release flag, and no second-level register drives more
than 1,500 reset inputs. It lists every second-level register with its
reset inputs by instance path.

Each branch returns a release flag, a flop that loads the AND of its
second-level outputs and is cleared with its first level. The reset control
registers the AND of the nine flags in the core domain and passes it to the
register domain through a two-stage synchronizer. The soft-reset sequencer
clears the core-in-reset bit of STATUS only when that copy is high. The flag
falls at once with the reset's assertion, so the copy is low within two
register cycles, inside the hold of four, and the bit can only be cleared by
the release that follows the hold. At power-on the register domain starts
with the core in reset and waits for the flag in the same way.

.. list-table:: Release of the core reset
   :header-rows: 1

   * - Event
     - Core soft reset, from the register edge that ends the hold
     - Power-on, from the core edge that releases rst_por_n
   * - synchronizer output rises
     - second core edge
     - second core edge
   * - every core flop behind the tree leaves reset
     - fourth core edge
     - fourth core edge
   * - STATUS shows the core out of reset
     - sixth register edge
     - fourth register edge after the register domain leaves reset

Every port timing that the interface manual counts from the core's release
is counted from the second level of the tree.

Flops without reset
-------------------

A flop that silicon does not need to reset has no reset where its value is
never read before it has been written. The groups below hold only data.
Every control, valid, pointer, count and state flop beside them keeps its
reset.

.. list-table:: Flops without reset
   :header-rows: 1

   * - Flops
     - Why none is read before it is written
   * - input transforms: the held 6x6 window and the transformed tile
       (``held``, ``tile_out``)
     - each is loaded in the cycle of its valid flag and passed on only
       under that flag, and the tile buffer writes a transformed tile only
       under the pair tags, which follow the same valids
   * - tile buffer: the read data register (``read_data``)
     - it is loaded at the end of the cycle after each read, and a lane
       loads the word only in the three cycles that follow for the same
       read
   * - output units: the requantization bias, scale and shift
     - they are loaded when the unit takes the holding register, and for
       the second F(2,3) channel before its first element, and no element
       is issued, written to the output bank or shown on a tap before that
   * - trace capture: the staged record and the four FIFO records (the
       timestamp, the event data, pass and tile indices, stall levels and
       grant channel of each entry)
     - a record is loaded in the same cycle as its valid bits, which keep
       their reset, and it is read only while the FIFO holds the entry

The whole short and stress regression also runs with a random value in
every flop and memory at time zero (``make tb-test-random``), and every tap
and counter must still match, so a flop without reset that is read before
it is written fails it. The four-state run (``make tb-icarus``) must still
show no unknown control output.

A reset assertion is never timed against a clock edge. Each one is safe
because every flop it reaches is released through the synchronizer of its
own domain, and every port whose logic it resets stays not ready until the
release, as the testbench checks with its reset assertions. The place-and-
route report lists the path from the USB PLL's LOCK to the usb reset
synchronizer with the power-on reset, as an asynchronous assertion from the
pins and PLL locks.

PLL model
=========

Simulation uses the model tb/fpga_models/EHXPLLL.sv for both PLLs. It
places the output edges on a grid of sixteenths of a VCO period, anchored on
the last divided reference edge, so the feedback output rises with CLKI and
every other output keeps its coarse and fine phase to it. The model gives no
delay to the clock network, and the buffer model DCCA passes its input
through, so in simulation the usb clock rises exactly 2.083 ns and the
capture clock 11.875 ns after CLKOUT.

.. list-table:: PLL model behaviour
   :header-rows: 1

   * - Reference
     - Outputs
     - LOCK
   * - none yet, or lost
     - run from the VCO at 400 MHz, the bottom of its range, with their
       phase settings; on a loss they carry on from their phase at that
       moment
     - low
   * - period steady within 0.1 % for 4 periods
     - follow the reference in frequency and phase
     - low
   * - steady for 1.28 us and at least 32 periods
     - as above
     - high
   * - no edge for two periods, or one period off by more than 0.1 %
     - run on from the VCO at 400 MHz
     - falls at once

The lock time is far shorter than a real PLL's, so that a cable pull and the
relock fit in a short case. The outputs run before the first lock because
they would in the device, and because the usb domain must take its reset
from a clock edge before the FIFO chip model first checks the pins, 16.67 ns
after time zero. make fpga-clock-test checks the period of the usb and
capture clocks and their lags behind CLKOUT after the lock, the relock and
the move, the lock loss on a stopped and on a moved CLKOUT, the usb reset
held by the lock alone while the clock runs from the idle VCO, and its
release on the second usb edge after the relock.
