#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

TIMING_DATABASE = Path("/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json")
ASYNC = ("<async>", "")
RISING, FALLING = "posedge", "negedge"

# Largest difference allowed between the walk and nextpnr, for the worst path
# of each clock pair and for the arrival at every endpoint. The routed delays
# are kept to 0.1 ps, so a correct walk differs by a few picoseconds at most.
WORST_TOLERANCE = 0.1
ENDPOINT_TOLERANCE = 0.01

# I/O registers take nextpnr's fixed clock to output and setup, not the
# database's, so the walk times them as nextpnr does.
IO_REGISTER_CLOCK_TO_OUTPUT = 0.5
IO_REGISTER_SETUP = 0.1
IO_REGISTER_IGNORED = {"CLK", "ECLK", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"}
IO_REGISTER_INPUT_SIDE = {"DI", "INFF", "INDD"}

RAM_WRITE_PORTS = {"WD": "WD0", "WAD0": "WAD0", "WAD1": "WAD1", "WAD2": "WAD2", "WAD3": "WAD3", "WRE": "WRE"}
RAMW_ARCS = {"A0": "WADO3", "A1": "WDO1", "B0": "WADO1", "B1": "WDO3",
             "C0": "WADO2", "C1": "WDO0", "D0": "WADO0", "D1": "WDO2"}
# read port and address bits of a 36-bit block RAM, which nextpnr times on CLKB
WIDE_RAM_READ_PORTS = {"OCEB", "CEB"} | {f"ADB{bit}" for bit in range(5, 14)}


class PathError(Exception):
    pass


def load_json(path):
    if not path.exists():
        raise PathError(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise PathError(f"cannot read {path}: {error}") from error


def read_database(path):
    # propagation delays and setup times in ns by database cell, greatest figure
    delays, setups = collections.defaultdict(dict), collections.defaultdict(dict)
    for cell, entries in load_json(path).items():
        for entry in entries:
            if entry["type"] == "IOPath":
                arc = (entry["from_pin"], entry["to_pin"])
                delays[cell][arc] = min(entry["rising"][2], entry["falling"][2]) / 1000.0
            elif entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                setups[cell].setdefault((entry["clock"][1], entry["pin"]), entry["setup"][2] / 1000.0)
    for cell in ("SLOGICB", "SCCU2C", "SDPRAME"):
        if cell not in delays:
            raise PathError(f"{path} has no {cell}")

    # split slice cells as nextpnr builds them from the grouped slice
    logic, carry = delays["SLOGICB"], delays["SCCU2C"]
    inputs = "ABCD"
    delays["COMB"] = {(pin, "F"): logic[(f"{pin}0", "F0")] for pin in inputs}
    delays["COMB"].update({(pin, "OFX"): logic[(f"{pin}0", "OFX0")] for pin in inputs})
    delays["COMB"][("M", "OFX")] = logic[("M0", "OFX0")]
    delays["COMB"][("F1", "OFX")] = logic[("A1", "OFX0")] - logic[("A1", "F1")]
    delays["COMB"][("FXA", "OFX")] = logic[("FXA", "OFX1")]
    delays["COMB"][("FXB", "OFX")] = logic[("FXB", "OFX1")]
    delays["CARRY0"] = {(pin, "F"): carry[(f"{pin}0", "F0")] for pin in inputs}
    delays["CARRY0"].update({(pin, "FCO"): carry[(f"{pin}0", "FCO")] for pin in inputs})
    delays["CARRY0"][("FCI", "F")] = carry[("FCI", "F0")]
    delays["CARRY0"][("FCI", "FCO")] = carry[("FCI", "FCO")]
    delays["CARRY1"] = {(pin, "F"): carry[(f"{pin}1", "F1")] for pin in inputs}
    delays["CARRY1"].update({(pin, "FCO"): carry[(f"{pin}1", "FCO")] for pin in inputs})
    # The upper half of a carry pair has its carry input from the lower half
    # with no wire between, so its FCI arcs are those of the pair less the
    # FCI to FCO arc that the lower half already counts.
    delays["CARRY1"][("FCI", "F")] = carry[("FCI", "F1")] - carry[("FCI", "FCO")]
    delays["CARRY1"][("FCI", "FCO")] = 0.0
    return delays, setups


def parameter(cell, name, default=None):
    value = cell.get("parameters", {}).get(name)
    return default if value is None else str(value).strip()


def integer_parameter(cell, name):
    value = parameter(cell, name, "")
    if value and set(value) <= {"0", "1"} and len(value) == 32:
        return int(value, 2)
    return int(value) if value.isdigit() else None


def edge(cell, name, clock_name):
    value = parameter(cell, name, clock_name)
    if value == clock_name:
        return RISING
    if value == "INV":
        return FALLING
    raise PathError(f"{cell['name']}: {name} = {value}")


class Design:
    def __init__(self, folder, database):
        routed = load_json(folder / "routed.json")
        self.report = load_json(folder / "report.json")
        sinks = load_json(folder / "route_delays.json").get("sinks")
        if not sinks:
            raise PathError(f"{folder / 'route_delays.json'} has no routed delays")
        self.route = sinks
        top = next((module for module in routed.get("modules", {}).values()
                    if module.get("attributes", {}).get("top")), None)
        if top is None:
            raise PathError(f"{folder / 'routed.json'}: no top module")
        self.cells = top["cells"]
        self.net_of_bit = {}
        for name, net in top.get("netnames", {}).items():
            for bit in net["bits"]:
                if bit not in self.net_of_bit or name.startswith("$glbnet$"):
                    self.net_of_bit[bit] = name
        self.delays, self.setups = database
        self.driver, self.users = {}, collections.defaultdict(list)
        for name, cell in self.cells.items():
            cell["name"] = name
            for port, bits in cell.get("connections", {}).items():
                if len(bits) > 1:
                    raise PathError(f"{name}.{port}: {len(bits)} bits on one port")
                if not bits:
                    continue
                if cell["port_directions"].get(port) == "output":
                    self.driver[bits[0]] = (name, port)
                elif cell["port_directions"].get(port) == "input":
                    self.users[bits[0]].append((name, port))

        # combinational arcs, launching outputs and capturing inputs
        self.arcs = collections.defaultdict(list)
        self.launches, self.captures = {}, {}
        for name, cell in self.cells.items():
            self.read_cell(cell)

    def connected(self, cell, port):
        bits = cell.get("connections", {}).get(port)
        return bool(bits)

    def clock(self, cell, port, polarity):
        bits = cell["connections"].get(port)
        if not bits:
            return None
        if bits[0] not in self.net_of_bit:
            raise PathError(f"{cell['name']}.{port}: clock pin on an unnamed net")
        return self.net_of_bit[bits[0]], polarity

    def launch(self, cell, port, clock, delay):
        if clock is not None and self.connected(cell, port):
            self.launches[(cell["name"], port)] = (clock, delay)

    def capture(self, cell, port, clock, setup, kind="data"):
        if clock is not None and self.connected(cell, port):
            self.captures[(cell["name"], port)] = (clock, setup, kind)

    def arc(self, cell, source, target, delay):
        if self.connected(cell, source) and self.connected(cell, target):
            self.arcs[(cell["name"], source)].append((target, delay))

    def setup(self, database_cell, clock_port, port, cell):
        found = self.setups[database_cell].get((clock_port, port))
        if found is None:
            raise PathError(f"{cell['name']}.{port}: no setup time in {database_cell}")
        return found

    def delay(self, database_cell, source, target, cell):
        found = self.delays[database_cell].get((source, target))
        if found is None:
            raise PathError(f"{cell['name']}: no {source} to {target} delay in {database_cell}")
        return found

    def read_cell(self, cell):
        kind = cell["type"]
        ports = [port for port in cell.get("connections", {}) if self.connected(cell, port)]
        if kind == "TRELLIS_COMB":
            self.read_comb(cell, ports)
        elif kind == "TRELLIS_FF":
            self.read_flop(cell)
        elif kind == "TRELLIS_RAMW":
            for source, target in RAMW_ARCS.items():
                self.arc(cell, source, target, 0.0)
        elif kind == "DP16KD":
            self.read_block_ram(cell, ports)
        elif kind == "MULT18X18D":
            self.read_multiplier(cell, ports)
        elif kind == "IOLOGIC":
            self.read_io_register(cell, ports)
        elif kind == "TRELLIS_IO":
            self.launch(cell, "O", ASYNC, 0.0)
        elif kind in ("DCCA", "EHXPLLL"):
            pass
        else:
            raise PathError(f"{cell['name']}: cell type {kind} is not timed by this walk")

    def read_comb(self, cell, ports):
        mode = parameter(cell, "MODE", "LOGIC")
        if mode == "CCU2":
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            half = re.search(r"\.K([01])$", bel)
            if half is None:
                raise PathError(f"{cell['name']}: carry cell on bel '{bel}'")
            table = f"CARRY{half.group(1)}"
        elif mode in ("LOGIC", "DPRAM", "RAMW_BLOCK"):
            table = "COMB"
        else:
            raise PathError(f"{cell['name']}: TRELLIS_COMB mode {mode}")
        for (source, target), delay in self.delays[table].items():
            self.arc(cell, source, target, delay)

        # LUT RAM write port
        if mode == "DPRAM":
            clock = self.clock(cell, "WCK", edge(cell, "WCKMUX", "WCK"))
            for port, database_port in RAM_WRITE_PORTS.items():
                if port in ports:
                    self.capture(cell, port, clock, self.setup("SDPRAME", "WCK", database_port, cell))

    def read_flop(self, cell):
        clock = self.clock(cell, "CLK", edge(cell, "CLKMUX", "CLK"))
        if clock is None:
            raise PathError(f"{cell['name']}: flop without a clock")
        self.launch(cell, "Q", clock, self.delay("SLOGICB", "CLK", "Q0", cell))
        self.capture(cell, "DI", clock, self.setup("SLOGICB", "CLK", "DI0", cell))
        self.capture(cell, "M", clock, self.setup("SLOGICB", "CLK", "M0", cell))

        # clock enable, used only where its multiplexer passes it
        enable = parameter(cell, "CEMUX", "CE")
        if enable in ("CE", "INV") and self.connected(cell, "CE"):
            self.capture(cell, "CE", clock, self.setup("SLOGICB", "CLK", "CE", cell), "clock enable")
        elif enable not in ("1", "CE", "INV") or self.connected(cell, "CE"):
            raise PathError(f"{cell['name']}: CEMUX {enable} with the CE pin "
                            f"{'connected' if self.connected(cell, 'CE') else 'open'}")

        # set or reset, asynchronous or synchronous
        if self.connected(cell, "LSR"):
            edge(cell, "LSRMUX", "LSR")
            mode = parameter(cell, "SRMODE", "LSR_OVER_CE")
            if mode not in ("ASYNC", "LSR_OVER_CE"):
                raise PathError(f"{cell['name']}: SRMODE {mode}")
            kind = "asynchronous reset" if mode == "ASYNC" else "synchronous reset"
            self.capture(cell, "LSR", clock, self.setup("SLOGICB", "CLK", "LSR", cell), kind)

    def read_block_ram(self, cell, ports):
        modes = tuple(parameter(cell, f"REGMODE_{side}", "NOREG") for side in "AB")
        if not set(modes) <= {"NOREG", "OUTREG"}:
            raise PathError(f"{cell['name']}: REGMODE {modes}")
        timing = f"DP16KD:REGMODE_A={modes[0]},REGMODE_B={modes[1]}"
        wide = integer_parameter(cell, "DATA_WIDTH_A") == 36
        clocks = {side: self.clock(cell, f"CLK{side}", edge(cell, f"CLK{side}MUX", f"CLK{side}")) for side in "AB"}
        for port in ports:
            if port in ("CLKA", "CLKB"):
                continue
            side = port.rstrip("0123456789")[-1]
            if side not in "AB":
                raise PathError(f"{cell['name']}: block RAM port {port}")
            output = cell["port_directions"][port] == "output"
            # A 36-bit RAM reads on CLKB and writes on CLKA, whatever half
            # of the word a pin carries.
            if wide:
                timed_by = "B" if output or port in WIDE_RAM_READ_PORTS else "A"
            else:
                timed_by = side
            if output:
                self.launch(cell, port, clocks[timed_by], self.delay(timing, f"CLK{side}", port, cell))
            else:
                self.capture(cell, port, clocks[timed_by], self.setup(timing, f"CLK{side}", port, cell))

    def read_multiplier(self, cell, ports):
        registered = {name: parameter(cell, name, "NONE") != "NONE"
                      for name in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK", "REG_PIPELINE_CLK")}
        both_inputs = registered["REG_INPUTA_CLK"] and registered["REG_INPUTB_CLK"]
        one_input = registered["REG_INPUTA_CLK"] != registered["REG_INPUTB_CLK"]
        if registered["REG_PIPELINE_CLK"] or one_input:
            raise PathError(f"{cell['name']}: multiplier registers {registered}, which nextpnr does not time")
        mode = {(False, False): "NONE", (True, False): "INPUT", (False, True): "OUTPUT",
                (True, True): "ALL"}[(both_inputs, registered["REG_OUTPUT_CLK"])]
        timing = f"MULT18X18D:REGS={mode}"
        data = [port for port in ports if re.fullmatch(r"[AB]\d+", port)]
        products = [port for port in ports if re.fullmatch(r"P\d+", port)]
        if mode == "NONE":
            for port in data:
                delay = self.delay(timing, port[0], "P", cell)
                for product in products:
                    self.arcs[(cell["name"], port)].append((product, delay))
            return
        clock = self.clock(cell, "CLK0", RISING)
        for port in products:
            self.launch(cell, port, clock, self.delay(timing, "CLK0", "P", cell))
        for port in ports:
            group = port[0] if port in data else re.sub(r"\d+$", "0", port)
            if port in data or port.startswith(("CE", "RST")):
                self.capture(cell, port, clock, self.setup(timing, "CLK0", group, cell))
            elif port in ("SIGNEDA", "SIGNEDB"):
                self.capture(cell, port, clock, self.setup(timing, "CLK0", port, cell))

    def read_io_register(self, cell, ports):
        input_edge = edge(cell, "CLKIMUX", "CLK")
        output_edge = edge(cell, "CLKOMUX", "CLK")
        for port in ports:
            if port in IO_REGISTER_IGNORED:
                continue
            inside = port in IO_REGISTER_INPUT_SIDE or port.startswith("RXDATA")
            clock = self.clock(cell, "CLK", input_edge if inside else output_edge)
            if cell["port_directions"][port] == "output":
                self.launch(cell, port, clock, IO_REGISTER_CLOCK_TO_OUTPUT)
            else:
                self.capture(cell, port, clock, IO_REGISTER_SETUP)

    def route_delay(self, cell, port):
        found = self.route.get(cell, {}).get(port)
        if found is None:
            raise PathError(f"route_delays.json has no routed delay for {cell}.{port}")
        return found[1]

    def walk(self):
        # latest arrival at every pin from each launching clock, with the pin
        # before it on that path, in topological order of the pins
        successors = collections.defaultdict(list)
        waiting = collections.Counter()
        for bit, (name, port) in self.driver.items():
            for user in self.users.get(bit, ()):
                successors[(name, port)].append((user, None))
                waiting[user] += 1
        for (name, port), targets in self.arcs.items():
            for target, delay in targets:
                successors[(name, port)].append(((name, target), delay))
                waiting[(name, target)] += 1

        arrival = collections.defaultdict(dict)
        for pin, (clock, delay) in self.launches.items():
            arrival[pin][clock] = (delay, None)
        ready = [pin for pin in set(successors) | set(self.launches) if waiting[pin] == 0]
        while ready:
            pin = ready.pop()
            here = arrival.get(pin)
            for target, delay in successors.get(pin, ()):
                if here:
                    step = self.route_delay(*target) if delay is None else delay
                    there = arrival[target]
                    for clock, (time, _) in here.items():
                        if clock not in there or time + step > there[clock][0]:
                            there[clock] = (time + step, pin)
                waiting[target] -= 1
                if waiting[target] == 0:
                    ready.append(target)
        stuck = [pin for pin, count in waiting.items() if count > 0]
        if stuck:
            raise PathError(f"combinational loop through {stuck[0][0]}.{stuck[0][1]} and {len(stuck) - 1} other pins")
        self.arrival = arrival
        self.launched_by = {pin: clock for pin, (clock, _) in self.launches.items()}

    def path(self, pin, clock):
        # steps of the latest path from a launching clock to a pin
        steps = []
        while pin is not None:
            time, before = self.arrival[pin][clock]
            steps.append((pin, time))
            pin = before
        steps.reverse()
        logic = steps[0][1]
        routing = 0.0
        for (before, start), (after, end) in zip(steps, steps[1:]):
            if before[0] == after[0]:
                logic += end - start
            else:
                routing += end - start
        return steps, logic, routing


def clock_name(net):
    return net.replace("$glbnet$", "")


def periods(report):
    return {net: 1000.0 / float(entry["constraint"]) for net, entry in report.get("fmax", {}).items()}


def endpoint_paths(design, launch=None, capture=None):
    # every endpoint with the arrival from each launching clock, setup added
    found = []
    for pin, (clock, setup, kind) in design.captures.items():
        if capture is not None and clock[0] != capture:
            continue
        for source, (time, _) in design.arrival.get(pin, {}).items():
            if launch is not None and source[0] != launch:
                continue
            found.append((time + setup, pin, source, clock, setup, kind))
    return found


def validate(design):
    # the walk against nextpnr's own timing report, on every clock
    report = design.report
    if "critical_paths" not in report or "detailed_net_timings" not in report:
        raise PathError("report.json lacks critical_paths or detailed_net_timings; "
                        "was nextpnr run with --detailed-timing-report?")
    faults, lines = [], []
    events = lambda text: ASYNC[0] if text == ASYNC[0] else text.split()[-1]

    # worst path of each clock pair
    for critical in report["critical_paths"]:
        launch, capture = events(critical["from"]), events(critical["to"])
        theirs = sum(step["delay"] for step in critical["path"])
        paths = endpoint_paths(design, launch, capture)
        if not paths:
            faults.append(f"{clock_name(launch)} to {clock_name(capture)}: no path found by the walk")
            continue
        ours = max(paths)
        difference = ours[0] - theirs
        end = critical["path"][-1]["to"]
        same = (end["cell"], end["port"]) == ours[1]
        lines.append(f"worst path {clock_name(launch):24} to {clock_name(capture):24} nextpnr {theirs:7.3f} ns, "
                     f"walk {ours[0]:7.3f} ns, difference {difference:+.3f}, "
                     f"{'same endpoint' if same else 'endpoint ' + ours[1][0] + '.' + ours[1][1]}")
        if abs(difference) > WORST_TOLERANCE:
            faults.append(f"worst {clock_name(launch)} to {clock_name(capture)} path {ours[0]:.3f} ns against "
                          f"nextpnr's {theirs:.3f} ns")

    # arrival at every endpoint, launching clock by launching clock
    ours = collections.defaultdict(dict)
    for pin, (clock, setup, kind) in design.captures.items():
        for source, (time, _) in design.arrival.get(pin, {}).items():
            key = (pin, clock[0])
            ours[key][source[0]] = max(time, ours[key].get(source[0], time))
    # The report gives each endpoint the capturing clock only, and each net
    # the launching clock of its first endpoint, so the arrivals of an
    # endpoint are compared as sorted lists and the launching clock is
    # checked at the first endpoint of every net.
    theirs, first = collections.defaultdict(list), {}
    for net in report["detailed_net_timings"]:
        for index, endpoint in enumerate(net["endpoints"]):
            key = ((endpoint["cell"], endpoint["port"]), events(endpoint["event"]))
            theirs[key].append(float(endpoint["delay"][1]))
            if index == 0:
                first[key] = (events(net["event"]), float(endpoint["delay"][1]))
    largest, compared, missing = 0.0, 0, []
    for key in set(ours) | set(theirs):
        if key not in theirs or key not in ours:
            missing.append((key, "nextpnr" if key not in theirs else "the walk"))
            continue
        name = f"{key[0][0]}.{key[0][1]}"
        if len(ours[key]) != len(theirs[key]):
            faults.append(f"{name}: reached from {len(ours[key])} clocks, {len(theirs[key])} in nextpnr's report")
        pairs = list(zip(sorted(ours[key].values()), sorted(theirs[key])))
        if key in first:
            launch, delay = first[key]
            if launch in ours[key]:
                pairs.append((ours[key][launch], delay))
            else:
                faults.append(f"{name}: not reached from {clock_name(launch)}")
        for mine, nextpnr in pairs:
            compared += 1
            difference = abs(mine - nextpnr)
            if not difference <= ENDPOINT_TOLERANCE:
                faults.append(f"{name}: arrival {mine:.3f} ns, nextpnr {nextpnr:.3f} ns")
            if difference == difference:
                largest = max(largest, difference)
    for (pin, clock), side in missing:
        faults.append(f"{pin[0]}.{pin[1]} on {clock_name(clock)} is not timed by {side}")
    lines.append(f"endpoint arrivals compared {compared}, largest difference {largest:.4f} ns")
    return lines, faults


def scope(design, name):
    found = design.cells[name].get("attributes", {}).get("scopename", "")
    return found.replace(" ", ".") or "top"


def print_paths(design, clock, count):
    period = periods(design.report)[clock]
    found = endpoint_paths(design, clock, clock)
    if not found:
        raise PathError(f"no {clock_name(clock)} to {clock_name(clock)} path found")
    launched = sum(1 for source in design.launched_by.values() if source[0] == clock)
    print(f"{clock_name(clock)}: period {period:.3f} ns, {len(found)} endpoints reached from {launched} "
          f"{clock_name(clock)} launching pins; paths launched by other clocks or by pins are left out")
    print(f"{'rank':>4} {'slack':>7} {'path':>7} {'logic':>7} {'routing':>7} {'share':>6} {'nets':>4}  "
          f"{'from':32} to")
    total_path, total_routing = 0.0, 0.0
    for rank, (delay, pin, source, capture, setup, kind) in enumerate(sorted(found, reverse=True)[:count], 1):
        required = period / 2 if source[1] != capture[1] else period
        steps, logic, routing = design.path(pin, source)
        logic += setup
        nets = sum(1 for before, after in zip(steps, steps[1:]) if before[0][0] != after[0][0])
        total_path += delay
        total_routing += routing
        start = steps[0][0]
        note = "" if kind == "data" else f" ({kind})"
        print(f"{rank:4d} {required - delay:7.3f} {delay:7.3f} {logic:7.3f} {routing:7.3f} "
              f"{100 * routing / delay:5.1f}% {nets:4d}  {scope(design, start[0]):32} {scope(design, pin[0])}")
        print(f"{'':5}start {start[0]}.{start[1]}")
        print(f"{'':5}end   {pin[0]}.{pin[1]}{note}")
    shown = min(count, len(found))
    print(f"routing share of the {shown} worst {clock_name(clock)} paths {100 * total_routing / total_path:.1f}% "
          f"({total_routing:.3f} of {total_path:.3f} ns)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="routed folder with routed.json, report.json and route_delays.json")
    parser.add_argument("--clock", default="clk_core", help="clock net, with or without the $glbnet$ prefix")
    parser.add_argument("--count", type=int, default=10, help="number of worst endpoints")
    parser.add_argument("--database", default=str(TIMING_DATABASE), help="Trellis cells.json of the speed grade")
    arguments = parser.parse_args()
    try:
        folder = Path(arguments.folder)
        design = Design(folder, read_database(Path(arguments.database)))
        clock = next((net for net in periods(design.report)
                      if arguments.clock in (net, clock_name(net))), None)
        if clock is None:
            raise PathError(f"clock {arguments.clock} is not timed in {folder / 'report.json'}")
        design.walk()
        lines, faults = validate(design)
        print(f"paths of {folder}")
        for line in lines:
            print(line)
        for fault in faults[:20]:
            print(f"validation fault: {fault}")
        if faults:
            print(f"validation faults {len(faults)}")
            raise PathError("the walk differs from nextpnr's timing report")
        print_paths(design, clock, arguments.count)
    except PathError as error:
        print(f"path_report: {error}", file=sys.stderr)
        return 1
    except (KeyError, IndexError, TypeError, ValueError) as error:
        print(f"path_report: unexpected content in {arguments.folder}: {error!r}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
