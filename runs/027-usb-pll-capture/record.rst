USB inputs on a PLL locked to CLKOUT
====================================

With the routed clock delay in the budget the falling-edge capture of RXF#,
TXE# and D had no setup left (runs/clock-delays). The USB clock now comes
from the lower-right PLL, whose reference input has a dedicated path from
H25. The PLL runs its VCO at 600 MHz, CLKOP returns to CLKFB through a DCCA
on the clock network, and CLKOS, 2.5 ns after CLKOP, clocks the usb domain.
The usb domain stays in reset while that PLL is unlocked (usb_clock_ready).
The phase splits the 0.48 ns that input setup and output setup share at any
phase, so the inputs keep 0.21 ns, not the 0.5 ns aimed at.

Seed 1 was placed and routed at e240bdf with this change (the RTL of the
release plus the F(2,3) model work, no F(2,3) RTL), with ``make fpga-route``.

.. code-block:: text

   clock                                      achieved   target  verdict
   $glbnet$clk_core                              47.02    50.00  FAIL
   $glbnet$clk_register_source                   73.74    25.00  PASS
   $glbnet$clk_sdram                            107.67   100.00  PASS
   $glbnet$clk_usb                               68.42    60.00  PASS
   hold violations 0
   usb                usb_pll.CLKOS                   753  0.400    0.486
   usb clock from usb_pll.CLKOS, phase 2.501 ns after CLKOP, fed back through usb_feedback_buffer
   usb reference path 1.206 ns routed, 2.000 ns greatest; to 13 I/O registers 0.450 to 0.450 ns; back to CLKFB 0.550 to 0.550 ns

.. list-table:: USB margins on the assumed figures of Board interface timing
   :header-rows: 1

   * - Check
     - Margin
   * - input setup
     - 0.21 ns
   * - input hold
     - 2.70 ns
   * - output setup
     - 0.27 ns
   * - output hold
     - 5.41 ns

The report computes these from the routed delays and the PLL settings and
fails on a negative margin; a copy of the routed file with another CLKOS
phase failed with output setup -1.40 ns. The core clock missed on this seed
as it did at the release (49.62 MHz), for reasons unrelated to the USB paths.

The top-level cable-pull cases pass with and without the lock reset, because
a new session start recovers the host protocol either way, so the lock path
is covered by the reset bench (reset_usb_tb) and the clock bench
(fpga-clock-test), each of which fails with usb_clock_ready tied high.
Not checked: the PLL's phase error and duty cycle, which are assumed.
