#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

# A load lies in the region of lane l when its cell belongs to lane l: the
# lane's slice (elements, holding register, output unit) or its weight
# buffer lane, which the floorplan places in the lane's band. Cells that
# nextpnr adds to carry chains have no instance path and take that of the
# cells they drive.
LANE = re.compile(r"subsystem\.back\.(?:slice|buffer\.lane)\[(\d+)\]\.")
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW", "IOLOGIC", "TRELLIS_IO", "EHXPLLL"}
CONSTANT_DRIVERS = {"$PACKER_GND", "$PACKER_VCC"}
PROCESS = re.compile(r"^(?!/)(.+\.sv):(\d+)\.\d+")
BLOCK_START = re.compile(r"^(\s*)always_ff\b")
LOADED = re.compile(r"\b(\w+)\s*(?:\[[^\]]*\]\s*)*<=")
LITERAL = re.compile(r"``([^`]+)``")
TABLE_TITLE = "Nets with loads in more than one lane"


class LaneNetError(Exception):
    pass


def load_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise LaneNetError(f"cannot read {path}: {error}") from error


def named_drivers(doc):
    # Rows of the manual's table: the instance path of the driving registers
    # and, if the row is narrowed to some of them, their register names.
    try:
        lines = Path(doc).read_text().splitlines()
    except OSError as error:
        raise LaneNetError(f"cannot read {doc}: {error}") from error
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == f".. list-table:: {TABLE_TITLE}")
    except StopIteration:
        raise LaneNetError(f"{doc} has no table '{TABLE_TITLE}'") from None
    rows, cells = [], []
    for line in lines[start + 1:]:
        if line.strip() and not line.startswith(" "):
            break
        if line.strip().startswith("* - "):
            if cells:
                rows.append(cells)
            cells = [line.strip()[4:]]
        elif (line.strip() == "-" or line.strip().startswith("- ")) and cells:
            cells.append(line.strip()[2:])
        elif cells and line.strip() and not line.strip().startswith(":"):
            cells[-1] += " " + line.strip()
    if cells:
        rows.append(cells)
    if len(rows) < 2:
        raise LaneNetError(f"{doc}: table '{TABLE_TITLE}' has no rows")
    named = []
    for row in rows[1:]:
        instances = LITERAL.findall(row[0])
        if len(instances) != 1:
            raise LaneNetError(f"{doc}: row '{row[0]}' names {len(instances)} driving instances, 1 expected")
        registers = set(LITERAL.findall(row[1])) if len(row) > 1 else set()
        named.append((instances[0], registers))
    return named


def loaded_registers(path, line):
    # the registers that the always_ff block starting at the line assigns
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise LaneNetError(f"cannot read {path}: {error}") from error
    if not 1 <= line <= len(lines):
        raise LaneNetError(f"{path} has no line {line}")
    start = BLOCK_START.match(lines[line - 1])
    if start is None:
        return None
    indent = len(start.group(1))
    body = [lines[line - 1]]
    for text in lines[line:]:
        stripped = text.strip()
        depth = len(text) - len(text.lstrip())
        if stripped and depth <= indent and not stripped.startswith("end"):
            break
        body.append(re.sub(r"//.*", "", text))
    registers = sorted(set(LOADED.findall("\n".join(body))))
    if not registers:
        raise LaneNetError(f"{path}:{line}: no register loaded in the block")
    return tuple(registers)


class Design:
    def __init__(self, routed):
        design = load_json(routed)
        top = next((module for module in design.get("modules", {}).values()
                    if module.get("attributes", {}).get("top")), None)
        if top is None:
            raise LaneNetError(f"{routed}: no top module")
        self.cells = top["cells"]
        self.name_of_bit = {net["bits"][0]: name for name, net in top["netnames"].items() if net["bits"]}
        self.driver, self.loads = {}, collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell["port_directions"].get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.loads[bit].append((name, port))
        self.processes = {}

    def instance(self, name):
        scope = self.cells[name].get("attributes", {}).get("scopename")
        if scope:
            return scope.replace(" ", ".")
        return name.split("$")[0].rsplit(".", 1)[0] if "." in name else ""

    def lane(self, name, depth=0):
        # Synthesis names a cell without a scopename after a net of its cone,
        # which can belong to another lane, so such a cell takes the lane of
        # the cells it drives and falls back to its name.
        if self.cells[name].get("attributes", {}).get("scopename"):
            found = LANE.match(self.instance(name) + ".")
            return int(found.group(1)) if found else None
        if depth <= 4:
            for port, bits in self.cells[name]["connections"].items():
                if self.cells[name]["port_directions"].get(port) != "output":
                    continue
                for bit in bits:
                    lanes = {self.lane(user, depth + 1) for user, _ in self.loads.get(bit, [])} - {None}
                    if len(lanes) == 1:
                        return lanes.pop()
        found = LANE.match(self.instance(name) + ".")
        return int(found.group(1)) if found else None

    def registers(self, name):
        for source in str(self.cells[name].get("attributes", {}).get("src", "")).split("|"):
            match = PROCESS.match(source)
            if match:
                key = (match.group(1), int(match.group(2)))
                if key not in self.processes:
                    self.processes[key] = loaded_registers(*key)
                if self.processes[key] is not None:
                    return self.processes[key]
        return None

    def sources(self, bit, limit=4000):
        # the registers, RAMs and pins whose outputs reach the net through
        # logic alone, by instance path and the registers of their process
        found, stack, seen = set(), [bit], set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit not in self.driver:
                continue
            seen.add(bit)
            if len(seen) > limit:
                raise LaneNetError(f"fan-in of net {self.name_of_bit.get(bit)} exceeds {limit} nets")
            name, _ = self.driver[bit]
            cell = self.cells[name]
            logic = cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") != "DPRAM"
            if not logic or cell["type"] in SEQUENTIAL:
                found.add((self.instance(name), self.registers(name)))
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    stack.extend(b for b in bits if isinstance(b, int))
        return found


def is_named(key, named):
    instance, registers = key
    for named_instance, named_registers in named:
        if not named_registers and (instance == named_instance or instance.startswith(named_instance + ".")):
            return True
        if instance == named_instance and registers is not None and named_registers & set(registers):
            return True
    return False


def check(folder, doc):
    delays = load_json(Path(folder) / "route_delays.json").get("sinks")
    if not delays:
        raise LaneNetError(f"{folder}/route_delays.json has no routed delays")
    named = named_drivers(doc)
    design = Design(Path(folder) / "routed.json")

    groups = {}
    for bit, loads in design.loads.items():
        if bit not in design.driver:
            continue
        driver, _ = design.driver[bit]
        if design.cells[driver]["type"] == "DCCA" or driver in CONSTANT_DRIVERS:
            continue
        lane_loads = collections.Counter(design.lane(name) for name, _ in loads)
        lanes_reached = set(lane_loads) - {None}
        if len(lanes_reached) < 2:
            continue
        delay = 0.0
        for name, port in loads:
            routed = delays.get(name, {}).get(port)
            if routed is None:
                raise LaneNetError(f"route_delays.json has no delay for {name}.{port}")
            delay = max(delay, routed[1])
        sources = frozenset(design.sources(bit))
        group = groups.setdefault(sources, {"nets": 0, "loads": 0, "lanes": collections.Counter(), "delay": 0.0,
                                            "worst": ""})
        group["nets"] += 1
        group["loads"] += len(loads)
        group["lanes"].update({lane: count for lane, count in lane_loads.items() if lane is not None})
        if delay >= group["delay"]:
            group["delay"], group["worst"] = delay, design.name_of_bit.get(bit, str(bit))

    result = []
    for sources, group in sorted(groups.items(), key=lambda item: -item[1]["delay"]):
        unnamed = sorted(f"{instance} ({', '.join(registers) if registers else 'process not known'})"
                         for instance, registers in sources if not is_named((instance, registers), named))
        result.append({"sources": sorted(f"{instance} ({', '.join(registers) if registers else '-'})"
                                         for instance, registers in sources),
                       "nets": group["nets"], "loads": group["loads"], "lanes": sorted(group["lanes"]),
                       "lane_loads": [group["lanes"][lane] for lane in sorted(group["lanes"])],
                       "delay": round(group["delay"], 3), "worst_net": group["worst"], "unnamed": unnamed})
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="routed folder with routed.json and route_delays.json")
    parser.add_argument("--doc", default="doc/floorplan.rst")
    parser.add_argument("--output", help="file for the result, lane_nets.json of the folder if not given")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    output = Path(arguments.output or folder / "lane_nets.json")
    try:
        result = check(folder, arguments.doc)
    except LaneNetError as error:
        print(f"lane_nets: {error}", file=sys.stderr)
        output.write_text(json.dumps({"error": str(error)}) + "\n")
        return 1

    unnamed = [group for group in result if group["unnamed"]]
    print(f"lane nets of {folder}: {sum(group['nets'] for group in result)} nets with loads in more than one "
          f"lane, from {len(result)} groups of driving registers")
    print(f"{'nets':>5} {'loads':>6} {'lanes':>6} {'delay':>7}  driving registers")
    for group in result:
        mark = "NOT NAMED " if group["unnamed"] else ""
        print(f"{group['nets']:5d} {group['loads']:6d} {','.join(map(str, group['lanes'])):>6} "
              f"{group['delay']:7.3f}  {mark}{'; '.join(group['sources'])[:160]}")
        print(f"{'':28}worst net {group['worst_net'][:100]}, loads by lane "
              f"{', '.join(map(str, group['lane_loads']))}")
    for source in sorted({source for group in unnamed for source in group["unnamed"]}):
        print(f"lane nets: not named in {arguments.doc}: {source}")
    output.write_text(json.dumps({"groups": result, "unnamed": len(unnamed)}, indent=1) + "\n")
    return 1 if unnamed else 0


if __name__ == "__main__":
    sys.exit(main())
