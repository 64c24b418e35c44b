#!/usr/bin/env python3
import json
import pathlib
import sys
from collections import Counter

PRIMITIVES = ("LUT4", "CCU2C", "DP16KD", "TRELLIS_FF", "MULT18X18D", "TRELLIS_DPR16X4")

# requirement estimates: (instances, LUTs, block RAMs, multipliers)
UNITS = [
    ("Feature banks and tile fetch", ("banks", "fetch"), 4500, 32, 0),
    ("Input transform 0", ("even_transform",), 3000, 0, 0),
    ("Input transform 1", ("odd_transform",), 3000, 0, 0),
    ("Tile buffer", ("buffer",), 2000, 32, 0),
    ("Input DMA channel", ("dma",), 1200, 1, 0),
]


def totals(modules, name, cache):
    if name in cache:
        return cache[name]
    count = Counter()
    for cell in modules[name]["cells"].values():
        kind = cell["type"]
        if kind in PRIMITIVES:
            count[kind] += 1
        elif kind in modules:
            count += totals(modules, kind, cache)
    cache[name] = count
    return count


def luts(count):
    return count["LUT4"] + 2 * count["CCU2C"] + 2 * count["TRELLIS_DPR16X4"]


def main():
    folder = pathlib.Path(sys.argv[1])
    target = float(sys.argv[2])
    report = json.loads((folder / "front_end_report.json").read_text())
    achieved = report["fmax"]["clk"]["achieved"]
    used = {name: value["used"] for name, value in report["utilization"].items() if value["used"]}
    path = report["critical_paths"][0]["path"]
    delay = sum(step["delay"] for step in path)

    modules = json.loads((folder / "front_end_modules.json").read_text())["modules"]
    top = modules["front_end"]["cells"]
    cache = {}
    lines = [
        "# Front end, out of context",
        "",
        f"nextpnr-ecp5 LFE5U-85F-7 CABGA554, static placer, constraint {target:g} MHz.",
        "",
        "| Clock | Achieved | Target | Result |",
        "|---|---|---|---|",
        f"| clk | {achieved:.2f} MHz | {target:g} MHz | {'met' if achieved >= target else 'not met'} |",
        "",
        f"Worst path: {path[0]['from']['cell']} to {path[-1]['to']['cell']}, {delay:.2f} ns "
        f"in {len(path)} steps.",
        "",
        "Placed design: " + ", ".join(f"{name} {count}" for name, count in sorted(used.items())) + ".",
        "",
        "Per unit, from a synthesis that keeps the hierarchy (LUTs count a CCU2C as two):",
        "",
        "| Unit | LUTs | Estimate | Block RAMs | Estimate | Multipliers | Flip-flops |",
        "|---|---|---|---|---|---|---|",
    ]
    accounted = Counter()
    for title, instances, lut_estimate, ram_estimate, _ in UNITS:
        count = Counter()
        for instance in instances:
            count += totals(modules, top[instance]["type"], cache)
        accounted += count
        lines.append(f"| {title} | {luts(count)} | {lut_estimate} | {count['DP16KD']} | {ram_estimate} "
                     f"| {count['MULT18X18D']} | {count['TRELLIS_FF']} |")
    whole = totals(modules, "front_end", cache)
    rest = whole - accounted
    lines.append(f"| Pair tags and glue | {luts(rest)} | | {rest['DP16KD']} | | {rest['MULT18X18D']} "
                 f"| {rest['TRELLIS_FF']} |")
    lines.append(f"| Total | {luts(whole)} | {sum(unit[2] for unit in UNITS)} | {whole['DP16KD']} "
                 f"| {sum(unit[3] for unit in UNITS)} | {whole['MULT18X18D']} | {whole['TRELLIS_FF']} |")
    text = "\n".join(lines) + "\n"
    (folder / "summary.md").write_text(text)
    print(text)
    if achieved < target:
        print(f"front-timing: {achieved:.2f} MHz is below {target:g} MHz")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
