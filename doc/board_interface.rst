Board interface timing
======================

USB FIFO
--------

The USB FIFO chip drives the 60 MHz clock (period T = 16.67 ns) on CLKOUT,
which enters the FPGA on H25 (PCLKT3_0) and reaches the I/O registers of
bank 3 through the primary clock network, with no PLL. The device drives
D, WR#, RD# and OE# from I/O registers on the rising edge. RXF#, TXE# and D
are captured in I/O registers on the falling edge. RXF# and D then enter the
fabric on the next rising edge, so the port sees them one clock after the
chip changed them, as a rising-edge capture would have given. The falling-edge
TXE# sample also feeds the choice of the next byte to write, which must
settle within half a clock.

The chip may change its outputs anywhere from 0 to 9 ns after its clock edge,
and the FPGA clock reaches the I/O registers several nanoseconds after the
chip's edge. A rising-edge capture therefore comes too late for the value it
is meant to take, while the falling edge lies inside the window in which
that value is stable.

Figures
~~~~~~~

Every figure below is assumed except the least t_ck. The FIFO chip figures
are those of the FT232H data sheet (FT245 synchronous FIFO interface signal
timings), and an FT2232H in the same mode is taken to match them. The data
sheet gives no time for the chip to release D after OE# rises, so the OE# to
data time stands in for it. The FPGA I/O register figures are those of the
assumed table in SDRAM interface timing. The greatest t_ck and the flight
times are estimates. All must be replaced by the chosen part's data sheet,
the routed design's I/O timing report and the board's trace lengths before
the board is released.

The least t_ck, 1.51 ns, is the least routed clock delay from H25 to the
clock pins of the 13 USB I/O registers on seed 1 of release 1.0, whose
delays run from 1.506 to 1.605 ns (Clock and reset plan, Clock delays after
routing). It counts the pad buffer from the Trellis timing database and nextpnr's default
delay for each pip of the clock network, which leaves out the network's
buffers, so it is a least figure. It cannot bound the delay from above, and
the greatest t_ck stays the estimate. The place-and-route report computes
the input budget below from the routed figure of every run.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Symbol
     - Meaning
     - Min (ns)
     - Max (ns)
   * - t_hi, t_lo
     - CLKOUT high and low time (assumed)
     - 7.5
     - 9.17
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
   * - t_ck
     - H25 pad to the clock input of a bank 3 I/O register, primary clock
       network without PLL (least routed, greatest assumed)
     - 1.51
     - 4.5
   * - t_co, t_off, t_in, t_su, t_h
     - FPGA I/O register figures, as in SDRAM interface timing (assumed)
     - 1.5, -, 0.5, -, -
     - 3.0, 4.0, 1.0, 0.3, 0.3
   * - t_fl
     - board flight time of every FIFO trace, CLKOUT included (assumed)
     - 0.4
     - 0.5

Times below are measured from a rising edge of CLKOUT at the chip. The FPGA
rising edge reaches the I/O registers t_fl + t_ck later, between 1.9 and
5.0 ns, and its falling edge another t_hi later, between 9.4 and 14.2 ns.

Outputs to the chip
~~~~~~~~~~~~~~~~~~~

D, WR#, RD# and OE# launched on an FPGA rising edge change at the chip
between t_fl + t_ck + t_co + t_fl, 3.8 ns at the least and 8.5 ns at the
most, after the chip edge that clocked the FPGA. The chip samples them one
period later.

.. list-table:: Budget at the chip pins
   :header-rows: 1

   * - Check
     - Arithmetic
     - Slack (ns)
   * - setup
     - T - (t_fl + t_ck + t_co + t_fl) - t_s = 16.67 - (0.5 + 4.5 + 3.0 + 0.5) - 7.5
     - 0.7
   * - hold
     - (t_fl + t_ck + t_co + t_fl) - t_hd = (0.4 + 1.51 + 1.5 + 0.4) - 0
     - 3.8

Setup is the narrow side. It closes only if t_ck + t_co is at most 8.17 ns at
the slow corner.

Inputs from the chip
~~~~~~~~~~~~~~~~~~~~

A value launched by the chip on edge 0 is stable at the FPGA I/O register
from t_cq + t_fl + t_in after edge 0, at most 10.5 ns, until the earliest
change after edge 1, T + 0.9 = 17.57 ns.

.. list-table:: Budget at the I/O registers of RXF#, TXE# and D
   :header-rows: 1

   * - Check
     - Arithmetic
     - Slack (ns)
   * - setup, falling edge
     - (t_fl + t_ck + t_hi) - (t_cq + t_fl + t_in) - t_su = (0.4 + 1.51 + 7.5) - (9.0 + 0.5 + 1.0) - 0.3
     - -1.4
   * - hold, falling edge
     - (T + t_fl + t_in) - (t_fl + t_ck + t_hi) - t_h = (16.67 + 0.4 + 0.5) - (0.5 + 4.5 + 9.17) - 0.3
     - 3.1
   * - setup, rising edge, for comparison
     - (T + t_fl + t_ck) - (t_cq + t_fl + t_in) - t_su = (16.67 + 0.4 + 1.51) - (9.0 + 0.5 + 1.0) - 0.3
     - 7.8
   * - hold, rising edge, for comparison
     - (T + t_fl + t_in) - (T + t_fl + t_ck) - t_h = (16.67 + 0.4 + 0.5) - (16.67 + 0.5 + 4.5) - 0.3
     - -4.4

The rising edge fails hold by 4.4 ns, because the chip may change its
outputs at its own edge while the FPGA clock is still on its way. The
falling edge has 3.1 ns of hold, but with the routed t_ck it fails setup by
1.4 ns, so the budget does not close. The falling-edge capture closes for
any t_ck from 2.9 to 7.6 ns. The routed figure leaves out the clock
network's buffers, and no figure at hand shows that the real delay reaches
2.9 ns at the fast corner. Until one does, the inputs must be captured on a
PLL output locked to CLKOUT, about a quarter period after the falling edge.

The falling-edge registers of RXF# and D feed rising-edge flops with no
logic between, and the TXE# register feeds the select of the next byte and
WR#. These paths have t_lo, at least 7.5 ns less the clock skew inside the
FPGA. nextpnr 0.11.1 times a falling-edge I/O register as a rising-edge
one, so the place-and-route report times every path from these registers in
the full image against t_lo, and the out-of-context run of the host
interface checks them at 80 MHz, where half a period is 6.25 ns.

Bus turnaround
~~~~~~~~~~~~~~

From write to read, the port releases D on the edge at which it raises
WR# and drives OE# low one edge later. The pads are released t_ck + t_off after
the FPGA edge, at most 9.5 ns after the chip edge at the chip pins, and OE#
reaches the chip no sooner than T + 3.81 = 20.48 ns, so the chip cannot
drive D sooner than 11.0 ns after the release.

From read to write, the port raises OE# on an edge and drives D from the
next one. OE# reaches the chip by 8.5 ns and the chip releases D by 17.5 ns,
18.0 ns at the FPGA pins. The port's drive reaches its pins no sooner than
T + t_fl + t_ck + t_co = 20.08 ns, which leaves 2.1 ns.

The unit testbench's FIFO chip model changes its outputs at its clock edge
and the top-level model 2 ns after it. Both check the cycle-level rules,
RD# after OE#, no drive while OE# is low, WR# only with D driven, and
neither checks the nanosecond budget above.

Board reset
-----------

The board reset enters on C23 in bank 2 (LVCMOS33), active low and
asynchronous to every clock. It is combined with the PLL lock into the
power-on reset. The power-on reset clears a flop on the PLL's 25 MHz output
and a core flop asynchronously, and its release passes through the 25 MHz
flop and then the core flop. The result resets the two-stage synchronizer of
every domain (divider, register, core, SDRAM and USB) asynchronously, and
each domain leaves reset two of its own clock edges after the release
reaches it. The usb domain therefore stays in reset until the USB clock
runs.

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

When the PLL loses lock, LOCK falls and the power-on reset is asserted as if
the board reset had been pressed. Every domain, the usb domain included, is
reset, a layer in progress is lost, and the SDRAM is initialized again, so
its contents are not kept. The PLL has no reset input in use and locks again
by itself. Once LOCK rises, the domains leave reset as at power-on, and the
host must start a new session.
