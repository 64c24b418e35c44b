#!/usr/bin/env python3
import argparse
import contextlib
import io
import sys
from pathlib import Path

import report


def faults_of(path, design):
    netlist = report.Netlist(path, design)
    rows, _ = report.netlist_rows(netlist)
    with contextlib.redirect_stdout(io.StringIO()):
        return netlist, rows, report.check_synchronizer_outputs(netlist, rows), report.check_reset_samplers(netlist)


def top_cells(design):
    return next(module for module in design["modules"].values() if module.get("attributes", {}).get("top"))["cells"]


def plant_pointer_load(path, design):
    # a Gray pointer's first flop also feeds a LUT
    netlist, rows, _, _ = faults_of(path, design)
    first = sorted(endpoint["cell"] for (row, _, _, _), endpoints in rows.items() if row == "gray"
                   for endpoint in endpoints)
    if not first:
        raise report.ReportError("no Gray pointer first flop to plant a load on")
    flop = first[0]
    top_cells(design)["planted_pointer_load"] = {
        "type": "LUT4", "parameters": {"INIT": "1010101010101010"}, "attributes": {},
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": {"A": netlist.cells[flop]["connections"]["Q"], "B": ["0"], "C": ["0"], "D": ["0"],
                        "Z": [max(netlist.driver) + 1]}}
    return flop, "planted_pointer_load"


def plant_foreign_clear(path, design):
    # a register flop that other register flops sample is cleared by the
    # reset of a usb flop
    netlist = report.Netlist(path, design)
    usb = next(name for name in sorted(netlist.cells) if netlist.kind(name) == "TRELLIS_FF"
               and netlist.scope(name) == "subsystem.host.port" and report.reset_bit(netlist, name) is not None)
    for name in sorted(netlist.cells):
        if (netlist.kind(name) != "TRELLIS_FF" or netlist.scope(name) != "subsystem.control.registers"
                or report.reset_bit(netlist, name) is None or netlist.launch_domain(name, "Q") != "register"):
            continue
        loads = netlist.users[netlist.cells[name]["connections"]["Q"][0]]
        if any(netlist.kind(load) == "TRELLIS_FF" and load != name for load, _ in loads):
            top_cells(design)[name]["connections"]["LSR"] = netlist.cells[usb]["connections"]["LSR"]
            return name, "subsystem.control.registers"
    raise report.ReportError("no register flop of subsystem.control.registers sampled by another flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist.json of the synthesized image")
    arguments = parser.parse_args()
    path = Path(arguments.netlist)
    try:
        _, _, synchronizer_clean, sampler_clean = faults_of(path, report.load_json(path))
        missed = []

        design = report.load_json(path)
        flop, marker = plant_pointer_load(path, design)
        print(f"planted: Gray pointer first flop {flop} also drives {marker}")
        _, _, synchronizer, _ = faults_of(path, design)
        caught = [fault for fault in synchronizer if fault not in synchronizer_clean and marker in fault]
        print(f"caught: {caught[0]}" if caught else "missed by the synchronizer check")
        missed += [] if caught else ["synchronizer output"]

        design = report.load_json(path)
        flop, marker = plant_foreign_clear(path, design)
        print(f"planted: register flop {flop} cleared by a usb reset")
        _, _, _, sampler = faults_of(path, design)
        caught = [fault for fault in sampler if fault not in sampler_clean and f"cells of {marker} " in fault]
        print(f"caught: {caught[0]}" if caught else "missed by the reset sampler check")
        missed += [] if caught else ["reset sampler"]
    except (report.ReportError, OSError, StopIteration) as error:
        print(f"crossing faults: {error or 'no flop to plant on'}", file=sys.stderr)
        return 1
    if missed:
        print(f"crossing faults: planted faults missed by the {' and '.join(missed)} check", file=sys.stderr)
        return 1
    print("crossing faults: every planted fault caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
