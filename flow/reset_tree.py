#!/usr/bin/env python3
"""Check the core reset tree in the synthesized netlist and list its branches with their reset inputs."""

import argparse
import collections
import json
import sys
from pathlib import Path

# the synchronizer whose output is the root of the tree
ROOT_SCOPE = "subsystem.resets.core_reset"

# core flops of the reset control itself, which take the root directly
ROOT_LOADS = {"subsystem.resets": 1, "subsystem.resets.drain_to_core": 2}

# every branch by instance path, with the number of second-level registers it splits into
BRANCHES = {
    "subsystem.back.slice[0].reset_branch": 1,
    "subsystem.back.slice[1].reset_branch": 1,
    "subsystem.back.slice[2].reset_branch": 1,
    "subsystem.front.reset_branch": 4,
    "subsystem.front.buffer.reset_branch": 1,
    "subsystem.back.reset_branch": 2,
    "subsystem.memory.reset_branch": 1,
    "subsystem.host.reset_branch": 1,
    "subsystem.control.reset_branch": 2,
}

# A second-level register drives at most this many reset inputs.
FANOUT_LIMIT = 1500


class TreeError(Exception):
    pass


def load(path):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise TreeError(f"cannot read {path}: {error}") from error
    top = next((module for module in design.get("modules", {}).values()
                if module.get("attributes", {}).get("top")), None)
    if top is None:
        raise TreeError(f"{path}: no top module")
    return top["cells"]


def scope_of(cell):
    return cell.get("attributes", {}).get("scopename", "").replace(" ", ".")


def reset_parents(cells):
    """For every flop with an asynchronous reset, the flops whose outputs reach its LSR through logic."""
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver[bit] = (name, port)

    cone = {}

    def sources(bit):
        if bit in cone:
            return cone[bit]
        found, stack, seen = set(), [bit], set()
        while stack:
            current = stack.pop()
            if current in seen or current not in driver:
                continue
            seen.add(current)
            name, port = driver[current]
            cell = cells[name]
            if cell["type"] == "TRELLIS_FF":
                found.add(name)
            elif cell["type"] == "LUT4":
                for input_port in ("A", "B", "C", "D"):
                    stack.extend(cell["connections"].get(input_port, []))
            else:
                found.add(name)
        cone[bit] = frozenset(found)
        return cone[bit]

    parents = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or cell.get("parameters", {}).get("SRMODE") != "ASYNC":
            continue
        bits = cell["connections"].get("LSR", [])
        if not bits or isinstance(bits[0], str):
            raise TreeError(f"{name}: asynchronous reset mode without a reset net")
        parents[name] = sources(bits[0])
    return parents


def check(path, limit):
    cells = load(path)
    parents = reset_parents(cells)
    children = collections.defaultdict(list)
    for name, sources in parents.items():
        for source in sources:
            children[source].append(name)

    # root, the synchronizer flop that resets flops outside the synchronizer
    roots = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
             and scope_of(cell) == ROOT_SCOPE
             and any(scope_of(cells[child]) != ROOT_SCOPE for child in children[name])]
    if len(roots) != 1:
        raise TreeError(f"{len(roots)} flops of {ROOT_SCOPE} drive resets outside it, expected 1")
    root = roots[0]

    failures = []
    tree_flops = {}
    rows = []
    total = 0
    for branch, split in BRANCHES.items():
        members = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF" and scope_of(cell) == branch]
        regions = [name for name in members if root in parents.get(name, ())]
        if len(regions) != 1:
            failures.append(f"{branch}: {len(regions)} first-level registers on the synchronizer, expected 1")
            continue
        region = regions[0]
        below = [name for name in members if parents.get(name) == frozenset({region})]
        seconds = [name for name in below if cells[name]["connections"].get("DI") == ["1"]]
        flags = [name for name in below if name not in seconds]
        if len(seconds) != split:
            failures.append(f"{branch}: {len(seconds)} second-level registers, expected {split}")
        if len(flags) != 1:
            failures.append(f"{branch}: {len(flags)} release flags, expected 1")
        others = sorted(set(children[region]) - set(below))
        if others:
            failures.append(f"{branch}: the first-level register resets {len(others)} other flops, "
                            f"first {others[0]} in {scope_of(cells[others[0]])}")
        tree_flops[region] = branch
        for name in below:
            tree_flops[name] = branch
        rows.append((branch, "first level", len(children[region]), None))
        for name in sorted(seconds, key=lambda second: -len(children[second])):
            loads = children[name]
            scopes = collections.Counter(scope_of(cells[load]) or "(no scope)" for load in loads)
            rows.append((branch, "second level", len(loads), scopes))
            total += len(loads)
            if not loads:
                failures.append(f"{branch}: second-level register {name} resets nothing")
            elif len(loads) > limit:
                failures.append(f"{branch}: the second-level register of {scopes.most_common(1)[0][0]} resets "
                                f"{len(loads)} flops, above {limit}")

    # nothing but the branches and the reset control's own flops on the root
    on_root = collections.Counter()
    for name in children[root]:
        if name in tree_flops:
            continue
        scope = scope_of(cells[name])
        if scope == ROOT_SCOPE:
            continue
        on_root[scope] += 1
    if dict(on_root) != ROOT_LOADS:
        extra = {scope: count for scope, count in on_root.items() if ROOT_LOADS.get(scope) != count}
        failures.append(f"flops on the synchronizer output besides the branches: {dict(on_root)}, "
                        f"expected {ROOT_LOADS}; differing {extra}")

    # no branch below a second-level register
    for name, branch in tree_flops.items():
        sources = parents[name]
        if sources != frozenset({root}) and not (sources <= set(tree_flops) and tree_flops[next(iter(sources))] == branch):
            failures.append(f"{branch}: tree flop {name} is reset from {sorted(sources)}")

    print(f"core reset tree of {path}")
    print(f"root {root}: {len(children[root])} reset inputs")
    print(f"{'branch':40} {'register':16} {'reset inputs':>12}  scopes")
    for branch, level, count, scopes in rows:
        text = ", ".join(f"{scope} {number}" for scope, number in sorted(scopes.items())) if scopes else ""
        print(f"{branch:40} {level:16} {count:12d}  {text}")
    print(f"{len(tree_flops)} tree flops in {len(BRANCHES)} branches, {total} reset inputs below the second level")

    # the largest reset nets of the whole netlist, by driving flop
    fanout = sorted(((len(loads), name) for name, loads in children.items()), reverse=True)[:8]
    print("largest asynchronous reset fanouts:")
    for count, name in fanout:
        print(f"  {count:6d}  {scope_of(cells[name]) or name}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist.json of the synthesis")
    parser.add_argument("--limit", type=int, default=FANOUT_LIMIT)
    args = parser.parse_args()
    try:
        failures = check(args.netlist, args.limit)
    except TreeError as error:
        print(f"reset tree FAIL: {error}")
        return 1
    for failure in failures:
        print(f"reset tree FAIL: {failure}")
    if not failures:
        print("reset tree PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
