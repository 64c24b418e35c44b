#!/usr/bin/env python3
"""Write the assignments that connect the probes of the netlist shim to nets of the synthesized image."""

import argparse
import json
import sys

PLL_PINS = {"CLKOS": "clk_core", "CLKOP": "clk_sdram", "CLKOS2": "clk_register_source", "LOCK": "pll_locked"}
BUSES = {"sdram_dq": ("sdram_dq_oe", 32), "usb_data": ("usb_data_oe", 8)}


class ProbeError(Exception):
    pass


def bit_names(module):
    # public name and index of every net bit, shortest name first
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (len(item[0]), item[0])):
        if net.get("hide_name", 0) or name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = (name, index, len(net["bits"]), net.get("offset", 0), net.get("upto", 0))
    return names


def reference(bit, names, instance):
    if bit in ("0", "1"):
        return "1'b" + bit
    if bit not in names:
        raise ProbeError("net bit %r has no public name" % (bit,))
    name, index, width, offset, upto = names[bit]
    text = "%s.\\%s " % (instance, name)
    if width == 1:
        return text
    return "%s[%d]" % (text, (width - 1 - index if upto else index) + offset)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys json netlist")
    parser.add_argument("output", help="include file for the shim")
    parser.add_argument("--top", default="npu_fpga_top")
    parser.add_argument("--instance", default="image")
    parser.add_argument("--pll", default="pll", help="instance of the PLL that makes the core clocks")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get(args.top)
    if module is None:
        print("netlist_probes.py: no module %s in %s" % (args.top, args.netlist))
        return 1
    names = bit_names(module)
    port_bits = {}
    for port, (probe, width) in BUSES.items():
        bits = module["ports"][port]["bits"]
        if len(bits) != width:
            print("netlist_probes.py: port %s has %d bits, expected %d" % (port, len(bits), width))
            return 1
        for index, bit in enumerate(bits):
            port_bits[bit] = (probe, index)

    # Probes are found through cell pins, because net names change with every
    # synthesis. T high releases a pad, so the output enable is its inverse.
    lines = []
    pads = []
    found = {}
    try:
        for cell_name, cell in sorted(module["cells"].items()):
            if cell["type"] == "EHXPLLL" and cell_name == args.pll:
                for pin, probe in PLL_PINS.items():
                    lines.append("assign %s = %s;" % (probe, reference(cell["connections"][pin][0], names, args.instance)))
                    found[probe] = cell_name
            elif cell["type"] == "TRELLIS_IO":
                pad = cell["connections"]["B"][0]
                if pad not in port_bits:
                    continue
                probe, index = port_bits[pad]
                release = cell["connections"].get("T")
                if not release:
                    raise ProbeError("pad cell %s on %s[%d] has no T input" % (cell_name, probe, index))
                pads.append((probe, index, reference(release[0], names, args.instance)))
                found["%s[%d]" % (probe, index)] = cell_name
    except ProbeError as error:
        print("netlist_probes.py: %s" % error)
        return 1

    expected = set(PLL_PINS.values()) | {"%s[%d]" % (probe, i) for probe, width in BUSES.values() for i in range(width)}
    missing = sorted(expected - set(found))
    if missing:
        print("netlist_probes.py: no cell found for %s" % ", ".join(missing))
        return 1
    lines += ["assign %s[%d] = ~%s;" % pad for pad in sorted(pads)]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("netlist_probes.py: %d probes written to %s" % (len(lines), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
