Board interface timing
======================

USB FIFO
--------

The USB FIFO chip drives the 60 MHz clock (period T = 16.67 ns) on CLKOUT,
which enters the FPGA on H25 (PCLKT3_0). That pin has a dedicated path to the
reference input of the lower right PLL, which runs its VCO at 600 MHz. CLKOP
returns to CLKFB through a buffer of the primary clock network, so the loop
takes out the delay of the network that the other outputs also cross on
their way to the registers. Two outputs at the same frequency clock the
port.

.. list-table:: USB PLL outputs at the port
   :header-rows: 1

   * - Output
     - Net
     - Lag behind CLKOP
     - Registers
   * - CLKOS
     - usb clock, ``clk_usb``
     - 1.25 VCO periods, phi_l = 2.083 ns
     - D, WR#, RD# and OE# output and release registers in the I/O cells, and
       the whole usb domain
   * - CLKOS2
     - capture clock, ``clk_usb_capture``
     - 7.125 VCO periods, phi_c = 11.875 ns
     - RXF# and TXE# input registers in the I/O cells, and one slice flop per
       D pin

The device drives its outputs on the rising edge of the usb clock and
samples its inputs on the rising edge of the capture clock, which falls
between two usb clock edges. RXF# and D enter the port logic on the next
usb clock edge, so the port sees them one clock after the chip changed them,
as it does in silicon. The TXE# sample also feeds the choice of the next
byte to write, which must settle by that edge.

The chip may change its outputs anywhere from 0 to 9 ns after its clock edge
and needs its inputs 7.5 ns before the next one, so each direction has a
narrow window in the period. Release 1.0 clocked the port from CLKOUT itself
through the primary clock network, which put the sampling edge so early that
the inputs missed setup by 1.4 ns. Release 1.2 placed one PLL output so that
its falling edge sampled and its rising edge launched, and the two setups
then shared 0.48 ns at any phase. Two outputs place each edge in its own
window.

Figures
~~~~~~~

Every figure below is assumed, except the routed delays. The FIFO chip
figures are those of the FT232H data sheet (FT245 synchronous FIFO interface
signal timings), and an FT2232H in the same mode is taken to match them. The
data sheet gives no time for the chip to release D after OE# rises, so the
OE# to data time stands in for it. The FPGA I/O register figures and t_pll
are those of the assumed table in SDRAM interface timing. The PLL figures
and the flight times are estimates. All must be replaced by the chosen
part's data sheet, the routed design's I/O timing report and the board's
trace lengths before the board is released.

The routed delays count the pad buffer of the Trellis timing database for
speed grade 7 and nextpnr's default of 50 ps for each pip of the clock
network and of the reference route, which leaves out their buffers. They are
therefore least figures. t_out and t_back cross the same kind of network
from the same PLL, so the error in their difference is taken into t_pll, and
the greatest t_ref is assumed. The place-and-route report computes the budget
below from the routed figures of every run and fails the run when a figure
is below 0.5 ns.

.. list-table:: Figures
   :header-rows: 1

   * - Symbol
     - Meaning
     - Min (ns)
     - Max (ns)
   * - t_cq
     - chip CLKOUT to RXF#, TXE# and read data valid (assumed)
     - 0
     - 9.0
   * - t_s
     - chip setup of D, WR#, RD# and OE# before CLKOUT (assumed)
     - 7.5
     -
   * - t_hd
     - chip hold of D, WR#, RD# and OE# after CLKOUT (assumed)
     - 0
     -
   * - t_oe
     - chip OE# low to read data valid, and OE# high to D released (assumed)
     -
     - 9.0
   * - t_fl
     - board flight time of every FIFO trace, CLKOUT included (assumed)
     - 0.4
     - 0.5
   * - t_ref
     - H25 pad to the PLL's reference input, pad buffer and dedicated route
       (least routed, greatest assumed)
     - 1.21
     - 2.0
   * - t_out
     - CLKOS or CLKOS2 to the clock input of a port register (routed)
     - 0.40
     - 0.49
   * - t_back
     - CLKOP to CLKFB through its clock buffer (routed)
     - 0.55
     - 0.55
   * - t_spo
     - static phase offset and jitter of the locked PLL, reference to
       feedback (assumed)
     -
     - 0.3
   * - t_pll
     - phase error between two PLL outputs at their loads (assumed)
     -
     - 0.2
   * - t_co, t_off, t_in, t_su, t_h
     - FPGA I/O register figures, as in SDRAM interface timing (assumed)
     - 1.5, -, 0.5, -, -
     - 3.0, 4.0, 1.0, 0.3, 0.3
   * - t_pad
     - D pad to the fabric, the least t_in and the greatest PAD to PADDI of
       LVCMOS33 in the Trellis database (assumed)
     - 0.5
     - 1.055
   * - r
     - routed path from a D pad to its sample flop (routed)
     - 0.56
     - 1.36
   * - t_sf
     - setup of a slice flop, the largest on the routed critical paths
     -
     - 0.356
   * - t_hf
     - hold of a slice flop, the largest in the Trellis database
     -
     - 0.27

The routed figures are those of seed 3 of the image with the capture clock
(runs/037-usb-capture-launch), and the report prints them for every run.

Clock edges
~~~~~~~~~~~

Times below are measured from a rising edge of CLKOUT at the chip. The loop
holds CLKFB in phase with the reference at the phase detector, so an output
that lags CLKOP by phi rises at a register t_fl + t_ref + t_out - t_back + phi
after the chip edge, give or take t_spo + t_pll. Without the lag this spans
1.01 to 2.90 ns at the I/O registers, 1.89 ns for every edge.

.. list-table:: Edges at the registers
   :header-rows: 1

   * - Edge
     - Arithmetic
     - Time (ns)
   * - usb clock, least t_l
     - 0.4 + 1.21 + 0.45 - 0.55 + 2.083 - 0.3 - 0.2
     - 3.09
   * - usb clock, greatest t_l
     - 0.5 + 2.0 + 0.45 - 0.55 + 2.083 + 0.3 + 0.2
     - 4.98
   * - capture clock at RXF# and TXE#, least t_c
     - 0.4 + 1.21 + 0.45 - 0.55 + 11.875 - 0.3 - 0.2
     - 12.88
   * - capture clock at RXF# and TXE#, greatest t_c
     - 0.5 + 2.0 + 0.45 - 0.55 + 11.875 + 0.3 + 0.2
     - 14.78

Windows and phases
~~~~~~~~~~~~~~~~~~

An output launched at t_l reaches the chip between t_l + 1.9 and t_l + 3.5
ns. The chip's setup then needs the greatest t_l at most
T - 3.5 - 7.5 - 0.5 = 5.17 ns and its hold needs the least t_l at least
-1.4 ns, each with 0.5 ns kept. The usb clock lags by the largest step that
keeps the first, 2.083 ns against 2.27 ns, so its edge sits at the late end
of its window.

A value that the chip launches on edge 0 is stable at an I/O register from
t_cq + t_fl + t_in = 10.5 ns until T + t_fl + t_in = 17.57 ns. With t_su,
t_h and 0.5 ns each way, the least t_c must be at least 11.3 ns and the
greatest at most 16.77 ns. RXF# and TXE# alone would allow a lag from
10.29 ns, 10.42 ns on the grid.

D is the third case. Its I/O cell holds the output and release registers on
the usb clock, and an I/O cell has one clock, so its sample must be taken on
an edge of the usb clock inside the cell or by a slice flop on the capture
clock.

.. list-table:: Sampling D
   :header-rows: 1

   * - Where
     - Setup at the least edge (ns)
     - Result
   * - falling edge of the usb clock in the I/O cell, high time 45 to 55 %
       of T (assumed)
     - (3.09 + 7.5) - 10.5 - 0.3 = -0.21
     - fails; the 0.71 ns missing would take four steps of lag from output
       setup, which has 0.69 ns
   * - slice flop on the capture clock
     - (t_fl + t_ref + t_out - t_back + phi_c - 0.5) - (9.5 + 1.055 + r) - 0.356
     - holds 0.5 ns at phi_c = 11.875 ns for r up to about 1.47 ns

D is therefore sampled by a slice flop on the capture clock. The report
takes each flop's routed path r into its budget. A slice flop cannot sit in
the I/O tile, and the routed path from a pad into the fabric takes 0.56 to
1.36 ns on seed 3 even with the eight flops held in the four columns beside
the data pads, which the floorplan does. Holding each flop within a row of
its pad kept the static placer's legaliser from finishing within the time
limit of the flow. With t_pad and the setup of a slice flop, D needs the
capture edge later than RXF# and TXE# do by about its routed path r. The
capture clock therefore lags by 11.875 ns, seven steps after the least lag
of RXF# and TXE#, which keeps 0.5 ns for D with r up to about 1.47 ns.

.. list-table:: Capture lag against the routed D path and the capture to launch time
   :header-rows: 1

   * - phi_c (ns)
     - Greatest r with 0.5 ns of D setup (ns)
     - Capture edge to the next usb edge (ns)
   * - 10.42
     - 0.01
     - 8.33
   * - 11.25
     - 0.84
     - 7.50
   * - 11.875
     - 1.47
     - 6.88

Seed 4 of the same netlist routes the longest D path in 1.42 ns and keeps
0.58 ns of D setup, so a seed that routes a D path above about 1.47 ns fails
the budget.

Budget
~~~~~~

.. list-table:: USB budget, seed 3
   :header-rows: 1

   * - Check
     - Arithmetic
     - Slack (ns)
   * - output setup at the chip
     - T - (t_l + t_co + t_fl) - t_s = 16.67 - (4.98 + 3.0 + 0.5) - 7.5
     - 0.69
   * - output hold at the chip
     - (t_l + t_co + t_fl) - t_hd = (3.09 + 1.5 + 0.4) - 0
     - 4.99
   * - RXF# and TXE# setup at the I/O registers
     - t_c - (t_cq + t_fl + t_in) - t_su = 12.88 - (9.0 + 0.5 + 1.0) - 0.3
     - 2.08
   * - RXF# and TXE# hold at the I/O registers
     - (T + t_fl + t_in) - t_c - t_h = (16.67 + 0.4 + 0.5) - 14.78 - 0.3
     - 2.49
   * - D setup at the sample flops, worst pin
     - t_c - (t_cq + t_fl + t_pad + r) - t_sf = 12.91 - (9.0 + 0.5 + 1.055 + 1.362) - 0.356
     - 0.64
   * - D hold at the sample flops, worst pin
     - (T + t_fl + t_pad + r) - t_c - t_hf = (16.67 + 0.4 + 0.5 + 0.562) - 14.81 - 0.27
     - 3.05

Every figure keeps 0.5 ns. The capture clock reaches the D flops 0.477 to
0.486 ns after CLKOS2 and the I/O registers 0.450 ns after it, so its edge at
a D flop is up to 0.04 ns later than the one in the table of edges.
Against release 1.2 the input setup rises from 0.21 to 2.08 ns at the I/O
registers and 0.64 ns at the D flops, and the output setup from 0.27 to
0.69 ns.

Capture to launch
~~~~~~~~~~~~~~~~~

A sample taken on a capture edge is used at the next usb clock edge,
T + phi_l - phi_c = 6.88 ns later, less t_pll. The RXF# and D samples go
straight to a flop. The TXE# sample passes up to three LUTs that pick one
of two precomputed results for every output register and the port's state.
nextpnr relates no two PLL outputs, so it leaves these paths untimed, and
the report times every path from a sample to a usb clock flop. A path starts
at the latest capture clock at its sample, adds the clock to output and the
greatest delay of every route and logic arc, and must arrive by the earliest
usb clock at its flop plus 6.88 ns, less t_pll and the flop's setup. The
report also checks that its longest path is no shorter than nextpnr's own
critical path between the two clocks.

.. list-table:: Pin samples to the usb clock, seed 3
   :header-rows: 1

   * - Path
     - Arrival (ns)
     - Required (ns)
     - Slack (ns)
   * - TXE# sample to the WR# output register
     - 6.10
     - 6.77
     - 0.67
   * - TXE# sample to the enable of a port flop
     - 5.98
     - 6.80
     - 0.82

A capture clock at the least lag of RXF# and TXE# would give these paths
8.33 ns. The lag that D needs takes 1.45 ns of it, so they get 6.88 ns, less
than the 7.5 ns of the falling-edge sample of release 1.2, and the TXE#
paths keep 0.67 ns on seed 3. A third output of the PLL for the D flops
alone would give the TXE# paths the whole 8.33 ns.

A hold path from a sample runs to the usb clock edge before its capture
edge, 9.79 ns earlier, and cannot fail. The samples have no reset (see the
specification, Clocks and resets), because a reset release launched on a
usb clock edge would have to reach them across the whole usb reset net by
the next capture edge. On the first route, with the reset and a lag of
11.25 ns, the longest such path was 10.04 ns against 9.09 ns.

Byte order
~~~~~~~~~~

The port never sends a byte again after a later one. The FT232H takes any
byte offered while TXE# is low, so a replay cannot keep order: with b0, b1
and b2 offered on three edges and TXE# high at the edge of b1 only, b2 is
taken and a resent b1 arrives after it. The TXE# sample of each capture edge
tells the port whether the chip takes the byte on the pins at the next usb
clock edge. After a taken byte the port offers the byte after it. The port
offers a refused byte again on the next edge, or, when RXF# is low, can turn
to read first and then offers the refused byte as the first byte of its next
write.

Bus turnaround
~~~~~~~~~~~~~~

From write to read, the port releases D on the edge at which it raises WR#
and drives OE# low one edge later. The pads are released t_off after that
edge, at most 4.98 + 4.0 + 0.5 = 9.48 ns after the chip edge at the chip
pins, and OE# reaches the chip no sooner than T + 3.09 + 1.9 = 21.66 ns, so
the chip cannot drive D sooner than 12.18 ns after the release.

From read to write, the port raises OE# on an edge and drives D from the
next one. OE# reaches the chip by 8.48 ns and the chip releases D by
17.48 ns, 17.98 ns at the FPGA pins. The port's drive reaches its pins no
sooner than T + 3.09 + 1.5 = 21.26 ns, which leaves 3.28 ns.

The unit testbench's FIFO chip model changes its outputs at its clock edge
and the top-level model 2 ns after it. Both check the cycle-level rules,
RD# after OE#, no drive while OE# is low, WR# only with D driven, and
neither checks the nanosecond budget above. The unit testbench samples on
the inverted usb clock, as silicon does, and the top-level testbench runs
the two PLL outputs of the PLL model.

USB PLL lock
~~~~~~~~~~~~

The USB PLL's LOCK drives the subsystem's usb_clock_ready input. While it is
low the usb domain is held in reset, asserted at once and released on the
18th usb clock edge after LOCK rises, after its synchronizer and a hold of 16
usb cycles (Clock and reset plan). LOCK falls
when CLKOUT stops, as it does when the cable is pulled, and when CLKOUT jumps
in phase or frequency. Without a reference the VCO runs on near the bottom
of its range, so the usb clock keeps running, the watchdog sees no stop and
the lock alone holds the domain in reset. The PLL has no reset input in use.
When CLKOUT returns it locks again by itself, the usb domain leaves reset,
and the host can start a session and read STATUS without reconfiguring the
device. The rest of the image runs on through all of this.

.. list-table:: USB PLL input figures (ECP5 family data sheet, sysCLOCK PLL timing)
   :header-rows: 1

   * - Figure
     - Range
     - At 60 MHz in
   * - input frequency
     - 8 to 400 MHz
     - 60 MHz
   * - VCO frequency
     - 400 to 800 MHz
     - 600 MHz

The lock time of a real PLL is far longer than the 1.28 us of the
testbench's PLL model (Clock and reset plan, PLL model). A longer lock only
delays the release of the usb domain, because nothing else waits for it.

From the last edge of CLKOUT until LOCK falls, the usb and capture clocks run
on and the port goes on sampling the FIFO pins. The port takes a byte at
every edge at which it holds RD# low and samples RXF# low, whether or not
the chip sends one. A byte so taken can complete a command that the stop cut
short, such as a register write that lacks its last data bytes or an SDRAM
write burst that lacks its last bytes, and the register write or the burst
is then carried out. The port therefore assumes the levels of the table
below until LOCK falls. The testbench's PLL model drops LOCK two to three
CLKOUT periods after the last edge, and its FIFO chip model raises RXF# and
TXE# as its clock stops. A real PLL can take longer to drop LOCK.

.. list-table:: FIFO chip pins from the stop of CLKOUT until LOCK falls (assumed)
   :header-rows: 1

   * - Pin
     - Level
     - Effect of another level
   * - RXF#
     - high, held by the FIFO chip or by the board
     - the port takes bytes that the chip never sent
   * - TXE#
     - any
     - a low level lets the port count bytes of a response as taken, which
       the stop loses anyway
   * - D
     - any
     - none, because the port takes D only with RXF# low

Board reset
-----------

The board reset enters on C23 in bank 2 (LVCMOS33), active low and
asynchronous to every clock. It is combined with the PLL lock into the
power-on reset. The power-on reset clears a flop on the PLL's 25 MHz output
and a core flop asynchronously, and its release passes through the 25 MHz
flop and then the core flop. The result resets the two-stage synchronizer of
every domain (divider, register, core, SDRAM and USB) asynchronously, and
each domain leaves reset two of its own clock edges after the release
reaches it. The usb domain also stays in reset until the USB PLL has
locked.

The input is not filtered. The board must hold it low for at least 1 us
with a single clean edge at each end, from a supervisor or a debounced
switch, because a runt pulse can leave the first two flops metastable.

Oscillator
----------

The 25 MHz oscillator enters on C2 in bank 7 (LVCMOS33), the dedicated
input of the upper left PLL. The PLL divides the input by one, so the phase
detector runs at 25 MHz, and multiplies it by 24 to a 600 MHz VCO, from
which it makes the SDRAM, core and register clocks.

.. list-table:: PLL input figures (ECP5 family data sheet, sysCLOCK PLL timing)
   :header-rows: 1

   * - Figure
     - Range
     - At 25 MHz in
   * - input frequency
     - 8 to 400 MHz
     - 25 MHz
   * - VCO frequency
     - 400 to 800 MHz
     - 600 MHz
   * - input period jitter, phase detector at or above 20 MHz (assumed)
     - at most 1,000 ps peak to peak
     - oscillator jitter, typically a few ps

The VCO stays in range for an input from 16.7 to 33.3 MHz, so the rule is
set by the clocks it makes. The oscillator must be within 100 ppm of
25 MHz, which keeps the SDRAM clock at 100 MHz and the core clock at
50 MHz within 0.01 %.

When this PLL loses lock, LOCK falls and the power-on reset is asserted as if
the board reset had been pressed. Every domain, the usb domain included, is
reset, a layer in progress is lost, and the SDRAM is initialized again, so
its contents are not kept. The PLL has no reset input in use and locks again
by itself. Once LOCK rises, the domains leave reset as at power-on, and the
host must start a new session.
