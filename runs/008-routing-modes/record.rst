Timing-driven and congestion-only routing of one placement
==========================================================

The repository head (commit 9e5a68b, the floorplan of run 006) was exported
to a frozen tree and synthesized (make fpga-synth, 194 s, 42,542 LUT4 and
33,401 flip-flops by the unit table). It was placed once with the static
placer (seed 1, ``--no-route --write``) and the placed netlist was routed
twice by router2 in separate runs (``--no-place`` on the written netlist).
Once as usual, and once with the ``timing_driven`` setting of the placed
netlist cleared, so that router2 gives every arc the full congestion cost.
Router2 divides the congestion cost of an arc by up to twenty when the arc
is critical, and with the core clock 20 percent short of its target that
could have kept the failing control paths on shared wires.

Result
------

The cause is not the timing weighting. The congestion-only run oscillated
earlier and higher than the timing-driven one, and both left the overuse in
the same spot: columns 40 to 60, rows 10 to 30, on the nets of the output
units of lanes 0 and 1 (``row_out``, ``selected``, ``transformed`` and
``column_out``). The placement puts the output unit logic of lane 1 above
its multipliers (rows 18 to 30, columns 37 to 82 for the middle 80 percent
of its cells), next to the output unit of lane 0 (rows 3 to 19, columns 43
to 75). Both units' parameter and output bank
RAMs sit in the middle of row 22, which the two lanes share.

======================  ==============  ===============
figure                  timing-driven   congestion only
======================  ==============  ===============
least overuse           21 (pass 158)   242 (pass 37)
overuse when stopped    676 (pass 292)  1,258 (pass 65)
share of the least      86%             78%
overuse on output unit
nets of lanes 0 and 1
======================  ==============  ===============

Router2 overuse of the timing-driven run::

    iter=10  overused=2153
    iter=50  overused=96
    iter=150 overused=30
    iter=220 overused=25
    iter=290 overused=548

Placement estimates of this run::

    Max frequency for clock           '$glbnet$clk_sdram': 79.66 MHz (FAIL at 100.00 MHz)
    Max frequency for clock   '$glbnet$subsystem.clk_usb': 76.04 MHz (PASS at 60.00 MHz)
    Max frequency for clock '$glbnet$clk_register_source': 104.79 MHz (PASS at 25.00 MHz)
    Max frequency for clock            '$glbnet$clk_core': 40.89 MHz (FAIL at 50.00 MHz)

The placement took 491 s (HPWL 469,926 after legalising). Reloading the
placed netlist repacks it, and the bel of every cell was compared before and
after routing in the later runs.

Reloading the placed netlist loses the derived clock constraints (found
afterwards, see run 010), so both routings ran against the default 12 MHz
target. The timing-driven run therefore weighted arcs by their share of the
longest path, not by a failing slack, and the hypothesis of a failing core
clock holding critical arcs on shared wires was tested only in that weaker
form. The placement of the overuse settles the matter either way.

Unchecked: neither run finished routing, so no routed timing, hold or
crossing figures exist. The timing-driven run was stopped at pass 292 and
the congestion-only run at pass 65, both while the overuse was rising.
