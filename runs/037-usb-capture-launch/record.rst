USB capture and launch clocks
=============================

At release 1.2 one output of the USB PLL sampled RXF#, TXE# and D on its
falling edge and launched the outputs on its rising edge, so input and
output setup shared 0.48 ns (runs/027-usb-pll-capture). The port now has a
capture clock input, clk_usb_capture. The FPGA drives it from CLKOS2 of the
USB PLL, and silicon from the usb clock inverted, so the port behaves at its
pins as before. CLKOS, the usb clock, moved from 2.500 to 2.083 ns, the
latest step that leaves output setup 0.5 ns. RXF# and TXE# stay in I/O
registers, now on the capture clock. An I/O cell has one clock, and the D
cells hold their output and release registers on the usb clock, so D is
sampled in slice flops on the capture clock. The falling edge of the usb
clock would miss D's setup by 0.21 ns on the budget's figures.

Every run below is ``make fpga-pnr`` on the parent 2cdbb8c with the changes
of this record, static placer, router2, seed 3. flow/report.py now computes
the budget from the routed delays of both clocks and of each D path, fails
a figure below 0.5 ns, and times every path from a pin sample to the usb
clock against the distance between the two phases.

Runs
----

.. list-table:: Seed 3
   :header-rows: 1

   * - Run
     - Change
     - Core MHz
     - D path (ns)
     - Result of the USB checks
   * - 1
     - capture lag 11.25 ns, samples reset, D flops placed freely
     - 53.25
     - 0.56 to 1.56
     - D setup -0.18 ns; usb reset release into a D flop 10.04 ns against
       9.09 ns
   * - 2
     - samples without reset, D flops in one region beside the pads
     - 48.54
     - 0.56 to 1.36
     - D setup 0.01 ns
   * - 3
     - each D flop within a row of its pad, lag 11.458 ns
     - 
     - 
     - stopped: the static placer's strict legaliser did not finish in
       35 minutes
   * - 4
     - one region as in run 2, lag 11.875 ns
     - 48.54
     - 0.56 to 1.36
     - every figure at least 0.5 ns, samples to the usb clock met

Run 4 places and routes as run 2, since only a PLL setting changed. The
core clock misses on seed 3 at 48.54 MHz in runs 2 and 4, by chance of the
placement, as release 1.2 described for seeds 1 and 2. Its worst paths are
not in the host interface. The netlist of run 4 was also routed on seed 4
(``make fpga-pnr SEED=4``): core 47.55 MHz, USB 71.70 MHz, D paths 0.57 to
1.42 ns, D setup 0.58 ns, every other USB figure as on seed 3, and the
samples reach the usb clock with 1.80 ns of slack. The D setup there is
0.08 ns above the mark, so a seed whose D path exceeds about 1.47 ns fails
the budget.

Run 4, from its report::

   usb clocks from usb_pll: usb clock CLKOS 2.084 ns and capture clock CLKOS2 11.877 ns after CLKOP
   usb clock at its I/O registers 3.09 to 4.98 ns, capture clock at RXF# and TXE# 12.88 to 14.78 ns after CLKOUT at the chip
   usb D routed to its capture flops 0.562 to 1.362 ns
   usb capture to usb clock: capture edge 6.876 ns before the next usb edge, 10 pin samples reach 52 endpoints; longest path 5.65 ns, nextpnr's 5.65 ns
   usb phases   6.10 ns, required   6.77 ns, slack  0.67 ns: usb_txe_n_TRELLIS_IO_B$IOL -> usb_wr_n_TRELLIS_IO_B$IOL.TXDATA0

.. list-table:: USB budget on the assumed figures, ns
   :header-rows: 1

   * - Check
     - Release 1.2
     - Run 4
   * - output setup at the chip
     - 0.27
     - 0.69
   * - output hold at the chip
     - 5.41
     - 4.99
   * - RXF# and TXE# setup
     - 0.21
     - 2.08
   * - RXF# and TXE# hold
     - 2.70
     - 2.49
   * - D setup
     - 0.21
     - 0.64
   * - D hold
     - 2.70
     - 3.05
   * - samples to the usb clock, time
     - 7.50, the least low time
     - 6.88, less t_pll 0.2
   * - samples to the usb clock, worst slack
     - 0.67 (6.83 against 7.50)
     - 0.67 (6.10 against 6.77)

The TXE# paths get 6.88 ns, not the 8.33 ns that a capture edge at the least
lag of RXF# and TXE# would give, because D in a slice flop needs the capture
edge later by its routed path. A third PLL output for the D flops would give
the TXE# paths 8.33 ns.

Checks
------

Each new check of the report was seen to fail on a bad input: run 1's
netlist stops with "pin sample with a reset" and run 2 fails on D setup.
Copies of run 4's folder failed as follows.

.. list-table:: Bad copies of run 4
   :header-rows: 1

   * - Copy
     - Report
   * - usb clock at 2.5 ns, as at release 1.2
     - usb budget, output setup at the chip 0.27 ns
   * - capture clock two steps early
     - usb budget, D setup 0.22 ns
   * - one D path 0.6 ns longer in route_delays.json
     - usb budget, D setup 0.04 ns
   * - the TXE# sample's two routes 1.5 ns longer
     - pin samples to the usb clock (21 faults), worst slack -0.83 ns
   * - nextpnr's critical path between the clocks 1 ns longer
     - longest path from a pin sample 5.65 ns, under nextpnr's 6.65 ns
   * - the report itself, not counting I/O registers as timed
     - crossing ... -> usb_rd_n_TRELLIS_IO_B$IOL.TXDATA0 not timed here

make fpga-clock-test checks the lag of both clocks behind CLKOUT; a top
with the capture clock one step late failed it three times.

The port's cycle behaviour was compared with the parent's on the host unit
testbench, seeds 1 to 3. The write rates are equal: 0.996, 0.997 and 0.996
bytes per clock with TXE# low throughout, 0.997, 0.997 and 0.999 over the
clocks with TXE# low under random pauses. The unit testbench releases the
usb reset at a clock edge, which Verilator lets the port's flops see at that
edge. The parent's samples then still held their reset value, and the new
ones the pins, so after each release the new port can react one clock
sooner, and seed 1 moves one byte more to the device (108,399 against
108,398). A release from the reset synchronizer, as in the image and the
top-level testbench, follows the edge, and the two ports then behave alike.

Not run: seeds 1 and 2, the units alone, the host interface alone
(make host-timing), and the full release target. The out-of-context runs
of the host interface no longer time the paths from the samples, which now
cross two clock ports; only the full image report does.
