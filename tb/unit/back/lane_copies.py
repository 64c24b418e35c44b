#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# Cells that pass a value on in the same cycle. Everything else ends a path.
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--back", default="subsystem.back", help="instance path of the back end, empty when it is the top")
parser.add_argument("--minimum-flops", type=int, default=200,
                    help="fewest lane control flops that must be found")
arguments = parser.parse_args()

with open(arguments.netlist) as f:
    module = json.load(f)["modules"].get(arguments.top)
if module is None:
    sys.exit(f"lane_copies: no module {arguments.top} in {arguments.netlist}")

prefix = arguments.back + "." if arguments.back else ""
control = prefix + "control"
lane_pattern = re.compile("^" + re.escape(prefix) + r"(?:slice|buffer\.lane)\[(\d+)\](?:\.|$)")


def path_of(name, cell):
    scope = cell["attributes"].get("scopename")
    return scope.replace(" ", ".") if scope else None


loads = collections.defaultdict(list)
drivers = {}
for name, cell in module["cells"].items():
    for port, bits in cell.get("connections", {}).items():
        direction = cell.get("port_directions", {}).get(port)
        for bit in bits:
            if isinstance(bit, int):
                if direction == "input":
                    loads[bit].append(name)
                elif direction == "output":
                    drivers[bit] = name


def inputs(cell):
    for port, bits in cell.get("connections", {}).items():
        if cell.get("port_directions", {}).get(port) == "input":
            for bit in bits:
                if isinstance(bit, int):
                    yield bit


# Most flops and the multipliers carry the instance path they came from,
# and RAMs are named after it. Some flops lose the path in synthesis and
# take their names from a net, which may belong to another lane. Such a flop
# is given the lane of the flops and blocks that feed it through logic.
def lane_of_path(path):
    match = lane_pattern.match(path)
    return int(match.group(1)) if match else None


inferred = {}


def lane_of(name):
    cell = module["cells"][name]
    path = path_of(name, cell)
    if path is not None:
        return lane_of_path(path)
    if cell["type"] in ("DP16KD", "TRELLIS_DPR16X4"):
        return lane_of_path(name)
    if cell["type"] != "TRELLIS_FF":
        return None
    if name not in inferred:
        sources = set()
        seen = {name}
        pending = list(inputs(cell))
        while pending:
            driver = drivers.get(pending.pop())
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            source = module["cells"][driver]
            if source["type"] in COMBINATIONAL:
                pending.extend(inputs(source))
            elif path_of(driver, source) is not None or source["type"] == "DP16KD":
                sources.add(lane_of(driver))
        lanes = sources - {None}
        inferred[name] = lanes.pop() if len(lanes) == 1 else (-1 if lanes else None)
    return inferred[name]


def outputs(cell):
    for port, bits in cell.get("connections", {}).items():
        if cell.get("port_directions", {}).get(port) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    yield bit


# the registers reached from each flop of the lane control through logic alone
flops = [name for name, cell in module["cells"].items()
         if cell["type"] == "TRELLIS_FF" and "scopename" in cell["attributes"]
         and (path_of(name, cell) + ".").startswith(control + ".")]
if len(flops) < arguments.minimum_flops:
    sys.exit(f"lane_copies: {len(flops)} flops found under {control}, expected at least {arguments.minimum_flops}")

crossing = []
unregistered = []
leaving = collections.defaultdict(set)
entering = collections.defaultdict(set)
for flop in flops:
    reached = collections.defaultdict(set)
    seen = set()
    pending = list(outputs(module["cells"][flop]))
    while pending:
        bit = pending.pop()
        for load in loads[bit]:
            if load in seen:
                continue
            seen.add(load)
            cell = module["cells"][load]
            if cell["type"] in COMBINATIONAL:
                pending.extend(outputs(cell))
                continue
            lane = lane_of(load)
            if lane is not None:
                reached[lane].add(load)
    if len(reached) > 1 or -1 in reached:
        crossing.append((flop, reached))
    elif reached:
        lane, cells = next(iter(reached.items()))
        leaving[lane].add(flop)
        entering[lane].update(cells)
        # a control must enter the lane through a flop of the lane
        hard = sorted(name for name in cells if module["cells"][name]["type"] != "TRELLIS_FF")
        if hard:
            unregistered.append((flop, lane, hard))

for lane in sorted(set(leaving) | set(entering)):
    places = collections.Counter(path_of(name, module["cells"][name]) or "no path" for name in entering[lane])
    print(f"lane {lane}: {len(leaving[lane])} lane control flops reach it alone, into "
          + ", ".join(f"{count} in {place}" for place, count in sorted(places.items())))
for flop, reached in sorted(crossing):
    lanes = ", ".join(f"lane {lane if lane >= 0 else 'unknown'} ({len(cells)} cells, {sorted(cells)[0]})"
                      for lane, cells in sorted(reached.items()))
    print(f"CROSSING {flop}: {lanes}")
for flop, lane, hard in unregistered:
    print(f"UNREGISTERED {flop}: lane {lane}, {len(hard)} cells other than flops, {hard[0]}")

# the lanes are built alike, so each must take the same number of copies
counts = {lane: (len(leaving[lane]), len(entering[lane])) for lane in range(3)}
unequal = len(set(counts.values())) != 1
if unequal:
    print(f"UNEQUAL lanes: {counts}")
print(f"lane_copies: {len(flops)} lane control flops, {len(crossing)} reach more than one lane, "
      f"{len(unregistered)} enter a lane without a flop of the lane")
sys.exit(1 if crossing or unregistered or unequal else 0)
