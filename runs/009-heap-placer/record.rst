HeAP placer with the same bound sites
=====================================

The static placer packs the logic of each lane tightly around its bound
multipliers. HeAP honours the same bound multipliers and RAMs (the floorplan
binds them with user strength, which HeAP treats as fixed) and spreads the
logic to a lower density, so it was tried on the netlist of run 008 with the
floorplan of the repository head (seed 1, router2, timing-driven).

Result
------

HeAP placed the design in 88 s plus 593 s of annealing refinement and gave
the best core estimate so far, but its wire length is a tenth higher and
the SDRAM logic is spread over 46 columns instead of 23. Router2 fell far
more slowly than on the static placement and was stopped at pass 17 with
4,524 overused wires (the static placement of run 008 had 2,153 at pass 10
and 386 at pass 20).
The overuse was spread over the left half of the die (columns 10 to 50,
rows 20 to 70) on the output unit sums, the element products and the input
transform results. HeAP was not pursued further.

=================  ==========  =========
figure             run 008     HeAP
=================  ==========  =========
core estimate      40.89 MHz   47.27 MHz
sdram estimate     79.66 MHz   72.82 MHz
usb estimate       76.04 MHz   90.51 MHz
register estimate  104.79 MHz  85.14 MHz
HPWL, SA start     469,307     569,386
HPWL, SA end       443,931     502,972
router2 overuse    2,153       6,937
(pass 10)
=================  ==========  =========

Unchecked: routing was stopped at pass 17, so there are no routed figures,
and a lower HeAP density (``--placer-heap-beta``) was not tried.
