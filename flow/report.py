#!/usr/bin/env python3
import argparse
import collections
import heapq
import json
import re
import sys
from pathlib import Path

# estimates per unit instance of npu_subsystem, from the requirements table
ESTIMATES = {
    "front": {"units": "feature banks, input transforms, tile buffer, input DMA",
              "LUT4": 13700, "DP16KD": 65, "MULT18X18D": 0},
    "back": {"units": "weight buffer, lanes, output units, weight and output DMA",
             "LUT4": 21900, "DP16KD": 65, "MULT18X18D": 114},
    "memory": {"units": "SDRAM controller and speed bridge",
               "LUT4": 2500, "DP16KD": 4, "MULT18X18D": 0},
    "host+control": {"units": "host bridge, register bus, sequencer, trace, host DMA",
                     "LUT4": 7200, "DP16KD": 19, "MULT18X18D": 0},
}
UNIT_OF_INSTANCE = {"front": "front", "back": "back", "memory": "memory",
                    "host": "host+control", "control": "host+control"}
TOTAL_ESTIMATE = {"LUT4": 45300, "DP16KD": 153, "MULT18X18D": 114}

# LUT4 equivalents of each synthesized cell, as nextpnr counts them
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
REPORTED = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_IO",
            "IOLOGIC", "EHXPLLL")

UTILISATION_LINE = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")
PAIR_LINE = re.compile(r"Info: Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns$")
FMAX_LINE = re.compile(
    r"(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


class ReportError(Exception):
    pass


def load_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"cannot read {path}: {error}") from error


def section(data, key, path):
    if key not in data:
        raise ReportError(f"{path}: no '{key}' section")
    return data[key]


def log_utilisation(path):
    lines = Path(path).read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines)
                     if line.strip() == "Info: Device utilisation:")
    except StopIteration:
        raise ReportError(f"{path}: no 'Device utilisation' section") from None
    table = {}
    for line in lines[start + 1:]:
        if not line.strip() or line.strip() == "Info:":
            break
        match = UTILISATION_LINE.match(line)
        if match is None:
            raise ReportError(f"{path}: cannot parse utilisation line '{line.strip()}'")
        name, used, available, _ = match.groups()
        table[name] = (int(used), int(available))
    if not table:
        raise ReportError(f"{path}: empty 'Device utilisation' section")
    return table


def log_fmax(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        if "Max frequency for clock" in line:
            match = FMAX_LINE.match(line.strip())
            if match is None:
                raise ReportError(f"{path}: cannot parse '{line.strip()}'")
            clock, achieved, verdict, target = match.groups()
            found[clock] = (float(achieved), verdict, float(target))
    return found


# Clock domains by the last part of their clock net name. The register clock
# is the PLL output that the divider passes through unchanged on the FPGA.
DOMAIN_OF_CLOCK = {"clk_core": "core", "clk_register_source": "register", "clk_register": "register",
                   "clk_sdram": "sdram", "clk_sdram_forward": "sdram forward", "clk_usb": "usb",
                   "clk_usb_capture": "usb capture", "clk_usb_feedback": "usb feedback", "clk": "clk"}
PHASE_FAMILY = {"core", "register"}
DATA_PORTS_EXCLUDED = {"LSR", "CLK"}

# dual-clock FIFOs: write domain, read domain, pointer bits
FIFOS = {
    "subsystem.memory.command_fifo": ("core", "sdram", 3),
    "subsystem.memory.write_fifo": ("core", "sdram", 7),
    "subsystem.memory.return_fifo": ("sdram", "core", 7),
    "subsystem.host.request_fifo": ("usb", "register", 3),
    "subsystem.host.response_fifo": ("register", "usb", 3),
    "subsystem.host.command_fifo": ("usb", "core", 6),
    "subsystem.host.result_fifo": ("core", "usb", 7),
}

# Two-stage synchronizers of a level: the launching and capturing clocks, the
# instance of the one flop that launches the level and the crossing. The
# SDRAM ready flag is synchronized inside the memory system itself, so its
# first flop is the one SDRAM to core connection the memory system may have.
LEVEL_SYNCHRONIZERS = {
    "subsystem.memory": ("sdram", "core", "subsystem.memory.controller", "SDRAM ready"),
    "subsystem.control.registers.sdram_ready_synchronizer": ("core", "register", "subsystem.memory",
                                                             "SDRAM ready, register copy"),
    "subsystem.resets.quiet_to_register": ("sdram", "register", "subsystem.memory.controller", "SDRAM quiet"),
    "subsystem.resets.quiesce_to_sdram": ("register", "sdram", "subsystem.resets", "SDRAM soft reset request"),
    "subsystem.resets.toggle_to_register": ("usb", "register", "subsystem.resets", "USB clock activity toggle"),
    "subsystem.resets.drain_to_core": ("register", "core", "subsystem.resets", "core drain request"),
    "subsystem.resets.drained_to_register": ("core", "register", "subsystem.memory", "core drained"),
    "subsystem.resets.released_to_register": ("core", "register", "subsystem.resets", "core reset tree released"),
    "subsystem.host.core_seen_by_usb": ("core", "usb", "subsystem.host.reset_branch", "core side out of reset"),
    "subsystem.host.usb_seen_by_register": ("usb", "register", "subsystem.resets", "usb side out of reset, register"),
    "subsystem.host.usb_seen_by_core": ("usb", "core", "subsystem.resets", "usb side out of reset, core"),
}

# Each side of a dual-clock FIFO takes the other side's reset through its own
# synchronizer of a level. The other side's reset comes from its domain's
# reset synchronizer, from the flop that holds the usb reset, or where the
# other side is the core, from the core reset tree's branch of the FIFO's unit.
LEVEL_SYNCHRONIZERS.update({
    "subsystem.memory.command_fifo.write_reset": ("sdram", "core", "subsystem.resets.sdram_reset",
        "bridge command FIFO, SDRAM reset to the core side"),
    "subsystem.memory.command_fifo.read_reset": ("core", "sdram", "subsystem.memory.reset_branch",
        "bridge command FIFO, core reset to the SDRAM side"),
    "subsystem.memory.write_fifo.write_reset": ("sdram", "core", "subsystem.resets.sdram_reset",
        "bridge write-data FIFO, SDRAM reset to the core side"),
    "subsystem.memory.write_fifo.read_reset": ("core", "sdram", "subsystem.memory.reset_branch",
        "bridge write-data FIFO, core reset to the SDRAM side"),
    "subsystem.memory.return_fifo.write_reset": ("core", "sdram", "subsystem.memory.reset_branch",
        "bridge return FIFO, core reset to the SDRAM side"),
    "subsystem.memory.return_fifo.read_reset": ("sdram", "core", "subsystem.resets.sdram_reset",
        "bridge return FIFO, SDRAM reset to the core side"),
    "subsystem.host.request_fifo.write_reset": ("register", "usb", "subsystem.resets.register_reset",
        "host request FIFO, register reset to the usb side"),
    "subsystem.host.request_fifo.read_reset": ("usb", "register", "subsystem.resets",
        "host request FIFO, usb reset to the register side"),
    "subsystem.host.response_fifo.write_reset": ("usb", "register", "subsystem.resets",
        "host response FIFO, usb reset to the register side"),
    "subsystem.host.response_fifo.read_reset": ("register", "usb", "subsystem.resets.register_reset",
        "host response FIFO, register reset to the usb side"),
    "subsystem.host.command_fifo.write_reset": ("core", "usb", "subsystem.host.reset_branch",
        "host command FIFO, core reset to the usb side"),
    "subsystem.host.command_fifo.read_reset": ("usb", "core", "subsystem.resets",
        "host command FIFO, usb reset to the core side"),
    "subsystem.host.result_fifo.write_reset": ("usb", "core", "subsystem.resets",
        "host result FIFO, usb reset to the core side"),
    "subsystem.host.result_fifo.read_reset": ("core", "usb", "subsystem.host.reset_branch",
        "host result FIFO, core reset to the usb side"),
})

# No FIFO side takes another domain's reset on its clear input, so no crossing
# belongs to the FIFO reset row.
DOMAIN_RESET = {}
CORE_BRANCH = {}

# Reset crossings by receiving instance and launching clock: the capturing
# clock, the instance of the one flop that may launch the reset, the
# crossing and the number of flops it resets. The power-on release flop sits
# at the top level of the image, which has no instance path. The phase toggle
# of the divider is a register flop reset by the divider's own core reset.
POWER_ON = None
RESET_CROSSINGS = {
    ("subsystem.resets.register_reset", "core"): ("register", POWER_ON, "power-on release", 2),
    ("subsystem.resets.sdram_reset", "core"): ("sdram", POWER_ON, "power-on release", 2),
    ("subsystem.resets.usb_reset", "core"): ("usb", POWER_ON, "power-on release", 2),
    ("subsystem.resets.usb_power_on", "core"): ("usb", POWER_ON, "power-on release", 2),
    ("subsystem.resets.core_reset", "register"): ("core", "subsystem.resets", "core soft reset hold", 2),
    ("subsystem.resets.sdram_reset", "register"): ("sdram", "subsystem.resets", "SDRAM soft reset hold", 2),
    ("subsystem.resets.usb_reset", "register"): ("usb", "subsystem.resets", "USB watchdog reset", 2),
    ("subsystem.divider", "core"): ("register", "subsystem.resets.divider_reset", "divider reset", 1),
}

# the power-on reset is asserted from the board reset pin and the PLL lock
BOARD_RESET = "board_reset_n"


ROW_TITLES = {
    "gray": "Gray pointer bits of the dual-clock FIFOs",
    "level": "two-stage synchronizers of a level",
    "phase": "register and core, qualified by the phase signal",
    "reset": "reset release, two-stage synchronizer per domain",
    "fifo reset": "FIFO reset of either side, synchronized release",
    "power-on": "reset assertion from the pins and PLL locks",
    "pins": "I/O pins, budgeted in the interface timing",
    "usb phases": "usb capture and usb clocks, two outputs of one PLL",
}

# why a row without a bound is safe
UNTIMED_REASONS = {
    "reset": "assertion is asynchronous and needs no edge; release is resampled by two flops",
    "fifo reset": "assertion is asynchronous; each side leaves reset through its own two flops",
    "power-on": "asynchronous assertion from the board reset and the PLL locks",
    "pins": "timed against the SDRAM and USB interface budgets, not here",
    "usb phases": "timed below with the USB budget, against the distance between the two phases",
}

# Hold between the register and core clocks, which nextpnr does not relate.
# The bound of a path is the phase error between two PLL outputs of SDRAM
# interface timing (t_pll, assumed), plus the skew of the two routed clock
# trees from the PLL to the launching and the capturing cell, plus the
# largest hold time of any data, enable or address input of the capturing
# cell in the Trellis timing database of speed grade 7. The routed clock
# delays start at the PLL output pins, so they do not contain t_pll.
PLL_PHASE_ERROR = 0.2
HOLD_TIME = {"TRELLIS_FF": 0.27, "DP16KD": 0.36}
# least clock to output of a slice flop in the same database; other cells
# are given none, which can only shorten a path
CLOCK_TO_OUTPUT = {"TRELLIS_FF": 0.378}
HOLD_ROWS = ("phase", "level")

# USB FIFO figures of Board interface timing, all assumed, as (least,
# greatest): period T, chip clock to output t_cq, chip setup t_s and hold
# t_hd, chip OE# to data t_oe, flight time t_fl, I/O register clock to pad
# t_co and to high impedance t_off, pad to I/O register t_in, and I/O
# register setup t_su and hold t_h.
USB_FIGURES = {"T": (16.67, 16.67), "t_cq": (0.0, 9.0), "t_s": (7.5, 7.5), "t_hd": (0.0, 0.0),
               "t_oe": (0.0, 9.0), "t_fl": (0.4, 0.5), "t_co": (1.5, 3.0), "t_off": (0.0, 4.0),
               "t_in": (0.5, 1.0), "t_su": (0.3, 0.3), "t_h": (0.3, 0.3)}
# Pad to the fabric for D, which is sampled in a slice flop: the least of
# t_in and the greatest PAD to PADDI of LVCMOS33 in the Trellis timing
# database of speed grade 7 (0.956 to 1.055 ns).
USB_PAD_TO_FABRIC = (0.5, 1.055)
# Phase error of a usb clock at its loads beyond the routed delays: the
# PLL's static phase offset and jitter (t_spo) and the phase error between
# two PLL outputs at their loads (t_pll), both assumed. Between the capture
# and the usb clock only t_pll applies, because both follow one loop.
USB_PHASE_ERROR = 0.3 + 0.2
USB_OUTPUT_ERROR = 0.2
# The routed delay from H25 to the PLL's reference input counts 50 ps for
# each pip of its dedicated route, so the greatest figure is assumed.
USB_REFERENCE_ASSUMED = 2.0
# Every setup and hold figure of the budget keeps this much.
USB_MARGIN = 0.5
# the PLL output of each usb clock
USB_OUTPUTS = {"usb": "CLKOS", "usb capture": "CLKOS2"}

# Greatest delays of the logic arcs of a slice by mode, from the same
# database, and the greatest clock to output of a slice flop and of an I/O
# register, the latter as nextpnr takes it, above the database's 0.419 ns.
LOGIC_DELAY = {
    "LOGIC": {**{(pin, "F"): 0.208 for pin in "ABCD"}, **{(pin, "OFX"): 0.354 for pin in "ABCD"},
              ("FXA", "OFX"): 0.209, ("FXB", "OFX"): 0.211, ("M", "OFX"): 0.225},
    "CCU2": {**{(pin, "F"): 0.607 for pin in "ABCD"}, **{(pin, "FCO"): 0.401 for pin in "ABCD"},
             ("FCI", "F"): 0.412, ("FCI", "FCO"): 0.063},
    "DPRAM": {(pin, "F"): 0.208 for pin in "ABCD"},
}
LATEST_CLOCK_TO_OUTPUT = {"TRELLIS_FF": 0.46, "IOLOGIC": 0.5}


def domain_of_event(event):
    if event == "<async>":
        return "async"
    clock = event.split()[-1].replace("$glbnet$", "").split(".")[-1]
    if clock not in DOMAIN_OF_CLOCK:
        raise ReportError(f"unknown clock '{event}' in the timing report")
    return DOMAIN_OF_CLOCK[clock]


# logic cells of the synthesized netlist, which pass every input on
SYNTHESIS_LOGIC = ("LUT4", "CCU2C", "PFUMX", "L6MUX21")


class Netlist:
    """cell types, instance paths, drivers and clocks of the synthesized or routed netlist"""

    def __init__(self, path, design=None):
        design = design or load_json(path)
        top = next((module for module in section(design, "modules", path).values()
                    if module.get("attributes", {}).get("top")), None)
        if top is None:
            raise ReportError(f"{path}: no top module")
        self.cells = top["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, port)
        self.users = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(port) == "input":
                    for bit in bits:
                        self.users[bit].append((name, port))
        self.passed = {}
        self.net_of_bit = {}
        self.top_net_of_bit = {}
        self.names_of_bit = collections.defaultdict(list)
        for name, net in top.get("netnames", {}).items():
            for bit in net["bits"]:
                if bit not in self.net_of_bit or name.startswith("$glbnet$"):
                    self.net_of_bit[bit] = name
                if "." not in name.replace("$glbnet$", ""):
                    self.top_net_of_bit.setdefault(bit, name)
        for name, net in top.get("netnames", {}).items():
            offset = parameter({"parameters": net.get("attributes", {})}, "offset") or 0 if len(net["bits"]) > 1 else None
            for index, bit in enumerate(net["bits"]):
                self.names_of_bit[bit].append(name if offset is None else f"{name}[{index + offset}]")
        self.domains_of_bit = {}
        self.sources_of_bit = {}
        self.resolving = set()
        self.held = {}

    def kind(self, name):
        return self.cells[name]["type"] if name in self.cells else None

    def scope(self, name):
        if name not in self.cells:
            return None
        return self.cells[name].get("attributes", {}).get("scopename", "").replace(" ", ".") or None

    def clock_port(self, name, port):
        # the clock of a sequential output, or None where the output is logic
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "DP16KD":
            # In the 36-bit mode both halves of the read data leave on the
            # read clock, as nextpnr times them.
            if parameter(cell, "DATA_WIDTH_A") == 36:
                return "CLKB"
            return "CLKA" if port.startswith("DOA") else "CLKB"
        if kind == "MULT18X18D":
            return "CLK0" if self.net_of_bit.get((cell["connections"].get("CLK0") or [None])[0]) else None
        if kind == "IOLOGIC":
            return "CLK" if port == "INFF" or port.startswith("RXDATA") else None
        if kind == "TRELLIS_FF":
            return "CLK"
        return None

    def launch_domain(self, name, port):
        clock_port = self.clock_port(name, port)
        if clock_port is None:
            return "async"
        bits = self.cells[name]["connections"].get(clock_port, [])
        if not bits or bits[0] not in self.net_of_bit:
            raise ReportError(f"{name}: no clock net on {clock_port}")
        return self.clock_domain(bits[0])

    def clock_domain(self, bit):
        # A synthesized clock net carries the port names of every instance
        # that it enters, so its top-level name decides.
        name = self.top_net_of_bit.get(bit, self.net_of_bit.get(bit))
        if name is None:
            raise ReportError(f"no net name for clock bit {bit}")
        return domain_of_event("posedge " + name)

    def passes(self, name):
        # input ports through which a logic cell passes data to its outputs,
        # or None for a sequential cell. Like nextpnr, a LUT RAM is passed
        # through its read address only, so its write is no path to its reader.
        if name in self.passed:
            return self.passed[name]
        cell = self.cells[name]
        directions = cell.get("port_directions", {})
        if cell["type"] not in ("TRELLIS_COMB", "TRELLIS_RAMW", "DCCA", "MULT18X18D", "TRELLIS_DPR16X4",
                                *SYNTHESIS_LOGIC) or any(
                self.clock_port(name, port) is not None for port, way in directions.items() if way == "output"):
            inputs = None
        elif cell.get("parameters", {}).get("MODE") == "DPRAM":
            inputs = ("A", "B", "C", "D")
        elif cell["type"] == "TRELLIS_DPR16X4":
            inputs = ("RAD",)
        else:
            inputs = tuple(port for port, way in directions.items() if way == "input")
        self.passed[name] = inputs
        return inputs

    def launches(self, name, port, limit=20000):
        # clock domains of the sequential cells that reach one input port
        # through logic alone, with those cells
        found = collections.defaultdict(set)
        cell = self.cells[name]
        stack = [bit for bit in cell["connections"].get(port, []) if bit in self.driver]
        seen = set()
        while stack:
            bit = stack.pop()
            source, source_port = self.driver[bit]
            if (source, source_port) in seen:
                continue
            seen.add((source, source_port))
            if len(seen) > limit:
                raise ReportError(f"fan-in of {name}.{port} exceeds {limit} cells")
            if self.clock_port(source, source_port) is not None:
                found[self.launch_domain(source, source_port)].add(source)
                continue
            inputs = self.passes(source)
            if inputs is None:
                found["async"].add(source)
                continue
            for input_port in inputs:
                stack.extend(bit for bit in self.cells[source]["connections"].get(input_port, [])
                             if bit in self.driver)
        return found


def parameter(cell, name):
    value = str(cell.get("parameters", {}).get(name, "")).strip()
    if value and set(value) <= {"0", "1"} and len(value) == 32:
        return int(value, 2)
    try:
        return int(value)
    except ValueError:
        return None


def crossing_endpoints(report, netlist):
    # Every endpoint with a launching clock other than its capturing clock,
    # with the sequential cells of the launching clock that reach it. The
    # report lists each net once, with the launching clock of its first
    # endpoint only. Where the endpoints of a net are reached from more than
    # one launching clock, the launching clocks are found in the netlist and
    # the delay of each is not known from the report.
    endpoints = []
    for net in section(report, "detailed_net_timings", "report.json"):
        grouped = collections.defaultdict(list)
        for endpoint in net["endpoints"]:
            grouped[(endpoint["cell"], endpoint["port"])].append(endpoint)
        single = all(len(entries) == 1 for entries in grouped.values())
        for (cell, port), entries in grouped.items():
            captures = {domain_of_event(entry["event"]) for entry in entries}
            if len(captures) != 1:
                raise ReportError(f"{cell}.{port} is captured by more than one clock")
            capture = captures.pop()
            if single:
                launch = domain_of_event(net["event"])
                if launch == capture:
                    continue
                walked = netlist.launches(cell, port)
                if launch not in walked:
                    raise ReportError(f"{cell}.{port}: no {launch} flop found behind it in the netlist")
                launches = {launch: walked[launch]}
                delay = (float(entries[0]["delay"][0]), float(entries[0]["delay"][1]))
            else:
                launches = netlist.launches(cell, port)
                delay = None
            for launch, sources in launches.items():
                if launch == capture:
                    continue
                endpoints.append({"launch": launch, "capture": capture, "cell": cell, "port": port,
                                  "driver": net["driver"], "driver_port": net["port"], "net": net["net"],
                                  "delay": delay, "sources": sources})
    return endpoints


def classify(endpoint, netlist, periods):
    # returns the row, the name within it, the bound in ns (None if untimed)
    # and a fault, or None when no row of the crossing list matches both the
    # flop that receives the crossing and the flop that launches it
    launch, capture, port = endpoint["launch"], endpoint["capture"], endpoint["port"]
    scope = netlist.scope(endpoint["cell"])
    sources = {netlist.scope(source) for source in endpoint["sources"]}
    one_source = len(endpoint["sources"]) == 1
    direct = (netlist.kind(endpoint["driver"]) == "TRELLIS_FF" and endpoint["driver_port"] == "Q"
              and endpoint["delay"] is not None and one_source)
    faster = lambda: min(periods[launch], periods[capture])

    if "async" in (launch, capture):
        if launch == "async" and port == "LSR":
            power_on = all(netlist.kind(source) == "EHXPLLL" or source.startswith(BOARD_RESET)
                           for source in endpoint["sources"])
            return ("power-on", scope or endpoint["cell"], None, None) if power_on else None
        return "pins", f"{launch} to {capture}", None, None

    if port == "LSR":
        if (scope, launch) in RESET_CROSSINGS:
            expected_capture, source, title, _ = RESET_CROSSINGS[(scope, launch)]
            if capture == expected_capture and sources == {source}:
                return "reset", f"{scope}, {title}", None, None if one_source else "from more than one flop"
        if scope in FIFOS and {launch, capture} == set(FIFOS[scope][:2]) and sources == {
                CORE_BRANCH.get(scope.rsplit(".", 1)[0]) if launch == "core" else DOMAIN_RESET.get(launch)}:
            return "fifo reset", scope, None, None if one_source else "from more than one flop"

    if scope in LEVEL_SYNCHRONIZERS and port not in DATA_PORTS_EXCLUDED:
        expected_launch, expected_capture, source, _ = LEVEL_SYNCHRONIZERS[scope]
        if (launch, capture) == (expected_launch, expected_capture) and sources == {source}:
            return "level", scope, faster(), None if direct else "through logic"

    if scope in FIFOS and port not in DATA_PORTS_EXCLUDED:
        write, read, _ = FIFOS[scope]
        if {launch, capture} == {write, read} and sources == {scope}:
            return "gray", scope, faster(), None if direct else "through logic"

    if {launch, capture} == PHASE_FAMILY and port != "LSR":
        return "phase", f"{launch} to {capture}", min(periods["core"], periods["register"]), None

    if (launch, capture) == ("usb capture", "usb") and port != "LSR":
        return "usb phases", "pin samples to the usb clock", None, None

    return None


def log_pair_delays(path):
    # the longest path of each pair of clocks, as nextpnr gives it after routing
    delays = {}
    for line in Path(path).read_text().splitlines():
        match = PAIR_LINE.match(line.strip())
        if match:
            source, sink, delay = match.groups()
            delays[(domain_of_event(source.strip()), domain_of_event(sink.strip()))] = float(delay)
    return delays


def shortest_paths(netlist, sinks, launch, targets, clocks):
    # The earliest arrival from any sequential cell of the launching clock at
    # each target input: the least routed delay of its clock, the least clock
    # to output, the least routed delay of each net and no delay through
    # logic, so no path is shorter than this. Each arrival keeps its path
    # delay without the clock and the cell that launched it.
    cone, starts, stack, seen = set(), set(), [], set()
    for cell, port in targets:
        stack.extend(netlist.cells[cell]["connections"].get(port, []))
    while stack:
        bit = stack.pop()
        if bit in seen or bit not in netlist.driver:
            continue
        seen.add(bit)
        source, source_port = netlist.driver[bit]
        if netlist.clock_port(source, source_port) is not None:
            if netlist.launch_domain(source, source_port) == launch:
                starts.add((source, source_port))
            continue
        inputs = netlist.passes(source)
        if inputs is None or source in cone:
            continue
        cone.add(source)
        for port in inputs:
            stack.extend(netlist.cells[source]["connections"].get(port, []))

    def routed(cell, port):
        if cell not in sinks or port not in sinks[cell]:
            raise ReportError(f"route_delays.json has no delay for {cell}.{port}")
        return sinks[cell][port][0]

    arrival, done, heap = {}, set(), []
    for cell, port in starts:
        clock = clock_arrival(clocks, launch, cell, netlist.clock_port(cell, port))[0]
        path = CLOCK_TO_OUTPUT.get(netlist.kind(cell), 0.0)
        heap.append((clock + path, path, cell, port, (cell, port)))
    heapq.heapify(heap)
    while heap:
        delay, path, cell, port, origin = heapq.heappop(heap)
        if (cell, port) in done:
            continue
        done.add((cell, port))
        for bit in netlist.cells[cell]["connections"].get(port, []):
            for user, user_port in netlist.users[bit]:
                step = routed(user, user_port)
                if (user, user_port) in targets:
                    if delay + step < arrival.get((user, user_port), (float("inf"),))[0]:
                        arrival[(user, user_port)] = (delay + step, path + step, origin)
                if user in cone and user_port in netlist.passes(user):
                    for output, direction in netlist.cells[user]["port_directions"].items():
                        if direction == "output" and (user, output) not in done:
                            heapq.heappush(heap, (delay + step, path + step, user, output, origin))
    return arrival


def read_clock_trees(folder):
    # the routed delay from the PLL output or the pad to every clock pin of
    # each clock domain, every pin traced
    path = folder / "route_delays.json"
    trees = load_json(path).get("clocks")
    if not trees:
        raise ReportError(f"{path} has no clock delays, so clock insertion and skew cannot be measured")
    clocks = {}
    print(f"{'clock':12} {'source':28} {'pins':>6} {'least':>6} {'greatest':>8}  (ns from the source)")
    for net, tree in sorted(trees.items()):
        domain = domain_of_event("posedge " + net)
        if tree.get("missing") or not tree.get("sinks"):
            raise ReportError(f"{path}: {tree.get('missing')} clock pins of {net} not traced to their source")
        delays = [delay for ports in tree["sinks"].values() for delay in ports.values()]
        print(f"{domain:12} {str(tree['source']):28} {len(delays):6d} {min(delay[0] for delay in delays):6.3f} "
              f"{max(delay[1] for delay in delays):8.3f}")
        clocks[domain] = tree
    for domain in ("core", "register", "usb"):
        if domain not in clocks:
            raise ReportError(f"{path}: no routed delays of the {domain} clock")
    return clocks


def clock_arrival(clocks, domain, cell, port):
    delay = clocks[domain]["sinks"].get(cell, {}).get(port)
    if delay is None:
        raise ReportError(f"no routed {domain} clock delay to {cell}.{port}")
    return delay


def usb_pll_phases(clocks, netlist):
    # The usb and capture clocks are two outputs of the PLL whose CLKOP
    # returns to CLKFB through the clock network. Each output's lag behind
    # CLKOP is taken from the PLL settings, within one period.
    pll = None
    for domain, output in USB_OUTPUTS.items():
        source = (clocks.get(domain) or {}).get("source") or ""
        name, _, pin = source.partition(".")
        if netlist.kind(name) != "EHXPLLL" or pin != output or pll not in (None, name):
            raise ReportError(f"the {domain} clock comes from {source or 'no source'}, not from {output} of the "
                              f"PLL of the usb clocks")
        pll = name
    feedback = clocks.get("usb feedback")
    if feedback is None or feedback.get("source") != f"{pll}.CLKOP":
        raise ReportError(f"{pll}.CLKOP does not return to CLKFB through the clock network")
    cell = netlist.cells[pll]
    names = ["CLKI_DIV", "CLKFB_DIV"] + [f"{output}_{setting}" for output in ("CLKOP", *USB_OUTPUTS.values())
                                         for setting in ("DIV", "CPHASE", "FPHASE")]
    settings = {name: parameter(cell, name) for name in names}
    dividers = {settings[f"{output}_DIV"] for output in ("CLKOP", *USB_OUTPUTS.values())}
    if (str(cell.get("parameters", {}).get("FEEDBK_PATH", "")).strip() != "CLKOP" or None in settings.values()
            or settings["CLKI_DIV"] != 1 or settings["CLKFB_DIV"] != 1 or len(dividers) != 1):
        raise ReportError(f"{pll}: settings {settings} are not a 1:1 PLL fed back from CLKOP")
    period = USB_FIGURES["T"][0]

    def lag(output):
        steps = ((settings[f"{output}_CPHASE"] + settings[f"{output}_FPHASE"] / 8)
                 - (settings["CLKOP_CPHASE"] + settings["CLKOP_FPHASE"] / 8))
        return (steps * period / settings["CLKOP_DIV"]) % period

    return pll, feedback, {domain: lag(output) for domain, output in USB_OUTPUTS.items()}


def clock_of(netlist, name):
    bits = netlist.cells[name]["connections"].get("CLK", [])
    if not bits or bits[0] not in netlist.net_of_bit:
        return None
    return domain_of_event("posedge " + netlist.net_of_bit[bits[0]])


def pad_of(netlist, bits):
    # the pad cell that drives a bit, or None
    driver = netlist.driver.get(bits[0]) if bits else None
    if driver is None or netlist.kind(driver[0]) != "TRELLIS_IO" or driver[1] != "O":
        return None
    return driver[0]


def port_of_pad(pad):
    return pad.split("_TRELLIS_IO")[0]


def has_reset(netlist, name):
    # the packer ties an unused set/reset input of a used cell to ground
    bits = netlist.cells[name]["connections"].get("LSR", [])
    return bool(bits) and netlist.net_of_bit.get(bits[0]) != "$PACKER_GND_NET"


def usb_registers(netlist):
    # The I/O registers on each usb clock and the slice flops that sample D.
    # The budget covers this arrangement only: rising edges, RXF# and TXE# in
    # I/O registers on the capture clock, every output in an I/O register on
    # the usb clock, and each D pin read by one capture flop straight from its
    # pad. The samples have no reset, whose release would be a path from the
    # usb clock that this report does not time.
    launch, capture, data = [], [], {}
    for name, cell in sorted(netlist.cells.items()):
        domain = clock_of(netlist, name) if cell["type"] in ("IOLOGIC", "TRELLIS_FF") else None
        if domain not in USB_OUTPUTS:
            continue
        if cell["type"] == "IOLOGIC":
            parameters = cell.get("parameters", {})
            if "INV" in (parameters.get("CLKIMUX"), parameters.get("CLKOMUX")):
                raise ReportError(f"{name}: I/O register on the falling edge of the {domain} clock")
            sampling = bool(cell["connections"].get("INFF"))
            driving = any(cell["connections"].get(port) for port in ("TXDATA0", "TSDATA0"))
            if domain == "usb" and (sampling or not driving):
                raise ReportError(f"{name}: I/O register on the usb clock that does not only drive its pin")
            if domain == "usb capture" and (driving or not sampling):
                raise ReportError(f"{name}: I/O register on the capture clock that does not only sample its pin")
            if domain == "usb capture" and has_reset(netlist, name):
                raise ReportError(f"{name}: pin sample with a reset")
            (launch if domain == "usb" else capture).append(name)
        elif domain == "usb capture":
            ports = [port for port in ("DI", "M") if cell["connections"].get(port)]
            pad = pad_of(netlist, cell["connections"][ports[0]]) if len(ports) == 1 else None
            if pad is None or port_of_pad(pad) != "usb_data":
                raise ReportError(f"{name}: flop on the capture clock that does not sample a D pin")
            if pad in data:
                raise ReportError(f"{pad} is sampled by {data[pad][0]} and {name}")
            if has_reset(netlist, name):
                raise ReportError(f"{name}: pin sample with a reset")
            data[pad] = (name, ports[0])
    sampled = sorted(port_of_pad(pad_of(netlist, netlist.cells[name]["connections"].get("PADDI", [])) or name)
                     for name in capture)
    if sampled != ["usb_rxf_n", "usb_txe_n"]:
        raise ReportError(f"I/O registers on the capture clock sample {sampled}, not usb_rxf_n and usb_txe_n")
    pads = sorted(name for name, cell in netlist.cells.items()
                  if cell["type"] == "TRELLIS_IO" and port_of_pad(name) == "usb_data")
    if not launch or not pads or sorted(data) != pads:
        raise ReportError(f"D pins sampled by capture flops: {sorted(data)}; usb data pads: {pads}")
    return launch, capture, data


def report_usb_budget(report, clocks, netlist, sinks):
    # Board interface timing of the USB FIFO. Each usb clock is an output of
    # a PLL whose CLKOP returns to CLKFB through the clock network, so its
    # edge at a register follows CLKOUT at the pad by the reference path,
    # plus the delay to the register less the delay back to CLKFB, plus the
    # lag of its output. Every figure is measured from a CLKOUT edge at the
    # chip pin.
    pll, feedback, phase = usb_pll_phases(clocks, netlist)
    figure = USB_FIGURES
    period = figure["T"][0]
    reference = (clocks["usb"].get("reference") or {}).get("delay")
    if reference is None:
        raise ReportError(f"route_delays.json has no reference path into {pll}.CLKI from a pad")
    reference = (reference[0], max(reference[1], USB_REFERENCE_ASSUMED))
    back = feedback["sinks"].get(pll, {}).get("CLKFB")
    if back is None:
        raise ReportError(f"no routed delay of the usb feedback clock to {pll}.CLKFB")
    launch, capture, data = usb_registers(netlist)

    def spread(domain, names):
        delays = [clock_arrival(clocks, domain, name, "CLK") for name in names]
        return min(delay[0] for delay in delays), max(delay[1] for delay in delays)

    def edge(out, lag):
        return (figure["t_fl"][0] + reference[0] + out[0] - back[1] + lag - USB_PHASE_ERROR,
                figure["t_fl"][1] + reference[1] + out[1] - back[0] + lag + USB_PHASE_ERROR)

    out_launch, out_capture = spread("usb", launch), spread("usb capture", capture)
    launch_edge = edge(out_launch, phase["usb"])
    capture_edge = edge(out_capture, phase["usb capture"])
    setup, hold = flop_setup(report), HOLD_TIME["TRELLIS_FF"]

    # D at its capture flops, the pad buffer and the routed path added
    data_setup, data_hold = [], []
    for pad, (name, port) in sorted(data.items()):
        route = sinks.get(name, {}).get(port)
        if route is None:
            raise ReportError(f"route_delays.json has no delay for {name}.{port}")
        flop_edge = edge(spread("usb capture", [name]), phase["usb capture"])
        data_setup.append((flop_edge[0] - (figure["t_cq"][1] + figure["t_fl"][1] + USB_PAD_TO_FABRIC[1] + route[1])
                           - setup, pad, route))
        data_hold.append(((period + figure["t_cq"][0] + figure["t_fl"][0] + USB_PAD_TO_FABRIC[0] + route[0])
                          - flop_edge[1] - hold, pad, route))
    data_setup.sort()
    data_hold.sort()

    margins = {
        "output setup at the chip": period - (launch_edge[1] + figure["t_co"][1] + figure["t_fl"][1]) - figure["t_s"][0],
        "output hold at the chip": (launch_edge[0] + figure["t_co"][0] + figure["t_fl"][0]) - figure["t_hd"][1],
        "RXF# and TXE# setup": capture_edge[0] - (figure["t_cq"][1] + figure["t_fl"][1] + figure["t_in"][1])
                               - figure["t_su"][1],
        "RXF# and TXE# hold": (period + figure["t_cq"][0] + figure["t_fl"][0] + figure["t_in"][0])
                              - capture_edge[1] - figure["t_h"][1],
        "D setup": data_setup[0][0],
        "D hold": data_hold[0][0],
        "write to read turnaround": (period + launch_edge[0] + figure["t_co"][0] + figure["t_fl"][0])
                                    - (launch_edge[1] + figure["t_off"][1] + figure["t_fl"][1]),
        "read to write turnaround": (period + launch_edge[0] + figure["t_co"][0])
                                    - (launch_edge[1] + figure["t_co"][1] + 2 * figure["t_fl"][1] + figure["t_oe"][1]),
    }
    print(f"usb clocks from {pll}: usb clock CLKOS {phase['usb']:.3f} ns and capture clock CLKOS2 "
          f"{phase['usb capture']:.3f} ns after CLKOP, fed back through {feedback['buffer']}")
    print(f"usb reference path {reference[0]:.3f} ns routed, {reference[1]:.3f} ns greatest; back to CLKFB "
          f"{back[0]:.3f} to {back[1]:.3f} ns; usb clock to {len(launch)} I/O registers {out_launch[0]:.3f} to "
          f"{out_launch[1]:.3f} ns; capture clock to {len(capture)} I/O registers {out_capture[0]:.3f} to "
          f"{out_capture[1]:.3f} ns")
    print(f"usb clock at its I/O registers {launch_edge[0]:.2f} to {launch_edge[1]:.2f} ns, capture clock at "
          f"RXF# and TXE# {capture_edge[0]:.2f} to {capture_edge[1]:.2f} ns after CLKOUT at the chip "
          f"(phase error {USB_PHASE_ERROR:.2f} ns assumed)")
    for margin, pad, route in data_setup[:1] + data_hold[:1]:
        print(f"usb D path {pad}: pad to fabric {USB_PAD_TO_FABRIC[0]:.3f} to {USB_PAD_TO_FABRIC[1]:.3f} ns, "
              f"routed {route[0]:.3f} to {route[1]:.3f} ns to {data[pad][0]}")
    print(f"usb D routed to its capture flops {min(s[2][0] for s in data_setup):.3f} to "
          f"{max(s[2][1] for s in data_setup):.3f} ns")
    for check, margin in margins.items():
        print(f"usb budget {check:26} {margin:6.2f} ns")
    return [f"usb budget, {check} {margin:.2f} ns" for check, margin in margins.items() if margin < USB_MARGIN], \
        (launch, capture, data, phase)


def capture_clock_port(netlist, name, port):
    # the clock pin that samples an input of a flop or block RAM
    if netlist.kind(name) == "DP16KD":
        return "CLK" + port.rstrip("0123456789")[-1]
    return "CLK"


def report_phase_hold(folder, crossings, netlist, clocks):
    # the shortest path of every register and core crossing against its bound
    sinks = section(load_json(folder / "route_delays.json"), "sinks", folder / "route_delays.json")
    failed, results = [], []
    for launch, capture in (("register", "core"), ("core", "register")):
        targets = {(endpoint["cell"], endpoint["port"]): endpoint for endpoint in crossings
                   if (endpoint["launch"], endpoint["capture"]) == (launch, capture)}
        if not targets:
            raise ReportError(f"no {launch} to {capture} crossing to check for hold")
        arrival = shortest_paths(netlist, sinks, launch, targets, clocks)
        for key, endpoint in sorted(targets.items()):
            if key not in arrival:
                raise ReportError(f"no {launch} flop reaches {key[0]}.{key[1]} in the netlist")
            delay, path, (source, _) = arrival[key]
            # nextpnr's own minimum takes the greatest delay of every route,
            # so a shortest path above it means the walk above is wrong
            if endpoint["delay"] is not None and path > endpoint["delay"][0] + 0.001:
                raise ReportError(f"{key[0]}.{key[1]}: shortest path {path:.3f} ns exceeds "
                                  f"nextpnr's minimum {endpoint['delay'][0]:.3f} ns")
            kind = netlist.kind(key[0])
            if kind not in HOLD_TIME:
                raise ReportError(f"{key[0]}.{key[1]}: no hold time for a {kind}")
            captured = clock_arrival(clocks, capture, key[0], capture_clock_port(netlist, *key))[1]
            skew = captured - (delay - path)
            bound = PLL_PHASE_ERROR + skew + HOLD_TIME[kind]
            results.append((path - bound, path, bound, skew, launch, capture, source, key))
            if path < bound:
                failed.append(f"{source} -> {key[0]}.{key[1]} {path:.2f} ns under {bound:.2f} ns")
    results.sort()
    print(f"hold between register and core (t_pll {PLL_PHASE_ERROR:.2f} ns assumed, routed clock skew "
          f"and hold time)")
    for launch, capture in (("register", "core"), ("core", "register")):
        pair = [result for result in results if result[4:6] == (launch, capture)]
        print(f"hold {launch} to {capture}: {len(pair)} endpoints, "
              f"shortest path {min(result[1] for result in pair):.2f} ns, "
              f"clock skew {min(result[3] for result in pair):.3f} to {max(result[3] for result in pair):.3f} ns, "
              f"least margin {pair[0][0]:.2f} ns")
    for margin, path, bound, skew, launch, capture, source, (cell, port) in results[:5]:
        print(f"hold path {path:5.2f} ns, bound {bound:.2f} ns with clock skew {skew:.3f} ns: "
              f"{source} -> {cell}.{port}")
    for fault in failed[:20]:
        print(f"hold fault: {fault}")
    return [f"register and core hold ({len(failed)} short paths)"] if failed else []


def logic_delay(netlist, name, input_port, output_port):
    # greatest delay of one arc through a logic cell, from the Trellis timing
    # database of speed grade 7, no less than nextpnr takes for it
    cell = netlist.cells[name]
    if cell["type"] == "TRELLIS_RAMW":
        return 0.0
    if cell["type"] != "TRELLIS_COMB":
        raise ReportError(f"{name}: no delay for a {cell['type']} on a falling-edge path")
    table = LOGIC_DELAY.get(cell.get("parameters", {}).get("MODE", "LOGIC"), {})
    return table.get((input_port, output_port), max(max(arcs.values()) for arcs in LOGIC_DELAY.values()))


def longest_paths(netlist, sinks, name, port, endpoints, start):
    # the latest arrival from one register output, leaving it at start, at
    # each endpoint behind it, with the greatest delay of every route and
    # logic arc
    cone, order, stack = set(), [], [(name, port)]
    while stack:
        cell, output = stack.pop()
        if (cell, output) in cone:
            continue
        cone.add((cell, output))
        order.append((cell, output))
        for bit in netlist.cells[cell]["connections"].get(output, []):
            for user, user_port in netlist.users[bit]:
                inputs = netlist.passes(user)
                if inputs is not None and user_port in inputs and (user, user_port) not in endpoints:
                    for next_output, way in netlist.cells[user]["port_directions"].items():
                        if way == "output":
                            stack.append((user, next_output))
    # longest path in the cone, a graph without loops, by repeated relaxation
    # in the order found, which converges within the depth of the cone
    arrival = {(name, port): start}
    reached = {}
    for _ in range(len(order)):
        changed = False
        for cell, output in order:
            if (cell, output) not in arrival:
                continue
            start = arrival[(cell, output)]
            for bit in netlist.cells[cell]["connections"].get(output, []):
                for user, user_port in netlist.users[bit]:
                    if user not in sinks or user_port not in sinks[user]:
                        raise ReportError(f"route_delays.json has no delay for {user}.{user_port}")
                    at = start + sinks[user][user_port][1]
                    if (user, user_port) in endpoints:
                        if at > reached.get((user, user_port), -1.0):
                            reached[(user, user_port)] = at
                        continue
                    inputs = netlist.passes(user)
                    if inputs is None or user_port not in inputs:
                        continue
                    for next_output, way in netlist.cells[user]["port_directions"].items():
                        if way != "output" or (user, next_output) not in cone:
                            continue
                        through = at + logic_delay(netlist, user, user_port, next_output)
                        if through > arrival.get((user, next_output), -1.0) + 1e-9:
                            arrival[(user, next_output)] = through
                            changed = True
        if not changed:
            break
    return reached


def report_usb_phases(folder, report, netlist, clocks, sinks, registers, crossings):
    # Paths from the pin samples to the usb clock, which nextpnr leaves
    # untimed. A sample taken on a capture edge must settle at its usb clock
    # flops by the next usb clock edge. Each path runs from the latest capture
    # clock at its start to the earliest usb clock at its end, with the
    # greatest delay of every route and logic arc, and less the phase error
    # t_pll between the two outputs.
    _, capture, data, phase = registers
    forward = (phase["usb"] - phase["usb capture"]) % USB_FIGURES["T"][0]
    endpoints = {(endpoint["cell"], endpoint["port"]) for net in section(report, "detailed_net_timings", "report.json")
                 for endpoint in net["endpoints"]}
    setup = flop_setup(report)
    samples = [(name, "INFF") for name in capture] + [(name, "Q") for name, _ in data.values()]
    results, timed, longest = [], set(), 0.0
    for name, port in samples:
        clock = clock_arrival(clocks, "usb capture", name, "CLK")[1]
        start = clock + LATEST_CLOCK_TO_OUTPUT[netlist.kind(name)]
        reached = longest_paths(netlist, sinks, name, port, endpoints, start)
        if not reached:
            raise ReportError(f"{name}: pin sample reaches no timed endpoint")
        for (user, user_port), arrival in reached.items():
            if launch_of_capture(netlist, user, user_port) != "usb":
                raise ReportError(f"{name} reaches {user}.{user_port}, which is not on the usb clock")
            end = clock_arrival(clocks, "usb", user, capture_clock_port(netlist, user, user_port))[0]
            required = forward + end - USB_OUTPUT_ERROR - setup
            results.append((required - arrival, arrival, required, f"{name} -> {user}.{user_port}"))
            timed.add((user, user_port))
            longest = max(longest, arrival - clock)

    # nextpnr's own critical path between the two clocks, which takes the
    # greatest delay of every arc as well, bounds the walk above from below
    critical = [path for path in section(report, "critical_paths", "report.json")
                if domain_of_event(path.get("from", "<async>")) == "usb capture"
                and domain_of_event(path.get("to", "<async>")) == "usb"]
    if len(critical) != 1:
        raise ReportError(f"report.json has {len(critical)} critical paths from the capture clock to the usb clock")
    nextpnr = sum(segment["delay"] for segment in critical[0]["path"] if segment["type"] != "setup")
    if longest < nextpnr - 0.01:
        raise ReportError(f"longest path from a pin sample {longest:.2f} ns, under nextpnr's {nextpnr:.2f} ns")

    failed = [f"{path} {arrival:.2f} ns over {required:.2f} ns" for _, arrival, required, path in results
              if arrival > required]
    for endpoint in crossings:
        if (endpoint["cell"], endpoint["port"]) not in timed:
            failed.append(f"crossing {endpoint['driver']} -> {endpoint['cell']}.{endpoint['port']} not timed here")
    results.sort()
    print(f"usb capture to usb clock: capture edge {forward:.3f} ns before the next usb edge, t_pll "
          f"{USB_OUTPUT_ERROR:.2f} ns assumed, setup {setup:.2f} ns; {len(samples)} pin samples reach "
          f"{len(results)} endpoints; longest path {longest:.2f} ns, nextpnr's {nextpnr:.2f} ns")
    for slack, arrival, required, path in results[:5]:
        print(f"usb phases {arrival:6.2f} ns, required {required:6.2f} ns, slack {slack:5.2f} ns: {path}")
    for fault in failed[:20]:
        print(f"usb phase fault: {fault}")
    return [f"pin samples to the usb clock ({len(failed)} faults)"] if failed else []


def launch_of_capture(netlist, name, port):
    # the clock domain that samples an input of a sequential cell
    bits = netlist.cells[name]["connections"].get(capture_clock_port(netlist, name, port), [])
    if not bits or bits[0] not in netlist.net_of_bit:
        return None
    return domain_of_event("posedge " + netlist.net_of_bit[bits[0]])


# first flops of synchronizers and samplers of cleared state

# A reset crossing that ends on a flop other than a synchronizer, with the
# reason it needs none.
NOT_SYNCHRONIZERS = {
    "subsystem.divider": "the phase toggle of the register clock, cleared and released by a core flop of the "
                         "same PLL",
}

# Samplers, by instance, of state of an instance that a reset of another
# domain clears without clearing them, with the reason each is safe.
RESET_SAMPLER_EXEMPTIONS = {}

# the reset synchronizer of each domain in the reset control
RESET_SYNCHRONIZERS = {"core": "subsystem.resets.core_reset", "register": "subsystem.resets.register_reset",
                       "sdram": "subsystem.resets.sdram_reset", "usb": "subsystem.resets.usb_reset"}

# The register and core clocks are outputs of one PLL with aligned edges. A
# reset asserted by a flop of either clock starts at an edge of both, so
# within the pair it is a synchronous clear.
CLOCK_FAMILY = {"core": PHASE_FAMILY, "register": PHASE_FAMILY}

CONSTANT_NETS = {"$PACKER_GND_NET": 0, "$PACKER_VCC_NET": 1}
SYNTHETIC_NAME = re.compile(r"\$|_(TRELLIS_FF|TRELLIS_IO|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD)")


def constant_value(netlist, bit):
    # the value of a tied input, or None for a signal
    if isinstance(bit, str):
        return int(bit) if bit in ("0", "1") else None
    return CONSTANT_NETS.get(netlist.net_of_bit.get(bit))


def data_ports(netlist, name):
    cell = netlist.cells[name]
    return [port for port in ("DI", "M", "CE") if cell["connections"].get(port)
            and constant_value(netlist, cell["connections"][port][0]) is None]


def flop_parameter(netlist, name, key):
    return str(netlist.cells[name].get("parameters", {}).get(key, "")).strip()


def reset_bit(netlist, name, port="Q", asynchronous=True):
    # the reset input that clears one output of a sequential cell, or None
    cell = netlist.cells[name]
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        ports = ["LSR"] if flop_parameter(netlist, name, "SRMODE") == "ASYNC" or not asynchronous else []
    elif kind in ("DP16KD", "MULT18X18D"):
        if asynchronous and flop_parameter(netlist, name, "RESETMODE") != "ASYNC":
            return None
        ports = ["RST" + netlist.clock_port(name, port)[-1]]
    else:
        return None
    for port_name in ports:
        bits = cell["connections"].get(port_name, [])
        if bits and constant_value(netlist, bits[0]) is None:
            return bits[0]
    return None


def lut_output(netlist, name, values):
    # the output of a LUT with the given input values, or None if unknown
    cell = netlist.cells[name]
    text = flop_parameter(netlist, name, "INIT" if cell["type"] == "LUT4" else "INITVAL")
    if cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE", "LOGIC") != "LOGIC":
        return None
    if text.startswith("0x"):
        table = int(text, 16)
    elif text and set(text) <= {"0", "1"}:
        table = int(text, 2)
    else:
        return None
    if any(value is None for value in values.values()):
        return None
    index = sum(values.get(pin, 0) << position for position, pin in enumerate("ABCD"))
    return (table >> index) & 1


def held_value(netlist, bit, reset, seen=frozenset()):
    # The value that a bit keeps while the reset net given is released, or
    # None where it can change by itself. A reset synchronizer stage, the
    # power-on release flop and a reset tree register load a constant or
    # what flops on the same reset net hold, so they change only with it.
    value = constant_value(netlist, bit)
    if value is not None or bit not in netlist.driver or bit in seen:
        return value
    key = (bit, reset)
    if key in netlist.held:
        return netlist.held[key]
    seen = seen | {bit}
    source, output = netlist.driver[bit]
    connections = netlist.cells[source]["connections"]
    kind = netlist.kind(source)
    value = None
    if kind == "TRELLIS_FF":
        inputs = [connections[port] for port in ("DI", "M") if connections.get(port)]
        if reset_bit(netlist, source) == reset and len(inputs) == 1:
            value = held_value(netlist, inputs[0][0], reset, seen)
    elif kind == "LUT4" or (kind == "TRELLIS_COMB" and output == "F"):
        values = {}
        for pin in "ABCD":
            if connections.get(pin):
                values[pin] = held_value(netlist, connections[pin][0], reset, seen)
                if values[pin] is None:
                    break
        else:
            value = lut_output(netlist, source, values)
    netlist.held[key] = value
    return value


def reset_sources(netlist, bit):
    # Every cell that can move a reset net: a flop that can change by
    # itself, in its clock domain, a PLL lock or an input pin. The walk
    # passes logic and, at a flop that only its own reset changes, that
    # reset. Polarity is not followed, so a source may be listed that only
    # releases the net.
    if bit in netlist.sources_of_bit:
        return netlist.sources_of_bit[bit]
    if constant_value(netlist, bit) is not None or bit not in netlist.driver:
        return frozenset()
    if bit in netlist.resolving:
        raise ReportError(f"reset loop through {netlist.driver[bit][0]}")
    netlist.resolving.add(bit)
    source, port = netlist.driver[bit]
    kind = netlist.kind(source)
    found = set()
    if kind == "TRELLIS_FF":
        own = reset_bit(netlist, source)
        if own is not None:
            found |= reset_sources(netlist, own)
        inputs = [netlist.cells[source]["connections"][port] for port in ("DI", "M")
                  if netlist.cells[source]["connections"].get(port)]
        if own is None or len(inputs) != 1 or held_value(netlist, inputs[0][0], own) is None:
            found.add(("flop", source, netlist.launch_domain(source, port)))
    elif kind == "EHXPLLL" and port == "LOCK":
        found.add(("lock", source, None))
    elif kind == "TRELLIS_IO":
        found.add(("pin", port_of_pad(source).split("$")[0], None))
    elif netlist.passes(source) is not None:
        for input_port in netlist.passes(source):
            for input_bit in netlist.cells[source]["connections"].get(input_port, []):
                found |= reset_sources(netlist, input_bit)
    else:
        raise ReportError(f"{source}: a {kind} drives reset logic")
    netlist.resolving.discard(bit)
    netlist.sources_of_bit[bit] = frozenset(found)
    return netlist.sources_of_bit[bit]


def signal(netlist, name, port="Q"):
    # Synthesis names a cell after some net that it touches, so a cell is
    # shown by the shortest name of its output that synthesis did not make.
    bits = netlist.cells[name]["connections"].get(port, [])
    names = [net for net in netlist.names_of_bit.get(bits[0], ()) if not SYNTHETIC_NAME.search(net)] if bits else []
    return min(names, key=lambda net: (len(net), net)) if names else name


def source_text(netlist, source):
    kind, name, domain = source
    if kind == "flop":
        return f"{domain} flop {signal(netlist, name)}"
    return f"{'PLL lock' if kind == 'lock' else 'pin'} {name}"


def netlist_crossings(netlist):
    # every input of a flop or block RAM that logic reaches from a flop or
    # pin of another clock, as crossing_endpoints finds them in the routed
    # report
    endpoints = []
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind not in ("TRELLIS_FF", "DP16KD"):
            continue
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "input" or port.startswith("CLK"):
                continue
            if not bits or bits[0] not in netlist.driver:
                continue
            clock_port = capture_clock_port(netlist, name, port)
            if kind == "DP16KD" and parameter(cell, "DATA_WIDTH_A") == 36 and port.startswith("DIB"):
                # the 36-bit mode writes both halves of the data on port A
                clock_port = "CLKA"
            clock = cell["connections"].get(clock_port, [])
            if not clock or constant_value(netlist, clock[0]) is not None:
                continue
            capture = netlist.clock_domain(clock[0])
            if cone_domains(netlist, bits[0]) <= {capture}:
                continue
            driver, driver_port = netlist.driver[bits[0]]
            for launch, sources in netlist.launches(name, port).items():
                if launch != capture:
                    endpoints.append({"launch": launch, "capture": capture, "cell": name, "port": port,
                                      "driver": driver, "driver_port": driver_port,
                                      "net": netlist.net_of_bit.get(bits[0]), "delay": None, "sources": sources})
    return endpoints


def cone_domains(netlist, bit):
    # the clock domains that reach a bit through logic, "async" for pins
    memo = netlist.domains_of_bit
    stack, active = [bit], set()
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            memo[current] = frozenset()
            stack.pop()
            continue
        source, port = driver
        if netlist.clock_port(source, port) is not None:
            memo[current] = frozenset({netlist.launch_domain(source, port)})
            stack.pop()
            continue
        inputs = netlist.passes(source)
        if inputs is None:
            memo[current] = frozenset({"async"})
            stack.pop()
            continue
        bits = [input_bit for input_port in inputs for input_bit in netlist.cells[source]["connections"].get(input_port, [])
                if input_bit in netlist.driver]
        pending = [input_bit for input_bit in bits if input_bit not in memo]
        if pending and current not in active:
            active.add(current)
            stack.extend(pending)
            continue
        if pending:
            raise ReportError(f"logic loop through {source}")
        memo[current] = frozenset().union(*(memo[input_bit] for input_bit in bits))
        stack.pop()
    return memo[bit]


def synchronizer_first_flops(netlist, rows):
    # The first flop of every synchronizer of the crossing list, from the
    # classified crossings by row: the flop that samples a level, a Gray
    # pointer bit or a reset as data, or the stage of a reset synchronizer
    # that loads a constant while its reset crosses. A synchronizer with no
    # first flop fails, since the rule could not be applied to it.
    first, faults, counts = {}, [], collections.Counter()
    for (row, name, launch, capture), endpoints in rows.items():
        if row not in ("level", "gray", "reset", "fifo reset"):
            continue
        cells = {endpoint["cell"] for endpoint in endpoints if netlist.kind(endpoint["cell"]) == "TRELLIS_FF"
                 and (endpoint["port"] != "LSR" or not data_ports(netlist, endpoint["cell"]))}
        for cell in cells:
            first.setdefault(cell, (row, name))
            counts[(row, name.split(",")[0], launch)] += 1

    for scope, (launch, capture, _, title) in LEVEL_SYNCHRONIZERS.items():
        if counts[("level", scope, launch)] != 1:
            faults.append(f"{title}: {counts[('level', scope, launch)]} first flops, 1 expected")
    for scope, (write, read, bits) in FIFOS.items():
        count = counts[("gray", scope, write)] + counts[("gray", scope, read)]
        if count != 2 * bits:
            faults.append(f"{scope}: {count} Gray pointer first flops, {2 * bits} expected")
    for (scope, launch), (capture, _, title, flops) in RESET_CROSSINGS.items():
        count = counts[("reset", scope, launch)]
        if scope in NOT_SYNCHRONIZERS and count:
            faults.append(f"{scope}, {title}: {count} first flops where no synchronizer is listed")
        elif scope not in NOT_SYNCHRONIZERS and flops is not None and count != 1:
            faults.append(f"{scope}, {title}: {count} first flops, 1 expected")
    return first, counts, faults


def check_synchronizer_outputs(netlist, rows):
    # The first flop of a synchronizer drives only the second: its output
    # has one load, the data input of a flop of the same clock.
    first, counts, faults = synchronizer_first_flops(netlist, rows)
    for cell, (row, name) in sorted(first.items()):
        loads = netlist.users[netlist.cells[cell]["connections"]["Q"][0]]
        second = loads[0][0] if len(loads) == 1 else None
        if (second is None or netlist.kind(second) != "TRELLIS_FF" or loads[0][1] not in ("DI", "M")
                or netlist.cells[second]["connections"].get("CLK") != netlist.cells[cell]["connections"].get("CLK")
                or flop_parameter(netlist, second, "CLKMUX") != flop_parameter(netlist, cell, "CLKMUX")):
            shown = ", ".join(f"{port} of {netlist.kind(load)} {load}" for load, port in sorted(loads)[:4])
            faults.append(f"{ROW_TITLES[row]}, {name}: first flop {signal(netlist, cell)} drives {len(loads)} "
                          f"inputs: {shown}{', ...' if len(loads) > 4 else ''}")
    print(f"synchronizer first flops: {len(first)} checked")
    for row in ("level", "gray", "reset", "fifo reset"):
        cells = [cell for cell, (kind, _) in first.items() if kind == row]
        scopes = {netlist.scope(cell) for cell in cells}
        print(f"  {ROW_TITLES[row]}: {len(cells)} in {len(scopes)} instances")
    for scope, reason in NOT_SYNCHRONIZERS.items():
        print(f"  reset crossing without a synchronizer, {scope}: {reason}")
    for fault in faults:
        print(f"synchronizer fault: {fault}")
    return faults


def domain_reset_sources(netlist):
    # the sources of the reset synchronizer of each domain, which the core
    # reset tree passes on unchanged
    scopes = {scope: domain for domain, scope in RESET_SYNCHRONIZERS.items()}
    own = collections.defaultdict(set)
    for name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_FF" or netlist.scope(name) not in scopes:
            continue
        domain = netlist.launch_domain(name, "Q")
        if domain != scopes[netlist.scope(name)]:
            raise ReportError(f"{name}: reset flop of the {scopes[netlist.scope(name)]} domain on the {domain} clock")
        bit = reset_bit(netlist, name)
        if bit is not None:
            own[domain] |= reset_sources(netlist, bit)
    for domain in RESET_SYNCHRONIZERS:
        if not own.get(domain):
            raise ReportError(f"no asynchronous reset found in the {domain} reset synchronizer")
    return own


def instance(netlist, name):
    # the instance of a cell, from its name where synthesis gave it no scope
    return netlist.scope(name) or (name.rsplit(".", 1)[0] if "." in name else "top level")


def foreign_sources(netlist, own, domain, sources):
    family = CLOCK_FAMILY.get(domain, {domain})
    return {source for source in sources if source not in own[domain]
            and not (source[0] == "flop" and source[2] in family)}


def check_reset_samplers(netlist):
    # A flop must not sample state of its own clock that a reset of another
    # domain clears asynchronously, unless that reset clears the flop too.
    own = domain_reset_sources(netlist)
    sequential = [(name, port) for name, cell in netlist.cells.items()
                  for port, way in cell.get("port_directions", {}).items()
                  if way == "output" and cell["type"] in ("TRELLIS_FF", "DP16KD", "MULT18X18D")
                  and netlist.clock_port(name, port) is not None and cell["connections"].get(port)]
    cleared, traced = {}, 0
    for name, port in sequential:
        bit = reset_bit(netlist, name, port)
        if bit is None:
            continue
        traced += 1
        domain = netlist.launch_domain(name, port)
        foreign = foreign_sources(netlist, own, domain, reset_sources(netlist, bit))
        if foreign:
            cleared.setdefault(name, (domain, set(), foreign))[1].add(port)

    groups = collections.defaultdict(lambda: (set(), set()))
    samplers = set()
    for state, (domain, ports, foreign) in sorted(cleared.items()):
        family = CLOCK_FAMILY.get(domain, {domain})
        stack = [bit for port in ports for bit in netlist.cells[state]["connections"][port]]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for user, user_port in netlist.users[bit]:
                inputs = netlist.passes(user)
                if inputs is not None:
                    if user_port in inputs:
                        stack.extend(bit for port, way in netlist.cells[user]["port_directions"].items()
                                     if way == "output" for bit in netlist.cells[user]["connections"].get(port, []))
                    continue
                if netlist.kind(user) != "TRELLIS_FF" or user_port not in ("DI", "M", "CE") or user == state:
                    continue
                sampler = netlist.launch_domain(user, "Q")
                if sampler not in family:
                    continue
                samplers.add(user)
                bit_of_reset = reset_bit(netlist, user, asynchronous=False)
                covered = reset_sources(netlist, bit_of_reset) if bit_of_reset is not None else frozenset()
                for source in foreign_sources(netlist, own, sampler, foreign) - covered:
                    key = (instance(netlist, user), instance(netlist, state), source)
                    groups[key][0].add(user)
                    groups[key][1].add(state)

    exempt = {key: value for key, value in groups.items() if (key[0], key[1]) in RESET_SAMPLER_EXEMPTIONS}
    faults = []
    print(f"asynchronous resets traced to their sources: {traced} outputs; own reset sources by domain: "
          + ", ".join(f"{domain} {len(sources)}" for domain, sources in sorted(own.items())))
    print(f"state cleared by a reset of another domain: {len(cleared)} cells; {len(samplers)} flops of the same "
          f"clock sample it")
    for (sampler, state, source), (flops, cells) in sorted(groups.items(), key=lambda item: item[0][:2]):
        shown = sorted({signal(netlist, flop) for flop in flops}, key=lambda text: (len(text), text))
        sampled = sorted({signal(netlist, cell) for cell in cells}, key=lambda text: (len(text), text))
        line = (f"{len(flops)} flops of {sampler} ({', '.join(shown[:2])}{', ...' if len(shown) > 2 else ''}) "
                f"sample {len(cells)} cells of {state} ({', '.join(sampled[:2])}{', ...' if len(sampled) > 2 else ''}) "
                f"cleared by {source_text(netlist, source)}")
        if (sampler, state) in RESET_SAMPLER_EXEMPTIONS:
            print(f"  exempt: {line}; {RESET_SAMPLER_EXEMPTIONS[(sampler, state)]}")
        else:
            faults.append(line)
    for (sampler, state), reason in RESET_SAMPLER_EXEMPTIONS.items():
        if not any(key[:2] == (sampler, state) for key in exempt):
            print(f"  exemption {sampler} sampling {state} not used: {reason}")
    flagged = {flop for key, (flops, _) in groups.items() if key not in exempt for flop in flops}
    print(f"reset samplers: {len(flagged)} flops sample state cleared by a reset that does not clear them")
    for fault in faults:
        print(f"reset sampler fault: {fault}")
    return faults


def report_crossings(folder, report, netlist, clocks):
    periods = {domain_of_event("posedge " + clock): 1000.0 / float(entry["constraint"])
               for clock, entry in section(report, "fmax", "report.json").items()}
    setup = flop_setup(report)
    pairs = log_pair_delays(folder / "pnr.log")
    rows = collections.defaultdict(list)
    failed, unmatched, held = [], [], []
    for endpoint in crossing_endpoints(report, netlist):
        found = classify(endpoint, netlist, periods)
        if found is None:
            unmatched.append(endpoint)
            continue
        row, name, bound, fault = found
        delay = None if endpoint["delay"] is None or row == "usb phases" else endpoint["delay"][1] + setup
        if row == "phase":
            # phase paths are bounded by the longest path of the pair
            pair = (endpoint["launch"], endpoint["capture"])
            if pair not in pairs:
                raise ReportError(f"pnr.log has no max delay line for {pair[0]} to {pair[1]}")
            delay = pairs[pair]
        if bound is not None and delay is not None and delay > bound:
            fault = f"{delay:.2f} ns over {bound:.2f} ns"
        if fault:
            failed.append(f"{ROW_TITLES[row]}, {name}: {endpoint['cell']}.{endpoint['port']} {fault}")
        rows[(row, name, endpoint["launch"], endpoint["capture"])].append((endpoint, delay, bound))
        if row in HOLD_ROWS and {endpoint["launch"], endpoint["capture"]} == PHASE_FAMILY:
            held.append(endpoint)

    # each synchronizer of a level has exactly one sampling flop, each FIFO
    # its pointer bits both ways, each reset crossing its two flops
    for scope, (launch, capture, _, title) in LEVEL_SYNCHRONIZERS.items():
        count = len(rows.get(("level", scope, launch, capture), []))
        if count != 1:
            failed.append(f"{title}: {count} sampling connections, 1 expected")
    for scope, (write, read, bits) in FIFOS.items():
        count = len(rows.get(("gray", scope, write, read), [])) + len(rows.get(("gray", scope, read, write), []))
        if count != 2 * bits:
            failed.append(f"{scope}: {count} Gray pointer connections, {2 * bits} expected")
    for (scope, launch), (capture, _, title, flops) in RESET_CROSSINGS.items():
        count = len(rows.get(("reset", f"{scope}, {title}", launch, capture), []))
        if flops is not None and count != flops:
            failed.append(f"{scope}, {title}: {count} reset connections, {flops} expected")

    print(f"clock crossings in the routed netlist (setup {setup:.2f} ns added to timed paths)")
    print(f"{'row':10} {'instance or pair':68} {'from':>8} {'to':>8} {'count':>5} {'max':>6} {'bound':>6}")
    for (row, name, launch, capture), entries in sorted(rows.items()):
        delays = [delay for _, delay, _ in entries if delay is not None]
        bound = entries[0][2]
        print(f"{row:10} {name[:68]:68} {launch:>8} {capture:>8} {len(entries):5d} "
              f"{f'{max(delays):6.2f}' if delays else '':>6} {'' if bound is None else f'{bound:6.2f}':>6}")
    for row, reason in UNTIMED_REASONS.items():
        if any(key[0] == row for key in rows):
            print(f"untimed {row}: {reason}")
    for endpoint in unmatched[:20]:
        delay = "" if endpoint["delay"] is None else f", {endpoint['delay'][1]:.2f} ns"
        sources = ", ".join(sorted(str(netlist.scope(source)) for source in endpoint["sources"]))[:120]
        print(f"unmatched crossing {endpoint['launch']} to {endpoint['capture']}: "
              f"{endpoint['driver']} -> {endpoint['cell']}.{endpoint['port']} "
              f"({netlist.scope(endpoint['cell']) or 'no instance path'}{delay}; launched in {sources})")
    if unmatched:
        failed.append(f"{len(unmatched)} crossings match no row of the crossing list")
    for fault in failed[:40]:
        print(f"crossing fault: {fault}")
    failed += check_synchronizer_outputs(netlist, {key: [entry[0] for entry in entries] for key, entries in rows.items()})
    failed += check_reset_samplers(netlist)
    faults = [f"crossings ({len(failed)} faults)"] if failed else []
    usb_phases = [entry[0] for key, entries in rows.items() if key[0] == "usb phases" for entry in entries]
    return faults + report_phase_hold(folder, held, netlist, clocks), usb_phases


def netlist_rows(netlist):
    # the crossings of a netlist by row of the crossing list, and the number
    # that match no row
    periods = {domain_of_event("posedge " + clock): 1000.0 / frequency for clock, frequency in IMAGE_CLOCKS.items()}
    rows = collections.defaultdict(list)
    unmatched = 0
    for endpoint in netlist_crossings(netlist):
        found = classify(endpoint, netlist, periods)
        if found is None:
            unmatched += 1
            continue
        rows[(found[0], found[1], endpoint["launch"], endpoint["capture"])].append(endpoint)
    return rows, unmatched


def report_netlist_crossings(folder):
    # the synchronizer and reset sampler checks on the synthesized netlist
    netlist = Netlist(folder / "netlist.json")
    rows, unmatched = netlist_rows(netlist)
    print(f"crossings of {folder / 'netlist.json'}: {sum(map(len, rows.values()))} matched to the crossing list, "
          f"{unmatched} not matched, which the routed report judges")
    faults = check_synchronizer_outputs(netlist, rows)
    faults += check_reset_samplers(netlist)
    if faults:
        raise ReportError(f"{len(faults)} crossing faults")


def flop_setup(report):
    # the largest setup time of a logic flop on the routed critical paths
    setup = [segment["delay"] for path in section(report, "critical_paths", "report.json")
             for segment in path["path"] if segment["type"] == "setup"]
    if not setup:
        raise ReportError("report.json has no setup time on any critical path")
    return max(setup)


def unit_counts(netlist_path):
    netlist = load_json(netlist_path)
    modules = section(netlist, "modules", netlist_path)
    tops = [module for module in modules.values()
            if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    if len(tops) != 1:
        raise ReportError(f"{netlist_path}: expected one top module, found {len(tops)}")
    top = tops[0]

    # a cell named under a unit belongs to it, any other cell to the unit of
    # most of its named nets
    names_of_bit = collections.defaultdict(list)
    for name, net in top.get("netnames", {}).items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            names_of_bit[bit].append(name)

    def unit_of_name(name):
        parts = name.split(".")
        if len(parts) >= 3 and parts[0] == "subsystem":
            return UNIT_OF_INSTANCE.get(parts[1], "other")
        if len(parts) >= 2 and parts[0] in UNIT_OF_INSTANCE:
            return UNIT_OF_INSTANCE[parts[0]]
        return None

    counts = collections.defaultdict(collections.Counter)
    for cell_name, cell in top["cells"].items():
        unit = unit_of_name(cell_name)
        if unit is None:
            votes = collections.Counter()
            for bits in cell.get("connections", {}).values():
                for bit in bits:
                    for net_name in names_of_bit.get(bit, ()):
                        net_unit = unit_of_name(net_name)
                        if net_unit:
                            votes[net_unit] += 1
            unit = votes.most_common(1)[0][0] if votes else "top"
        kind = cell["type"]
        if kind in LUT_WEIGHT:
            counts[unit]["LUT4"] += LUT_WEIGHT[kind]
        else:
            counts[unit][kind] += 1
    return counts


def print_unit_table(counts):
    print(f"{'unit':14} {'LUT4':>8} {'est.':>8} {'FF':>8} {'DP16KD':>7} {'est.':>5} "
          f"{'MULT':>5} {'est.':>5}")
    totals = collections.Counter()
    for unit in list(ESTIMATES) + sorted(set(counts) - set(ESTIMATES)):
        count = counts.get(unit, collections.Counter())
        estimate = ESTIMATES.get(unit, {})
        totals.update(count)
        print(f"{unit:14} {count['LUT4']:8d} {estimate.get('LUT4', ''):>8} "
              f"{count['TRELLIS_FF']:8d} {count['DP16KD']:7d} {estimate.get('DP16KD', ''):>5} "
              f"{count['MULT18X18D']:5d} {estimate.get('MULT18X18D', ''):>5}")
    print(f"{'total':14} {totals['LUT4']:8d} {TOTAL_ESTIMATE['LUT4']:8d} {totals['TRELLIS_FF']:8d} "
          f"{totals['DP16KD']:7d} {TOTAL_ESTIMATE['DP16KD']:5d} {totals['MULT18X18D']:5d} "
          f"{TOTAL_ESTIMATE['MULT18X18D']:5d}")


def print_device_table(table):
    print(f"{'resource':14} {'used':>8} {'available':>10} {'share':>6}")
    for name in REPORTED:
        if name not in table:
            raise ReportError(f"device utilisation has no {name} line")
        used, available = table[name]
        print(f"{name:14} {used:8d} {available:10d} {100.0 * used / available:5.1f}%")


def check_fit(table):
    over = [name for name, (used, available) in table.items() if used > available]
    if over:
        raise ReportError("does not fit the device: " + ", ".join(
            f"{name} {table[name][0]}/{table[name][1]}" for name in over))


def report_synth(folder):
    text = (folder / "utilization.txt").read_text()
    cells = re.findall(r"^\s+(\d+)\s+(\w+)$", text, re.M)
    if not cells:
        raise ReportError(f"{folder}/utilization.txt: no cell counts")
    print(f"synthesis {folder}")
    print_unit_table(unit_counts(folder / "netlist.json"))
    print_runtime(folder)


def report_pack(folder, synth):
    log_table = log_utilisation(folder / "pack.log")
    json_table = {name: (entry["used"], entry["available"]) for name, entry in
                  section(load_json(folder / "report.json"), "utilization",
                          folder / "report.json").items()}
    if json_table != log_table:
        raise ReportError("pack log and report JSON disagree on utilisation")
    print(f"pack {folder}")
    print_device_table(log_table)
    check_fit(log_table)
    if synth:
        print_unit_table(unit_counts(Path(synth) / "netlist.json"))
    print_runtime(folder)


HOLD_COUNT = re.compile(r"Info: (\d+) Hold/min time violations")
ROUTER_PASS = re.compile(r"Info:\s+iter=(\d+) wires=\d+ overused=(\d+)")
TIMEOUT_STATUS = 124


def log_hold(path):
    # nextpnr prints its hold analysis only when a path violates hold
    lines = Path(path).read_text().splitlines()
    counts = [int(match.group(1)) for match in map(HOLD_COUNT.match, lines) if match]
    violations = [line for line in lines if line.startswith("ERROR: Hold/min time violation")]
    return max(counts + [len(violations)]), violations


def log_unexpected_errors(path):
    known = ("ERROR: Hold/min time violation", "ERROR: Max frequency for clock")
    return [line for line in Path(path).read_text().splitlines()
            if line.startswith("ERROR") and not line.startswith(known)]


def router_passes(path):
    return {int(match.group(1)): int(match.group(2))
            for match in map(ROUTER_PASS.match, Path(path).read_text().splitlines()) if match}


def run_status(folder):
    # the exit status of nextpnr, with the reason when the run left no result
    status_file = folder / "status"
    if not status_file.exists():
        raise ReportError(f"{folder}: no status, the run did not finish")
    status = int(status_file.read_text().split()[0])
    if status == TIMEOUT_STATUS:
        passes = router_passes(folder / "pnr.log")
        if not passes:
            raise ReportError(f"stopped at the time limit before routing, see {folder}/pnr.log")
        least = min(passes, key=lambda number: (passes[number], number))
        raise ReportError(f"router did not converge: {passes[least]} overused wires at pass {least}, "
                          f"{passes[max(passes)]} at pass {max(passes)} when stopped")
    if status not in (0, 1):
        raise ReportError(f"nextpnr ended with status {status}, see {folder}/pnr.log")
    unexpected = log_unexpected_errors(folder / "pnr.log")
    if unexpected:
        raise ReportError(f"nextpnr error: {unexpected[0]}")
    if status == 1 and not any(line.startswith("ERROR") for line in
                               Path(folder / "pnr.log").read_text().splitlines()):
        raise ReportError(f"nextpnr ended with status 1 and no error line, see {folder}/pnr.log")
    return status


def report_timing(folder, report, expected=None, quiet=False):
    fmax = section(report, "fmax", folder / "report.json")
    log = log_fmax(folder / "pnr.log")
    if not fmax:
        if "No Fmax available; no interior timing paths" in Path(folder / "pnr.log").read_text():
            raise ReportError("no flop to flop path to time alone")
        raise ReportError(f"{folder}/report.json: 'fmax' section is empty")
    failed = []
    if not quiet:
        print(f"{'clock':40} {'achieved':>10} {'target':>8}  verdict")
    for clock, entry in sorted(fmax.items()):
        if "achieved" not in entry or "constraint" not in entry:
            raise ReportError(f"fmax entry for {clock} lacks 'achieved' or 'constraint'")
        achieved, target = float(entry["achieved"]), float(entry["constraint"])
        if clock not in log:
            raise ReportError(f"pnr.log has no max frequency line for {clock}")
        if abs(log[clock][0] - achieved) > 0.01 or abs(log[clock][2] - target) > 0.01:
            raise ReportError(f"log and report JSON disagree for {clock}")
        verdict = "PASS" if achieved >= target else "FAIL"
        if verdict == "FAIL":
            failed.append(clock)
        if not quiet:
            print(f"{clock:40} {achieved:10.2f} {target:8.2f}  {verdict}")
    extra = set(log) - set(fmax)
    if extra:
        raise ReportError(f"pnr.log has clocks missing from the report JSON: {sorted(extra)}")
    if expected is not None:
        named = {clock.replace("$glbnet$", ""): float(entry["constraint"]) for clock, entry in fmax.items()}
        if set(named) != set(expected):
            raise ReportError(f"clocks {sorted(named)} timed, {sorted(expected)} expected")
        # nextpnr keeps the period in whole picoseconds
        for clock, target in expected.items():
            if abs(1e6 / named[clock] - 1e6 / target) > 1.0:
                raise ReportError(f"{clock} constrained at {named[clock]} MHz, {target} MHz expected")
    return failed


def report_hold(folder, quiet=False):
    count, violations = log_hold(folder / "pnr.log")
    if not quiet:
        for line in violations[:10]:
            print(line)
        print(f"hold violations {count}")
    return [f"{count} hold violations"] if count else []


def report_lane_nets(folder):
    # the result that flow/lane_nets.py wrote for the routed folder
    path = folder / "lane_nets.json"
    result = load_json(path)
    if "error" in result:
        raise ReportError(f"lane net check: {result['error']}")
    groups = section(result, "groups", path)
    print(f"lane nets: {sum(group['nets'] for group in groups)} nets with loads in more than one lane")
    for group in groups:
        mark = "not named: " if group["unnamed"] else ""
        print(f"lane nets {group['nets']:5d} nets, lanes {','.join(map(str, group['lanes']))}, "
              f"{group['delay']:6.3f} ns: {mark}{'; '.join(group['sources'])[:120]}")
    unnamed = [group for group in groups if group["unnamed"]]
    return [f"lane nets ({len(unnamed)} groups not named in the floorplan manual)"] if unnamed else []


# every clock of the image and its target, which the routed report must time
IMAGE_CLOCKS = {"clk_core": 50.0, "clk_sdram": 100.0, "clk_usb": 60.0, "clk_register_source": 25.0}


def check_pnr(folder, synth=None, verbose=True):
    # the faults of one routed image, empty when it passes
    status = run_status(folder)
    report = load_json(folder / "report.json")
    print(f"place and route {folder}, nextpnr status {status}")
    timed = {short_clock(clock): float(entry["constraint"])
             for clock, entry in section(report, "fmax", folder / "report.json").items()}
    for clock, target in IMAGE_CLOCKS.items():
        if clock not in timed or abs(timed[clock] - target) > 0.01:
            raise ReportError(f"{clock} is not timed at {target} MHz")
    failed = report_timing(folder, report)
    failed += report_hold(folder)
    netlist = Netlist(folder / "routed.json")
    clocks = read_clock_trees(folder)
    crossing_faults, usb_phases = report_crossings(folder, report, netlist, clocks)
    failed += crossing_faults
    sinks = section(load_json(folder / "route_delays.json"), "sinks", folder / "route_delays.json")
    budget_faults, usb_registers_found = report_usb_budget(report, clocks, netlist, sinks)
    failed += budget_faults
    failed += report_usb_phases(folder, report, netlist, clocks, sinks, usb_registers_found, usb_phases)
    failed += report_lane_nets(folder)
    if verbose:
        table = log_utilisation(folder / "pnr.log")
        print_device_table(table)
        check_fit(table)
        if synth:
            print_unit_table(unit_counts(Path(synth) / "netlist.json"))
        passes = router_passes(folder / "pnr.log")
        print(f"router2 passes {max(passes) if passes else 0}")
        print_runtime(folder)
    if status == 1 and not failed:
        raise ReportError("nextpnr failed the run and the report found no reason")
    return failed


def report_pnr(folder, synth):
    failed = check_pnr(folder, synth)
    if failed:
        raise ReportError("not met: " + ", ".join(failed))


def short_clock(net):
    return net.replace("$glbnet$", "").split(".")[-1]


def seed_of(folder):
    match = re.search(r"seed(\d+)-", folder.name)
    return match.group(1) if match else folder.name


def report_seeds(folders, committed, synth):
    # Timing, hold, crossings and the interface budgets decide whether a seed
    # is met. The lane net check is judged after them, so that a group it does
    # not know fails the run without hiding the timing verdict of any seed.
    results, lanes = {}, {}
    for folder in folders:
        try:
            failed = check_pnr(folder, synth if folder == committed else None, verbose=folder == committed)
            fmax = load_json(folder / "report.json")["fmax"]
            lanes[folder] = [fault for fault in failed if fault.startswith("lane nets")]
            failed = [fault for fault in failed if not fault.startswith("lane nets")]
            results[folder] = ("met" if not failed else "not met: " + ", ".join(failed), fmax)
        except ReportError as error:
            results[folder] = (str(error), {})
            continue
        print()
    clocks = sorted({clock for _, fmax in results.values() for clock in fmax})
    print(f"{'seed':>4}  " + " ".join(f"{short_clock(clock):>19}" for clock in clocks) + "  result")
    for folder in folders:
        verdict, fmax = results[folder]
        figures = " ".join(f"{fmax[clock]['achieved']:8.2f} of {fmax[clock]['constraint']:6.2f}"
                           if clock in fmax else f"{'':>19}" for clock in clocks)
        mark = "*" if folder == committed else " "
        lane_verdict = "; " + ", ".join(lanes[folder]) if lanes.get(folder) else ""
        print(f"{seed_of(folder):>3}{mark}  {figures}  {verdict}{lane_verdict}")
    passed = [folder for folder in folders if results[folder][0] == "met"]
    if committed not in passed:
        raise ReportError(f"committed seed {seed_of(committed)} is not met")
    if len(passed) < 2:
        raise ReportError("no seed besides the committed one is met")
    print(f"seeds met: {', '.join(seed_of(folder) for folder in passed)}")
    unnamed = [seed_of(folder) for folder in folders if lanes.get(folder)]
    if unnamed:
        raise ReportError(f"lane net check fails on seeds {', '.join(unnamed)}")


def parse_clocks(text):
    clocks = {}
    for item in text.split():
        name, _, frequency = item.partition(":")
        clocks[name] = float(frequency)
    if not clocks:
        raise ReportError("no clock aims given")
    return clocks


def check_ooc(folder, clocks, quiet=False):
    run_status(folder)
    report = load_json(folder / "report.json")
    failed = report_timing(folder, report, clocks, quiet)
    failed += report_hold(folder, quiet)
    utilization = section(report, "utilization", folder / "report.json")
    counts = {}
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        if name not in utilization:
            raise ReportError(f"report JSON utilization has no {name}")
        counts[name] = utilization[name]["used"]
    return failed, report["fmax"], counts


def report_ooc(folder, clocks):
    print(f"out of context {folder}")
    failed, _, counts = check_ooc(folder, parse_clocks(clocks))
    for name, used in counts.items():
        print(f"{name:14} {used:8d}")
    print_runtime(folder)
    if failed:
        raise ReportError("not met: " + ", ".join(failed))


def report_units(entries):
    # one line per unit and clock, every unit at its aims
    faults = []
    print(f"{'unit':16} {'clock':14} {'achieved':>9} {'aim':>6}  {'LUT':>6} {'FF':>6} {'RAM':>4} {'MULT':>4}  result")
    for entry in entries:
        unit, _, rest = entry.partition("=")
        folder, _, clocks = rest.partition(":")
        try:
            failed, fmax, counts = check_ooc(Path(folder), parse_clocks(clocks.strip('"')), quiet=True)
            verdict = "met" if not failed else "not met: " + ", ".join(failed)
            seconds = float((Path(folder) / "seconds").read_text().split()[-1])
        except (ReportError, OSError, ValueError) as error:
            faults.append(unit)
            print(f"{unit:16} {'':14} {'':>9} {'':>6}  {'':>6} {'':>6} {'':>4} {'':>4}  {error}")
            continue
        if failed:
            faults.append(unit)
        for index, (clock, entry) in enumerate(sorted(fmax.items())):
            cells = (f"{counts['TRELLIS_COMB']:6d} {counts['TRELLIS_FF']:6d} {counts['DP16KD']:4d} "
                     f"{counts['MULT18X18D']:4d}  {verdict}, {seconds:.0f} s") if index == 0 else ""
            print(f"{unit if index == 0 else '':16} {clock:14} {entry['achieved']:9.2f} {entry['constraint']:6.1f}  {cells}")
    if faults:
        raise ReportError("units not met: " + ", ".join(faults))


def print_runtime(folder):
    seconds = folder / "seconds"
    if not seconds.exists():
        raise ReportError(f"{seconds} missing")
    print(f"run time {float(seconds.read_text().split()[-1]):.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=("synth", "crossings", "pack", "pnr", "seeds", "ooc", "units"))
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--synth", help="synthesis folder, for the per-unit table")
    parser.add_argument("--committed", help="folder of the committed seed")
    parser.add_argument("--clocks", help="clock aims out of context, as name:MHz separated by spaces")
    arguments = parser.parse_args()
    folders = [Path(folder) for folder in arguments.folders]
    try:
        if arguments.stage == "synth":
            report_synth(folders[0])
        elif arguments.stage == "crossings":
            report_netlist_crossings(folders[0])
        elif arguments.stage == "pack":
            report_pack(folders[0], arguments.synth)
        elif arguments.stage == "pnr":
            report_pnr(folders[0], arguments.synth)
        elif arguments.stage == "seeds":
            report_seeds(folders, Path(arguments.committed), arguments.synth)
        elif arguments.stage == "ooc":
            report_ooc(folders[0], arguments.clocks or "")
        else:
            report_units(arguments.folders)
    except (ReportError, OSError, ValueError) as error:
        print(f"report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
