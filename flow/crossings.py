import json
import os

CONTROL_PORTS = {"CLK", "LSR", "CE"}


def clock_of(cell):
    if cell.type != "TRELLIS_FF":
        return None
    for port_name, port in cell.ports:
        if port_name == "CLK" and port.net is not None:
            return port.net.name
    return None


connections = []
for net_name, net in ctx.nets:
    source = net.driver.cell
    if source is None:
        continue
    source_clock = clock_of(source)
    if source_clock is None or net.driver.port != "Q":
        continue
    for user in net.users:
        sink = user.cell
        sink_clock = clock_of(sink)
        if sink_clock == source_clock or user.port in CONTROL_PORTS:
            continue
        if sink_clock is None and sink.type == "TRELLIS_FF":
            continue
        connections.append({
            "net": net_name,
            "source": source.name, "source_clock": source_clock,
            "sink": sink.name, "sink_type": sink.type, "sink_port": user.port,
            "sink_clock": sink_clock,
            "route_ns": ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)),
        })

# A connection into logic is kept where the logic output reaches a flop of
# another clock, with the logic cell as its sink, so flow/report.py can refuse
# it where a direct connection is required.
flop_clock = {}
for name, cell in ctx.cells:
    clock = clock_of(cell)
    if clock is not None:
        flop_clock[name] = clock
logic_fanout = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    clocks = set()
    for port_name, port in cell.ports:
        if port.net is None or port.net.driver.cell is None or port.net.driver.cell.name != name:
            continue
        for user in port.net.users:
            if user.cell.name in flop_clock and user.port not in CONTROL_PORTS:
                clocks.add(flop_clock[user.cell.name])
    logic_fanout[name] = sorted(clocks)
kept = []
for connection in connections:
    if connection["sink_type"] == "TRELLIS_FF":
        kept.append(connection)
        continue
    foreign = [clock for clock in logic_fanout.get(connection["sink"], [])
               if clock != connection["source_clock"]]
    if foreign:
        connection["sink_clock"] = foreign[0]
        kept.append(connection)

with open(os.environ["CROSSINGS_JSON"], "w") as output:
    json.dump(kept, output, indent=0)
print(f"crossings: {len(kept)} connections between clocks written to {os.environ['CROSSINGS_JSON']}")
