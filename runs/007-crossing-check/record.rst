Routed delays of the Gray pointer crossings
===========================================

nextpnr ignores set_false_path, so the crossings are checked from the routed
design instead. flow/crossings.py runs after routing (``--post-route``) and
lists every connection from a flop of one clock to a flop of another, and
every connection into logic whose output reaches a flop of another clock,
with its routed delay from ``getNetinfoRouteDelay``. flow/report.py then
takes each connection whose net or sink names a Gray pointer, adds the
largest flop clock-to-output and setup delay found in the routed critical
paths of report.json, and requires the sum to stay within one period of the
faster clock of the pair. A Gray pointer bit that passes through logic, or a
missing crossings.json, fails the report.

No full image has been routed yet, so the check was run on the routed image
of the same top level with the front and back ends empty (seed 1, run in
the fpga build area before this work), by loading its routed netlist with
``nextpnr-ecp5 --run flow/crossings.py``. Every clock met its target there.

===============  ====  =======  ========
pair (from, to)  bits  longest  bound
===============  ====  =======  ========
core to sdram    17    1.68 ns  10.00 ns
sdram to core    17    1.66 ns  10.00 ns
core to usb      13    1.66 ns  16.67 ns
usb to core      13    1.63 ns  16.67 ns
register to usb  6     1.44 ns  16.67 ns
usb to register  6     1.67 ns  16.67 ns
===============  ====  =======  ========

The remaining flop-to-flop crossings are the phase-qualified register and
core paths (104 from register to core, longest route 1.58 ns, and 2 from
core to register) and single reset and ready synchronizer inputs, the longest
route 0.83 ns.

The check was seen to fail on three planted faults in copies of the routed
files: one Gray bit given a routed delay of 16.5 ns, one Gray bit marked as
reaching its synchronizer through logic, and crossings.json removed.

Unchecked: the full image, whose routing has not converged.
