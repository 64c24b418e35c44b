import json
import os
from pathlib import Path

# The timing report gives each path's minimum through the largest delay of
# every routing arc, which overstates a hold path. This script sums the least
# and the greatest delay of the pips from the source to every sink instead.
delays = {}
unrouted = 0
global_nets = []
for net_name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    if net.driver.cell.type == "DCCA":
        global_nets.append(net_name)
        continue
    uphill = {}
    for wire, pip_map in net.wires:
        uphill[str(wire)] = None if pip_map.pip is None else str(pip_map.pip)
    reach = {}

    def from_source(wire):
        # least and greatest delay from the net's source to a wire of its tree
        path = []
        while wire not in reach:
            pip = uphill.get(wire)
            if pip is None:
                reach[wire] = (0, 0) if wire in uphill else None
                break
            path.append((wire, pip))
            wire = str(ctx.getPipSrcWire(pip))
        for step, pip in reversed(path):
            before = reach[wire]
            if before is None:
                reach[step] = None
            else:
                delay = ctx.getPipDelay(pip)
                reach[step] = (before[0] + delay.minDelay(), before[1] + delay.maxDelay())
            wire = step
        return reach[wire]

    for user in net.users:
        if user.cell.bel is None:
            continue
        sink = str(ctx.getBelPinWire(str(user.cell.bel), user.port))
        found = from_source(sink) if uphill else None
        if found is None:
            unrouted += 1
            continue
        least, greatest = found
        timed = ctx.getNetinfoRouteDelay(net, user)
        delays.setdefault(user.cell.name, {})[user.port] = [
            round(ctx.getDelayNS(value), 4) for value in (least, greatest, timed)]

# clock trees
# nextpnr routes a global clock as separate pieces: the branch wire of a
# tile, the tap that drives it, the spine that drives the tap and the
# quadrant clock that drives the spine are bound with no pip between them,
# because they are fixed connections of the primary clock network. The
# pieces are joined here by the tap, spine and quadrant table of the Trellis
# database, so every clock pin is traced back to the PLL output or the pad.
# The database has no delay for the primary clock network, so each pip of it
# counts at nextpnr's default delay and the fixed connections count as zero.
TRELLIS = Path("/usr/local/share/trellis/database/ECP5")
SPEED_GRADE = "speed_7"
layout = json.loads((TRELLIS / ctx.getChipName() / "globals.json").read_text())
pad_timing = json.loads((TRELLIS / "timing" / SPEED_GRADE / "cells.json").read_text())


def split_wire(wire):
    column, row, name = wire.split("/", 2)
    return int(column[1:]), int(row[1:]), name


def quadrant(column, row):
    for name, area in layout["quadrants"].items():
        if area["x0"] <= column <= area["x1"] and area["y0"] <= row <= area["y1"]:
            return name
    return None


def fixed_parent(wire):
    # the wire of the clock network that drives a piece with no pip into it
    column, row, name = split_wire(wire)
    if name.startswith("G_HPBX"):
        for tap, span in layout["taps"].items():
            if span["lx0"] <= column <= span["lx1"]:
                return f"X{tap[1:]}/Y{row}/L_{name[2:]}"
            if span["rx0"] <= column <= span["rx1"]:
                return f"X{tap[1:]}/Y{row}/R_{name[2:]}"
    elif name.startswith("G_VPTX"):
        spine = layout["spines"].get(f"{quadrant(column, row)}{column}")
        if spine is not None:
            return f"X{spine['x']}/Y{spine['y']}/{name}"
    elif name.startswith("G_HPRX"):
        return f"X0/Y0/G_{quadrant(column, row)}PCLK{int(name[6:8])}"
    return None


def pad_delay(cell):
    # pad to input buffer output of the pin's I/O type
    io_type = ""
    for key, value in cell.attrs:
        if key == "IO_TYPE":
            io_type = str(value)
    for arc in pad_timing.get(f"PIO:IOTYPE={io_type}", []):
        if arc.get("from_pin") == "PAD" and arc.get("to_pin") == "PADDI":
            return arc["rising"][0] / 1000.0, arc["rising"][2] / 1000.0
    return None


def tree_delays(net):
    # least and greatest delay from the source of a net to each of its users
    uphill = {}
    for wire, pip_map in net.wires:
        uphill[str(wire)] = None if pip_map.pip is None else str(pip_map.pip)
    source = str(ctx.getBelPinWire(str(net.driver.cell.bel), net.driver.port))
    reach = {source: (0.0, 0.0)}

    def arrival(wire):
        path = []
        while wire not in reach:
            pip = uphill.get(wire)
            if pip is not None:
                path.append((wire, pip))
                wire = str(ctx.getPipSrcWire(pip))
                continue
            parent = fixed_parent(wire)
            if parent is None or parent not in uphill:
                reach[wire] = None
                break
            path.append((wire, None))
            wire = parent
        before = reach[wire]
        for step, pip in reversed(path):
            if before is not None and pip is not None:
                delay = ctx.getPipDelay(pip)
                before = (before[0] + ctx.getDelayNS(delay.minDelay()), before[1] + ctx.getDelayNS(delay.maxDelay()))
            reach[step] = before
        return before

    found, missing = {}, 0
    for user in net.users:
        if user.cell.bel is None:
            missing += 1
            continue
        delay = arrival(str(ctx.getBelPinWire(str(user.cell.bel), user.port)))
        if delay is None:
            missing += 1
        else:
            found[(user.cell.name, user.port)] = delay
    return found, missing


clocks = {}
for net_name in sorted(global_nets):
    net = ctx.nets[net_name]
    buffer = net.driver.cell
    feed = buffer.ports["CLKI"].net
    entry = {"buffer": buffer.name, "feed": None, "source": None, "pad": None, "reference": None, "sinks": {},
             "missing": 0}
    clocks[net_name] = entry
    if feed is None or feed.driver.cell is None:
        entry["missing"] = len(net.users)
        continue
    entry["feed"] = feed.name
    entry["source"] = f"{feed.driver.cell.name}.{feed.driver.port}"

    # a PLL's reference from a pad, the pad buffer and the route to CLKI
    if feed.driver.cell.type == "EHXPLLL":
        reference = feed.driver.cell.ports["CLKI"].net
        route = delays.get(feed.driver.cell.name, {}).get("CLKI")
        if route is not None and reference is not None and reference.driver.cell is not None \
                and reference.driver.cell.type == "TRELLIS_IO":
            pad = pad_delay(reference.driver.cell)
            if pad is not None:
                entry["reference"] = {"pad": reference.driver.cell.name,
                                      "delay": [round(pad[0] + route[0], 4), round(pad[1] + route[1], 4)]}

    offset = (0.0, 0.0)
    if feed.driver.cell.type == "TRELLIS_IO":
        offset = pad_delay(feed.driver.cell)
        entry["pad"] = None if offset is None else [round(value, 4) for value in offset]
    feed_delays, _ = tree_delays(feed)
    into_buffer = feed_delays.get((buffer.name, "CLKI"))
    sinks, missing = tree_delays(net)
    if offset is None or into_buffer is None:
        entry["missing"] = len(net.users)
        continue
    entry["missing"] = missing
    for (cell, port), (least, greatest) in sinks.items():
        entry["sinks"].setdefault(cell, {})[port] = [round(offset[0] + into_buffer[0] + least, 4),
                                                     round(offset[1] + into_buffer[1] + greatest, 4)]

with open(os.environ["ROUTE_DELAYS_JSON"], "w") as output:
    json.dump({"sinks": delays, "unrouted": unrouted, "clocks": clocks}, output)
print(f"route_delays: {sum(len(ports) for ports in delays.values())} sinks written, {unrouted} without a routed path")
for net_name, entry in clocks.items():
    print(f"route_delays: {net_name} from {entry['source']}, {sum(len(ports) for ports in entry['sinks'].values())} "
          f"clock pins traced, {entry['missing']} not traced")
