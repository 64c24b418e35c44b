Board interface timing
======================

USB FIFO
--------

The USB FIFO chip drives the 60 MHz clock (period T = 16.67 ns) on CLKOUT,
which enters the FPGA on H25 (PCLKT3_0). That pin has a dedicated path to the
reference input of the lower right PLL, which runs its VCO at 600 MHz and
makes the usb clock on CLKOS. CLKOP, at the same frequency, returns to CLKFB
through a buffer of the primary clock network, so the loop takes out the
delay of the network that CLKOS also crosses on its way to the I/O
registers. CLKOS lags CLKOP by one and a half VCO periods, the phase
phi = 2.5 ns.

The device drives D, WR#, RD# and OE# from I/O registers on the rising edge
of the usb clock. RXF#, TXE# and D are captured in I/O registers on its
falling edge. RXF# and D then enter the fabric on the next rising edge, so
the port sees them one clock after the chip changed them. The falling-edge
TXE# sample also feeds the choice of the next byte to write, which must
settle within half a clock.

The chip may change its outputs anywhere from 0 to 9 ns after its clock edge
and needs its inputs 7.5 ns before the next one, so the FPGA clock edge has a
narrow place in the period. Release 1.0 clocked the port from CLKOUT itself
through the primary clock network. Its routed delay from H25 to the I/O
registers, 1.51 ns at the least (Clock and reset plan, Clock delays after
routing), put the falling edge so early that the inputs missed setup by
1.4 ns. The PLL places the edge by its phase instead.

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
below from the routed figures of every run and fails the run when a margin
is negative.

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
     - CLKOS to the clock inputs of the USB I/O registers (routed)
     - 0.45
     - 0.45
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
   * - t_hi
     - high time of the usb clock, 45 to 55 % of T (assumed)
     - 7.5
     - 9.17
   * - t_co, t_off, t_in, t_su, t_h
     - FPGA I/O register figures, as in SDRAM interface timing (assumed)
     - 1.5, -, 0.5, -, -
     - 3.0, 4.0, 1.0, 0.3, 0.3

The routed figures are those of seed 1 of the image with the PLL, and the
report prints them for every run.

Clock edge
~~~~~~~~~~

Times below are measured from a rising edge of CLKOUT at the chip. The loop
holds CLKFB in phase with the reference at the phase detector, so the usb
clock rises at the I/O registers t_e = t_fl + t_ref + t_out - t_back + phi
after the chip edge, give or take t_spo + t_pll. Its falling edge follows
t_hi later.

.. list-table:: Usb clock edge at the I/O registers
   :header-rows: 1

   * - Bound
     - Arithmetic
     - Time (ns)
   * - least t_e
     - 0.4 + 1.21 + 0.45 - 0.55 + 2.5 - 0.3 - 0.2
     - 3.51
   * - greatest t_e
     - 0.5 + 2.0 + 0.45 - 0.55 + 2.5 + 0.3 + 0.2
     - 5.40

Outputs to the chip
~~~~~~~~~~~~~~~~~~~

D, WR#, RD# and OE# launched on a rising edge change at the chip t_co + t_fl
after t_e, between 5.41 and 8.90 ns after the chip edge that clocked the
FPGA. The chip samples them one period later.

.. list-table:: Budget at the chip pins
   :header-rows: 1

   * - Check
     - Arithmetic
     - Slack (ns)
   * - setup
     - T - (t_e + t_co + t_fl) - t_s = 16.67 - (5.40 + 3.0 + 0.5) - 7.5
     - 0.27
   * - hold
     - (t_e + t_co + t_fl) - t_hd = (3.51 + 1.5 + 0.4) - 0
     - 5.41

Inputs from the chip
~~~~~~~~~~~~~~~~~~~~

A value launched by the chip on edge 0 is stable at the FPGA I/O register
from t_cq + t_fl + t_in after edge 0, at most 10.5 ns, until the earliest
change after edge 1, T + 0.9 = 17.57 ns. The falling edge samples it.

.. list-table:: Budget at the I/O registers of RXF#, TXE# and D
   :header-rows: 1

   * - Check
     - Arithmetic
     - Slack (ns)
   * - setup
     - (t_e + t_hi) - (t_cq + t_fl + t_in) - t_su = (3.51 + 7.5) - (9.0 + 0.5 + 1.0) - 0.3
     - 0.21
   * - hold
     - (T + t_fl + t_in) - (t_e + t_hi) - t_h = (16.67 + 0.4 + 0.5) - (5.40 + 9.17) - 0.3
     - 2.70

The input setup and the output setup pull the edge in opposite directions.
Input setup needs the least t_e to be at least 10.8 - 7.5 = 3.3 ns, and
output setup needs the greatest t_e to be at most 5.67 ns. The figures spread
t_e over 1.89 ns, so phi must lie between 2.29 and 2.77 ns. The PLL sets the
phase in eighths of a VCO period (0.208 ns), and 2.5 ns is the step nearest
the middle. Each step moves 0.208 ns of margin from one setup to the other,
and the two hold 0.48 ns between them. Neither can reach 0.5 ns without
the other going below zero, because the figures add the worst case of the
chip, the PLL and the board at once.

The falling-edge registers of RXF# and D feed rising-edge flops with no
logic between, and the TXE# register feeds the select of the next byte and
WR#. These paths have the low time of the usb clock, at least 7.5 ns less
the clock skew inside the FPGA. nextpnr 0.11.1 times a falling-edge I/O
register as a rising-edge one, so the place-and-route report times every
path from these registers in the full image against that low time, and the
out-of-context run of the host interface checks them at 80 MHz, where half a
period is 6.25 ns.

Bus turnaround
~~~~~~~~~~~~~~

From write to read, the port releases D on the edge at which it raises WR#
and drives OE# low one edge later. The pads are released t_off after that
edge, at most 9.9 ns after the chip edge at the chip pins, and OE# reaches
the chip no sooner than T + 5.41 = 22.08 ns, so the chip cannot drive D
sooner than 12.2 ns after the release.

From read to write, the port raises OE# on an edge and drives D from the
next one. OE# reaches the chip by 8.9 ns and the chip releases D by 17.9 ns,
18.4 ns at the FPGA pins. The port's drive reaches its pins no sooner than
T + t_e + t_co = 21.68 ns, which leaves 3.3 ns.

The unit testbench's FIFO chip model changes its outputs at its clock edge
and the top-level model 2 ns after it. Both check the cycle-level rules,
RD# after OE#, no drive while OE# is low, WR# only with D driven, and
neither checks the nanosecond budget above.

USB PLL lock
~~~~~~~~~~~~

The USB PLL's LOCK drives the subsystem's usb_clock_ready input. While it is
low the usb domain is held in reset, asserted at once and released on the
second usb clock edge after LOCK rises, as every domain reset is. LOCK falls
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
