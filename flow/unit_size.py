#!/usr/bin/env python3
import argparse
import collections
import json
import sys
from pathlib import Path

COLUMNS = ("LUT4", "CCU2C", "LUT4 and carry", "TRELLIS_FF")
# Growth over the baseline is judged on LUT4 cells alone, on LUT4 with the two
# of every CCU2C, and on flops, each against the same limit in percent.
JUDGED_COLUMNS = ("LUT4", "LUT4 and carry", "TRELLIS_FF")
GROWTH_LIMIT = 10


class SizeError(Exception):
    pass


def unit_size(folder):
    path = folder / "netlist.json"
    try:
        design = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise SizeError(f"cannot read {path}: {error}") from error
    tops = [module for module in design.get("modules", {}).values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SizeError(f"{path}: expected one top module, found {len(tops)}")
    cells = collections.Counter(cell["type"] for cell in tops[0]["cells"].values())
    if not cells["LUT4"] and not cells["TRELLIS_FF"]:
        raise SizeError(f"{path}: no LUT4 and no flop, the unit synthesized to nothing")
    return {"LUT4": cells["LUT4"], "CCU2C": cells["CCU2C"],
            "LUT4 and carry": cells["LUT4"] + 2 * cells["CCU2C"], "TRELLIS_FF": cells["TRELLIS_FF"]}


def read_baseline(path):
    commit, table, header = None, {}, None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SizeError(f"cannot read the baseline {path}: {error}") from error
    for line in lines:
        if line.startswith("#"):
            commit = commit or line.split(" at ")[-1].split(",")[0].strip()
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["unit", *COLUMNS]:
                raise SizeError(f"{path}: unexpected header {header}")
            continue
        if len(fields) != len(header):
            raise SizeError(f"{path}: cannot parse '{line}'")
        table[fields[0]] = {column: int(value) for column, value in zip(COLUMNS, fields[1:])}
    if not table:
        raise SizeError(f"{path}: no unit figures")
    return commit, table


def write_baseline(path, commit, sizes):
    lines = [f"# unit sizes at {commit}, written by make fpga-unit-size-baseline FPGA_SIZE_COMMIT={commit}",
             "\t".join(["unit", *COLUMNS])]
    lines += ["\t".join([unit, *(str(size[column]) for column in COLUMNS)]) for unit, size in sizes.items()]
    Path(path).write_text("\n".join(lines) + "\n")


def growth(now, before):
    if before == 0:
        return 0.0 if now == 0 else float("inf")
    return 100.0 * (now - before) / before


def compare(sizes, commit, baseline, judged):
    print(f"unit size, synthesized alone with synth_ecp5 -nowidelut, against the baseline at {commit}")
    print(f"{'unit':16} " + " ".join(f"{column:>22}" for column in COLUMNS) + "  result")
    faults = []
    for unit, size in sizes.items():
        before = baseline.get(unit)
        if before is None:
            if unit in judged:
                faults.append(f"{unit} has no baseline")
            print(f"{unit:16} " + " ".join(f"{size[column]:>22}" for column in COLUMNS) + "  no baseline")
            continue
        cells = [f"{size[column]:6d} of {before[column]:6d} {growth(size[column], before[column]):+6.1f} %"
                 for column in COLUMNS]
        over = [f"{column} {growth(size[column], before[column]):+.1f} %" for column in JUDGED_COLUMNS
                if size[column] * 100 > before[column] * (100 + GROWTH_LIMIT)]
        if unit not in judged:
            verdict = "reported"
        elif over:
            verdict = "over: " + ", ".join(over)
            faults.append(f"{unit} grew over {GROWTH_LIMIT} % ({', '.join(over)})")
        else:
            verdict = f"within {GROWTH_LIMIT} %"
        print(f"{unit:16} " + " ".join(f"{cell:>22}" for cell in cells) + f"  {verdict}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="synthesis folder with one subfolder per unit")
    parser.add_argument("--units", required=True)
    parser.add_argument("--judged", default="")
    parser.add_argument("--baseline", required=True)
    parser.add_argument("--write", metavar="COMMIT", help="write the baseline for this commit instead of comparing")
    arguments = parser.parse_args()
    try:
        sizes = {unit: unit_size(Path(arguments.folder) / unit) for unit in arguments.units.split()}
        if arguments.write:
            write_baseline(arguments.baseline, arguments.write, sizes)
            for unit, size in sizes.items():
                print(f"{unit:16} " + " ".join(f"{column} {size[column]}" for column in COLUMNS))
            print(f"unit_size: baseline at {arguments.write} written to {arguments.baseline}")
            return 0
        commit, baseline = read_baseline(arguments.baseline)
        faults = compare(sizes, commit, baseline, arguments.judged.split())
    except (SizeError, ValueError) as error:
        print(f"unit_size: {error}", file=sys.stderr)
        return 1
    if faults:
        print("unit_size: " + "; ".join(faults), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
