#!/usr/bin/env python3
import argparse
import collections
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
CROSSING_LINE = re.compile(r"Info: Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns$")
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


def log_crossings(path):
    # the last listing is the one after routing
    crossings = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("Info: Max delay "):
            match = CROSSING_LINE.match(line.strip())
            if match is None:
                raise ReportError(f"{path}: cannot parse '{line.strip()}'")
            source, sink, delay = match.groups()
            crossings[(source.strip(), sink.strip())] = float(delay)
    return crossings


def clock_name(edge):
    return edge.split()[-1].replace("$glbnet$", "")


def report_crossings(folder, fmax):
    # Paths between clocks of one PLL are not timed by nextpnr. A path between
    # two clocked domains must settle within the period of the faster clock,
    # which for the core and register pair is the one core cycle that the
    # phase signal gives it. Reset inputs are asynchronous and only listed.
    periods = {clock.replace("$glbnet$", ""): 1000.0 / float(entry["constraint"])
               for clock, entry in fmax.items()}
    crossings = log_crossings(folder / "pnr.log")
    failed = []
    print(f"{'from':28} {'to':28} {'delay':>7} {'bound':>7}")
    for (source, sink), delay in sorted(crossings.items()):
        bound = None
        if not source.startswith("<") and not sink.startswith("<"):
            source_clock, sink_clock = clock_name(source), clock_name(sink)
            if source_clock not in periods or sink_clock not in periods:
                raise ReportError(f"crossing {source} -> {sink} names an unknown clock")
            bound = min(periods[source_clock], periods[sink_clock])
            if delay > bound:
                failed.append(f"{source_clock} -> {sink_clock}")
        print(f"{clock_name(source):28} {clock_name(sink):28} {delay:7.2f} "
              f"{'' if bound is None else f'{bound:7.2f}'}")
    return failed


def short_clock(net):
    return net.replace("$glbnet$", "").split(".")[-1]


def flop_delays(report):
    # clock-to-output and setup of the logic flops, taken from the routed paths
    clock_to_q, setup = [], []
    for path in section(report, "critical_paths", "report.json"):
        for segment in path["path"]:
            if "TRELLIS_FF" not in segment["from"]["cell"]:
                continue
            if segment["type"] == "clk-to-q":
                clock_to_q.append(segment["delay"])
            elif segment["type"] == "setup":
                setup.append(segment["delay"])
    if not clock_to_q or not setup:
        raise ReportError("report.json has no flop clock-to-output or setup delay")
    return max(clock_to_q), max(setup)


def report_gray(folder, report):
    # Every gray pointer bit must go straight from its flop to the first
    # synchronizer flop and arrive within one period of the faster clock.
    periods = {clock: 1000.0 / float(entry["constraint"])
               for clock, entry in section(report, "fmax", "report.json").items()}
    connections = load_json(folder / "crossings.json")
    clock_to_q, setup = flop_delays(report)
    gray = [c for c in connections if "gray" in c["net"] or "gray" in c["sink"]]
    if not gray:
        raise ReportError("crossings.json lists no gray pointer connection")
    failed = []
    print(f"gray pointer paths (clock to output {clock_to_q:.2f} ns and setup {setup:.2f} ns added)")
    print(f"{'sink flop':64} {'from':>12} {'to':>12} {'route':>6} {'path':>6} {'bound':>6}")
    for connection in sorted(gray, key=lambda c: c["sink"]):
        source_clock = connection["source_clock"]
        sink_clock = connection["sink_clock"]
        if source_clock not in periods or sink_clock not in periods:
            raise ReportError(f"gray path to {connection['sink']} names an unknown clock")
        bound = min(periods[source_clock], periods[sink_clock])
        path = clock_to_q + connection["route_ns"] + setup
        direct = connection["sink_type"] == "TRELLIS_FF" and "gray_meta" in connection["sink"]
        if path > bound or not direct:
            failed.append(connection["sink"])
        print(f"{connection['sink'][:64]:64} {short_clock(source_clock):>12} "
              f"{short_clock(sink_clock):>12} {connection['route_ns']:6.2f} {path:6.2f} {bound:6.2f}"
              f"{'' if direct else '  through logic'}")
    others = collections.defaultdict(list)
    for connection in connections:
        if connection not in gray:
            others[(clock_name(connection["source_clock"]), clock_name(connection["sink_clock"]))].append(
                connection["route_ns"])
    print("other flop to flop connections between clocks (reset synchronizers, phase-qualified paths)")
    for (source_clock, sink_clock), delays in sorted(others.items()):
        print(f"{source_clock:28} {sink_clock:28} {len(delays):5d} connections, longest route {max(delays):6.2f} ns")
    return [f"gray path to {sink}" for sink in failed]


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


def report_timing(folder, expected_frequency=None):
    report = load_json(folder / "report.json")
    fmax = section(report, "fmax", folder / "report.json")
    log = log_fmax(folder / "pnr.log")
    if not fmax:
        raise ReportError(f"{folder}/report.json: 'fmax' section is empty")
    failed = []
    print(f"{'clock':40} {'achieved':>10} {'target':>8}  verdict")
    for clock, entry in sorted(fmax.items()):
        if "achieved" not in entry or "constraint" not in entry:
            raise ReportError(f"fmax entry for {clock} lacks 'achieved' or 'constraint'")
        achieved, target = float(entry["achieved"]), float(entry["constraint"])
        if clock not in log:
            raise ReportError(f"pnr.log has no max frequency line for {clock}")
        if abs(log[clock][0] - achieved) > 0.01 or abs(log[clock][2] - target) > 0.01:
            raise ReportError(f"log and report JSON disagree for {clock}")
        if expected_frequency is not None and abs(target - expected_frequency) > 0.01:
            raise ReportError(f"{clock} constrained at {target} MHz, {expected_frequency} MHz expected")
        verdict = "PASS" if achieved >= target else "FAIL"
        if verdict == "FAIL":
            failed.append(clock)
        print(f"{clock:40} {achieved:10.2f} {target:8.2f}  {verdict}")
    extra = set(log) - set(fmax)
    if extra:
        raise ReportError(f"pnr.log has clocks missing from the report JSON: {sorted(extra)}")
    return failed


def report_pnr(folder, synth):
    print(f"place and route {folder}")
    failed = report_timing(folder)
    failed += report_crossings(folder, load_json(folder / "report.json")["fmax"])
    failed += report_gray(folder, load_json(folder / "report.json"))
    table = log_utilisation(folder / "pnr.log")
    print_device_table(table)
    check_fit(table)
    if synth:
        print_unit_table(unit_counts(Path(synth) / "netlist.json"))
    print_runtime(folder)
    if failed:
        raise ReportError("timing not met for " + ", ".join(failed))


def report_ooc(folder, frequency):
    print(f"out of context {folder}")
    failed = report_timing(folder, frequency)
    utilization = section(load_json(folder / "report.json"), "utilization",
                          folder / "report.json")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        if name not in utilization:
            raise ReportError(f"report JSON utilization has no {name}")
        print(f"{name:14} {utilization[name]['used']:8d}")
    print_runtime(folder)
    if failed:
        raise ReportError("timing not met for " + ", ".join(failed))


def print_runtime(folder):
    seconds = folder / "seconds"
    if not seconds.exists():
        raise ReportError(f"{seconds} missing")
    print(f"run time {float(seconds.read_text().split()[-1]):.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=("synth", "pack", "pnr", "ooc"))
    parser.add_argument("folder")
    parser.add_argument("--synth", help="synthesis folder, for the per-unit table")
    parser.add_argument("--freq", type=float, default=67.0)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    try:
        if arguments.stage == "synth":
            report_synth(folder)
        elif arguments.stage == "pack":
            report_pack(folder, arguments.synth)
        elif arguments.stage == "pnr":
            report_pnr(folder, arguments.synth)
        else:
            report_ooc(folder, arguments.freq)
    except (ReportError, OSError, ValueError) as error:
        print(f"report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
