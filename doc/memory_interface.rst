SDRAM interface timing
======================

The controller runs on the 100 MHz sdram clock (period T = 10 ns). Every
SDRAM output (CKE, CS#, RAS#, CAS#, WE#, BA, A, DQM, DQ and the DQ output
enable, one enable flop per bit) leaves a flop in the I/O cell clocked by the
rising edge. The SDRAM clock is the same clock inverted in an output DDR cell,
so the SDRAM samples each command half a cycle after it was launched. Read
data is captured in the I/O cells on the falling edge and enters the
controller on the next rising edge. A READ launched on rising edge n is
therefore sampled by the controller on rising edge n + 4 (CAS latency 3 plus
the capture), which is the controller's READ_LATENCY.

Because the forwarded clock and the command pins leave through the same kind
of I/O register in the same banks, their output delays largely cancel at the
SDRAM. The read path does not cancel. It adds the clock output delay, the
SDRAM access time and the input delay, and must fit into one cycle.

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

Commands, address and write data
--------------------------------

A command launched on rising edge 0 is valid at the SDRAM from t_co + t_fl
until T + t_co + t_fl. The SDRAM clock rises at T/2 + t_co + t_fl, with the
clock and the command paths differing by at most t_skew + t_match.

.. list-table:: Budget at the SDRAM pins
   :header-rows: 1

   * - Check
     - Arithmetic
     - Slack (ns)
   * - setup
     - T/2 - t_skew - t_match - tIS = 5.0 - 0.5 - 0.1 - 1.5
     - 2.9
   * - hold
     - T/2 - t_skew - t_match - tIH = 5.0 - 0.5 - 0.1 - 0.8
     - 3.6

Write data and DQM take the same path as the command and have the same
margins, so no clock phase other than the inverted output is needed.

Read data capture
-----------------

For a READ launched on rising edge n, the SDRAM samples it at n + 0.5 and
drives the word for its third following edge. The word becomes valid tAC
after the SDRAM edge at n + 2.5 and is held until tOH after the edge at
n + 3.5. Seen from the capture flop, whose falling edge is at n + 3.5 in the
FPGA, both SDRAM edges are late by the clock output delay and the flight
time, and the data is late by a second flight time and the input delay.

.. list-table:: Budget at the capture flop, falling edge n + 3.5
   :header-rows: 1

   * - Check
     - Arithmetic
     - Slack (ns)
   * - setup
     - T - (t_co + t_fl + tAC + t_fl + t_in) - t_su = 10.0 - (3.0 + 0.5 + 5.4 + 0.5 + 1.0) - 0.3
     - -0.7
   * - hold
     - (t_co + t_fl + tOH + t_fl + t_in) - t_h = (1.5 + 0.4 + 2.7 + 0.4 + 0.5) - 0.3
     - 5.2

With the assumed worst-case figures the falling edge fails setup by 0.7 ns
while hold has 5.2 ns to spare. The falling edge closes only if the clock
output delay plus the input delay, t_co + t_in, is at most 3.3 ns at the slow
corner. If the routed design's report does not show this, the capture flops
must be clocked by a second PLL output 2.5 ns after the falling edge (a
270 degree phase of the sdram clock). With the assumed figures that gives
1.8 ns of setup and 2.7 ns of hold. The captured word then reaches the
controller's flop 2.5 ns later, so an extra register stage is placed in the
fabric and READ_LATENCY is raised to 5. The READ to WRITE spacing follows
READ_LATENCY and becomes six cycles, because a write completion must not
reach the return path in the cycle of a read's last word.

Bus turnaround
--------------

The SDRAM may drive DQ from tLZ after the edge at n + 2.5 until tHZ after
the edge at n + 3.5. At the FPGA pins this ends at most t_co + 2 t_fl + tHZ =
9.4 ns after rising edge n + 3.5, that is 4.4 ns after rising edge n + 4. The
controller issues no WRITE before rising edge n + 5, and its pins turn on no
sooner than t_co = 1.5 ns after that edge, which leaves 7.1 ns. A WRITE on
edge n + 4 would overlap the SDRAM's drive by up to 2.9 ns, so five cycles
from READ to WRITE is the minimum.

In the other direction, the pins release DQ within t_off = 4.0 ns of the edge
after a WRITE on edge w. A READ can follow on edge w + 1, and the SDRAM drives
no earlier than t_co + t_fl + tLZ after the edge at w + 3.5, about 24 ns
after the release.

The testbench's SDRAM model drives read data tAC after its clock edge and
holds it tOH past the next one, and flags any cycle in which the controller
drives DQ while the model can. It uses no FPGA I/O delays, so it checks the
cycle-level rules above, not the nanosecond budget.
