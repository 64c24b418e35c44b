#!/usr/bin/env python3
import re
import sys

TARGET_MHZ = 67.0
CELLS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def main():
    directory, units = sys.argv[1], sys.argv[2:]
    lines = ["| Unit | LUT4 | CCU2C | LUT total | LUT RAM | FF | DP16KD | MULT18X18D | Fmax (MHz) |",
             "|---|---|---|---|---|---|---|---|---|"]
    failed = False
    for unit in units:
        counts = {}
        try:
            with open(f"{directory}/{unit}_stat.txt") as f:
                for line in f:
                    fields = line.split()
                    if len(fields) == 2 and fields[1] in CELLS:
                        counts[fields[1]] = int(fields[0])
            with open(f"{directory}/{unit}_nextpnr.log") as f:
                found = re.findall(r"Max frequency for clock '[^']+': ([0-9.]+) MHz", f.read())
        except OSError as error:
            print(f"{unit}: {error}")
            return 1
        if not counts or not found:
            print(f"{unit}: statistics or timing missing")
            return 1
        fmax = float(found[-1])
        luts = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
        lines.append(f"| {unit} | {counts.get('LUT4', 0)} | {counts.get('CCU2C', 0)} | {luts} | "
                     f"{counts.get('TRELLIS_DPR16X4', 0)} | {counts.get('TRELLIS_FF', 0)} | {counts.get('DP16KD', 0)} | "
                     f"{counts.get('MULT18X18D', 0)} | {fmax:.1f} |")
        if fmax < TARGET_MHZ:
            failed = True
    report = "\n".join(lines) + "\n"
    with open(f"{directory}/report.md", "w") as f:
        f.write(report)
    print(report, end="")
    if failed:
        print(f"a unit misses {TARGET_MHZ} MHz")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
