SDRAM interface timing
======================

The controller runs on the 100 MHz sdram clock (period T = 10 ns). Every
SDRAM output (CKE, CS#, RAS#, CAS#, WE#, BA, A, DQM, DQ and the DQ output
enable, one enable flop per bit) leaves a flop in the I/O cell clocked by the
rising edge. The SDRAM clock leaves inverted through an output DDR cell
clocked by a second PLL output (CLKOS3). That output has the frequency of the
sdram clock and lags it by one VCO period and five eighths,
t_lag = 2.708 ns, so the SDRAM samples each command T/2 + t_lag after it was
launched. Read data is captured in the I/O cells on the rising edge of the
sdram clock and enters the controller on the next rising edge. A READ
launched on rising edge n is therefore captured on edge n + 4 and sampled by
the controller on edge n + 5, which is the controller's READ_LATENCY of 5.

The controller decides at most one command in a cycle and none in the cycle
after it. That cycle issues the upper word of a beat whose two words are both
needed, so a burst in an open row reads or writes a word on every cycle. After
a burst's last beat the same cycle starts the next burst, whose first command
can then follow without a gap. The cycle after each command gives tRCD, tRRD,
tRP and tMRD their two cycles. No PRECHARGE is issued in the cycle after the
upper word of a write, which gives tWR. A write beat with one half masked
takes two cycles for its single WRITE, and a beat with every byte masked is
skipped in two cycles without a command.

Because the forwarded clock and the command pins leave through the same kind
of I/O register in the same banks, their output delays largely cancel at the
SDRAM, and the lag moves the sampling point later in the command's valid
window. The read path does not cancel. It adds t_lag, the clock output delay,
the SDRAM access time and the input delay, and must fit between the SDRAM
edge that launches the word and the capture edge.

Figures
-------

Every figure below is assumed. The SDRAM figures are those of a typical -7
speed grade part at CAS latency 3. The FPGA figures are estimates for an
LVCMOS33 I/O register of the LFE5U-85F, speed grade 7, driven by a PLL output
on the global clock, and are measured from the clock at the I/O cell. They
must be replaced by the figures of the chosen SDRAM data sheet and of the
routed design's I/O timing report before the board is released.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Symbol
     - Meaning
     - Min (ns)
     - Max (ns)
   * - t_co
     - I/O output register to pad, commands, DQ and the forwarded clock (assumed)
     - 1.5
     - 3.0
   * - t_skew
     - output delay difference between the forwarded clock and any other pin (assumed)
     -
     - 0.5
   * - t_off
     - output register to pad high impedance (assumed)
     -
     - 4.0
   * - t_in
     - pad to I/O input register, no input delay (assumed)
     - 0.5
     - 1.0
   * - t_su, t_h
     - I/O input register setup and hold (assumed)
     -
     - 0.3
   * - t_fl
     - board flight time in either direction, matched lengths (assumed)
     - 0.4
     - 0.5
   * - t_match
     - flight time mismatch within the SDRAM group (assumed)
     -
     - 0.1
   * - tIS, tIH
     - SDRAM input setup and hold (assumed)
     -
     - 1.5, 0.8
   * - tAC
     - SDRAM clock to read data valid, CL 3 (assumed)
     -
     - 5.4
   * - tOH
     - SDRAM read data hold after the clock (assumed)
     - 2.7
     -
   * - tLZ, tHZ
     - SDRAM clock to DQ driven, to DQ released (assumed)
     - 1.0
     - 5.4
   * - t_pll
     - phase error between two PLL outputs at the I/O cells (assumed)
     -
     - 0.2

Commands, address and write data
--------------------------------

A command launched on rising edge 0 is valid at the SDRAM from t_co + t_fl
until T + t_co + t_fl. The SDRAM clock rises at T/2 + t_lag + t_co + t_fl, with
the clock and the command paths differing by at most t_skew + t_match, and the
two PLL outputs by at most t_pll.

.. list-table:: Budget at the SDRAM pins
   :header-rows: 1

   * - Check
     - Arithmetic
     - Slack (ns)
   * - setup
     - T/2 + t_lag - t_pll - t_skew - t_match - tIS = 5.0 + 2.708 - 0.2 - 0.5 - 0.1 - 1.5
     - 5.4
   * - hold
     - T/2 - t_lag - t_pll - t_skew - t_match - tIH = 5.0 - 2.708 - 0.2 - 0.5 - 0.1 - 0.8
     - 0.7

Write data and DQM take the same path as the command and have the same
margins. The lag trades hold for setup, and the 0.7 ns of hold that remains
bounds how far t_lag may grow.

Read data capture
-----------------

For a READ launched on rising edge n, the SDRAM samples it at n + 0.5 and
drives the word for its third following edge. The word becomes valid tAC
after the SDRAM edge at n + 2.5 and is held until tOH after the edge at
n + 3.5. Seen from the capture flop, whose rising edge is at n + 4 in the
FPGA, both SDRAM edges are late by t_lag, the clock output delay and the flight
time, and the data is late by a second flight time and the input delay.

.. list-table:: Budget at the capture flop, rising edge n + 4
   :header-rows: 1

   * - Check
     - Arithmetic
     - Slack (ns)
   * - setup
     - 1.5 T - t_lag - t_pll - (t_co + t_fl + tAC + t_fl + t_in) - t_su = 15.0 - 2.708 - 0.2 - (3.0 + 0.5 + 5.4 + 0.5 + 1.0) - 0.3
     - 1.4
   * - hold
     - t_lag - T/2 - t_pll + (t_co + t_fl + tOH + t_fl + t_in) - t_h = 2.708 - 5.0 - 0.2 + (1.5 + 0.4 + 2.7 + 0.4 + 0.5) - 0.3
     - 2.7

The means considered for the capture are compared below on the same figures.
The capture on the falling edge, used before, fails setup. A rising-edge
capture without the lag leaves 0.2 ns of hold. A capture clock 262.5 degrees
after the sdram clock gives the same margins as the lag but adds a crossing
from that clock into the sdram clock with 2.5 ns to settle, which the router
does not time. The input delay cells are not used, because their delay per
tap is not given in the documentation at hand. The lag has no crossing, so it
is used.

.. list-table:: Means of capture
   :header-rows: 1

   * - Means
     - Setup (ns)
     - Hold (ns)
     - Clock crossings
   * - falling edge n + 3.5, SDRAM clock inverted
     - -0.7
     - 5.2
     - none
   * - rising edge n + 4, SDRAM clock inverted
     - 4.3
     - 0.2
     - none
   * - capture clock 7.29 ns after edge n + 3
     - 1.4
     - 2.7
     - capture to sdram clock
   * - rising edge n + 4, SDRAM clock inverted and t_lag late
     - 1.4
     - 2.7
     - none

The lag has a lower bound as well. The testbench's SDRAM model has no I/O or
board delays and holds read data 2.5 ns past the SDRAM edge at n + 3.5, 0.2 ns
less than tOH to leave margin in the simulated capture, so the
simulated capture on edge n + 4 sees the word only if t_lag exceeds 2.5 ns. The
fine phase of the PLL moves in steps of an eighth of the 1.667 ns VCO period,
and 2.708 ns is the first step above that bound.

Bus turnaround
--------------

The SDRAM may drive DQ from tLZ after the edge at n + 2.5 until tHZ after the
edge at n + 3.5. At the FPGA pins this ends at most
t_lag + t_pll + t_co + 2 t_fl + tHZ = 12.3 ns after rising edge n + 3.5, that is
2.7 ns before rising edge n + 5. A WRITE on edge n + 5 would drive the pins
no sooner than t_co = 1.5 ns after that edge, which leaves 4.2 ns, so five
cycles from READ to WRITE would be enough for the bus. The controller waits
six, READ_LATENCY + 1, to keep a cycle of margin on these assumed figures,
and the WRITE then drives DQ 14.2 ns after the SDRAM has released it. A write
completion leaves the controller two cycles after the burst's last beat is
decided, so with five cycles it would still follow the read's last word on
the return path.

In the other direction, the pins release DQ within t_off = 4.0 ns of the edge
after a WRITE on edge w. A READ can follow on edge w + 1, and the SDRAM drives
no earlier than t_lag - t_pll + t_co + t_fl + tLZ after the edge at w + 3.5,
about 26 ns after the release.

The testbench's SDRAM model drives read data tAC after its clock edge and
holds it past the next one for the 2.5 ns given above, and flags any cycle in which the controller
drives DQ while the model can. It runs on the forwarded clock as the PLL model
places it, with no I/O delays, so it checks the cycle-level rules above and
the capture edge, not the nanosecond budget.
