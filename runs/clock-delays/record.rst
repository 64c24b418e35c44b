Clock delays read from the routed design
========================================

The USB input budget used an assumed clock insertion delay from pin H25 to
the bank 3 I/O registers, and the register and core hold check an assumed
skew. flow/route_delays.py now traces every clock pin of the routed design
back to its PLL output or pad, joining the pieces of each global net with the
tap, spine and quadrant table of the Trellis database, and writes the least
and greatest delay of each clock into route_delays.json. The report fails
when that section is missing or a clock pin is not traced.

The routed design of release 1.0 (seed 1) was loaded back into nextpnr and
the script run on it. Its data-net delays matched the run's own file
exactly, and seed 4 gave the same clock figures.

.. list-table:: Clock delays, release 1.0 seed 1
   :header-rows: 1

   * - Clock
     - Least
     - Greatest
   * - USB, H25 to the 13 bank 3 I/O registers
     - 1.506 ns
     - 1.605 ns
   * - core
     - 0.400 ns
     - 0.486 ns
   * - register
     - 0.427 ns
     - 0.486 ns

nextpnr 0.11.1 and the Trellis database give the global clock network no
delay beyond 50 ps per pip, so every figure is a least delay, not a silicon
figure. With 1.51 ns in place of the assumed t_ck the falling-edge USB
capture had -1.39 ns of setup, which led to the PLL capture of
runs/027-usb-pll-capture. The register and core hold bound is now the PLL
phase error (0.2 ns, assumed) plus the routed skew of each launching and
capturing pair plus the hold time, 0.48 ns at most, and the least margin on
seed 1 was 0.23 ns.

The report was seen to fail on a routed file with no clock section, with the
USB clock's routing removed (753 clock pins not traced), with one I/O
register's delay missing, and with one core capture clock delayed by 0.3 ns
(a hold fault).
