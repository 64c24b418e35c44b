Multipliers and block RAMs bound before placement
=================================================

The pre-place script binds all 114 multipliers and 133 block RAMs of the
engine and the interfaces to their sites, and constrains no logic. Element k
of every lane takes the same column in its multiplier row (rows 10, 34 and
58, spread evenly over the row), so each bit of the 576-bit tile word runs
straight down from its tile buffer slice to the three lanes. Weight bank m of
a lane sits beside elements 2m and 2m + 1, lanes 0 and 1 sharing row 22 and
lane 2 in row 70. The tile buffer slices sit in row 46 above the elements
they hold, the feature banks in the middle of row 82, the SDRAM FIFO RAMs at
the left end of row 46 and the host FIFO RAMs at the right end of row 70. In
this run the output unit multipliers sat at the right end of each row.

The static placer treats bound cells as fixed from its first iteration, so
the logic of each lane gathers around its own multipliers and the logic
legaliser finishes in about two minutes. The host bridge now sits beside its
USB pins.

Result
------

Router2 (from the same placement, seed 1) brought the overuse down to 1,166
wires at pass 24 and then oscillated between 1,300 and 2,000 wires up to pass
46, where it was stopped after 22 minutes. Router1 on the same placement
stalled at about 12,300 overused wires after 22 minutes and was stopped.

Placement estimate of run r06 (seed 1)::

    Max frequency for clock '$glbnet$clk_sdram': 102.23 MHz (PASS at 100.00 MHz)
    Max frequency for clock '$glbnet$subsystem.clk_usb': 79.10 MHz (PASS at 60.00 MHz)
    Max frequency for clock '$glbnet$clk_register_source': 116.96 MHz (PASS at 25.00 MHz)
    Max frequency for clock '$glbnet$clk_core': 35.07 MHz (FAIL at 50.00 MHz)

=====================  ==========  =============  ==========
figure                 baseline    this run       seed 3
=====================  ==========  =============  ==========
core estimate          42.46 MHz   35.07 MHz      32.88 MHz
usb estimate           54.87 MHz   79.10 MHz      75.88 MHz
sdram estimate         107.02 MHz  102.23 MHz     107.67 MHz
register estimate      102.92 MHz  116.96 MHz     120.98 MHz
HPWL after legalising  635,978     479,247
router2 overuse        48,248 at   26,603 at
                       pass 3      pass 3, 1,166
                                   at pass 24
=====================  ==========  =============  ==========

Utilisation is unchanged from the baseline (45,649 TRELLIS_COMB, 32,521
TRELLIS_FF, 141 DP16KD, 114 MULT18X18D).

Open: the core estimate fell, and the remaining overuse did not clear. No
critical path is printed before routing, so the core path was estimated
with a rough distance model over the placed netlist (not a project tool,
not nextpnr's timer). Its longest core paths run from the layer sequencer's
configuration registers through the DMA address arithmetic, from the event
counters into the register read value, and through the output unit's
requantization adder, each crossing 40 to 60 columns. These figures were not
confirmed by a routed timing report.
