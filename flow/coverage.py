#!/usr/bin/env python3
"""Merge the coverage files of the top-level testbench runs and report line coverage of rtl/."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")


class CoverageError(Exception):
    pass


def parse_point(text):
    fields = {}
    for item in text.split("\001")[1:]:
        key, separator, value = item.partition("\002")
        if not separator or not key:
            raise CoverageError("field %r" % item)
        fields[key] = value
    for key in ("f", "l", "t"):
        if key not in fields:
            raise CoverageError("point without '%s'" % key)
    return fields


def point_lines(fields):
    # a point counts on its own line as well as on its listed lines, as verilator_coverage counts it
    lines = [int(fields["l"])]
    for part in fields.get("S", fields["l"]).split(","):
        first, _, last = part.partition("-")
        lines.extend(range(int(first), int(last or first) + 1))
    return sorted(set(lines))


def read_dat(path):
    text = path.read_text(errors="strict")
    rows = text.splitlines()
    if not rows or rows[0].strip() != HEADER:
        raise CoverageError("%s: no '%s' header" % (path, HEADER))
    if not text.endswith("\n"):
        raise CoverageError("%s: truncated, no newline at the end" % path)
    points = []
    for number, row in enumerate(rows[1:], 2):
        if not row.strip() or row.startswith("#"):
            continue
        match = POINT.match(row)
        if not match:
            raise CoverageError("%s line %d: cannot parse %r" % (path, number, row[:80]))
        try:
            fields = parse_point(match.group(1))
            lines = point_lines(fields)
        except (CoverageError, ValueError) as error:
            raise CoverageError("%s line %d: %s" % (path, number, error))
        points.append((fields["f"], lines, int(match.group(2))))
    return points


def read_info(path):
    files = defaultdict(dict)
    current = None
    for number, row in enumerate(path.read_text().splitlines(), 1):
        if row.startswith("SF:"):
            current = row[3:]
        elif row.startswith("DA:"):
            if current is None:
                raise CoverageError("%s line %d: DA before SF" % (path, number))
            line, count = row[3:].split(",")[:2]
            files[current][int(line)] = max(files[current].get(int(line), 0), int(count))
        elif row == "end_of_record":
            current = None
    return files


def group_of(name, root):
    path = Path(name)
    if path.is_absolute():
        try:
            path = path.resolve().relative_to(root)
        except ValueError:
            return "other", name
    text = path.as_posix()
    if text.startswith("rtl/wrappers/"):
        return "wrappers", text
    if text.startswith("rtl/"):
        return "rtl", text
    if text.startswith("fpga/"):
        return "wrappers", text
    return "other", text


def ranges(lines):
    # runs of missed lines, bridged over lines that carry no point
    spans = []
    open_span = False
    for line in sorted(lines):
        if lines[line] > 0:
            open_span = False
        elif open_span:
            spans[-1][1] = line
        else:
            spans.append([line, line])
            open_span = True
    return ", ".join("%d" % a if a == b else "%d-%d" % (a, b) for a, b in spans)


def table(report, title, rows):
    report.append(title)
    report.append("  %-44s %7s %7s %7s" % ("file", "lines", "hit", "percent"))
    for name, total, hit in rows:
        report.append("  %-44s %7d %7d %6.1f%%" % (name, total, hit, 100.0 * hit / total if total else 0.0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+", help="case folders whose runs are merged")
    parser.add_argument("--runs", required=True, help="folder holding one run folder per case")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threshold", type=float, default=90.0, help="least rtl/ line coverage, percent")
    parser.add_argument("--worst", type=int, default=8, help="files listed with their uncovered lines")
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    runs = Path(args.runs)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    # every run must have left a readable file
    dats = []
    for case in args.cases:
        name = Path(case).name
        dat = runs / name / "coverage.dat"
        if not dat.exists():
            problems.append("%s: no coverage file %s" % (name, dat))
            continue
        try:
            points = read_dat(dat)
        except (CoverageError, UnicodeDecodeError) as error:
            problems.append("%s: %s" % (name, error))
            continue
        if not any(group_of(f, root)[0] == "rtl" for f, _, _ in points):
            problems.append("%s: %s holds no rtl/ point" % (name, dat))
            continue
        dats.append(dat)
    if problems:
        for problem in problems:
            print("coverage ERROR %s" % problem)
        print("COVERAGE FAIL: %d of %d runs without a usable coverage file" % (len(problems), len(args.cases)))
        return 1

    # merge
    merged = out / "merged.dat"
    info = out / "merged.info"
    for stale in (merged, info):
        stale.unlink(missing_ok=True)
    for command in (["verilator_coverage", "--write", str(merged)] + [str(d) for d in dats],
                    ["verilator_coverage", "--write-info", str(info), str(merged)]):
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print("COVERAGE FAIL: %s exited with %d" % (command[1], result.returncode))
            return 1
        if not Path(command[2]).exists():
            print("COVERAGE FAIL: %s wrote no %s" % (command[1], command[2]))
            return 1

    # own hit lines, held against the lcov file
    # The lcov counts add up the instances of a module, so only hit or missed is compared.
    own = defaultdict(dict)
    for name, lines, count in read_dat(merged):
        for line in lines:
            own[name][line] = own[name].get(line, False) or count > 0
    tool = read_info(info)
    if own != {name: {line: count > 0 for line, count in lines.items()} for name, lines in tool.items()}:
        differing = sorted(set(own) ^ set(tool) | {f for f in set(own) & set(tool)
                                                   if own[f] != {k: v > 0 for k, v in tool[f].items()}})
        print("COVERAGE FAIL: merged points and %s disagree on %s" % (info.name, ", ".join(differing[:5])))
        return 1

    groups = defaultdict(list)
    details = {}
    for name, lines in tool.items():
        group, label = group_of(name, root)
        hit = sum(1 for count in lines.values() if count > 0)
        groups[group].append((label, len(lines), hit))
        details[label] = ranges(lines)
    for group in groups:
        groups[group].sort()

    rtl_total = sum(total for _, total, _ in groups["rtl"])
    rtl_hit = sum(hit for _, _, hit in groups["rtl"])
    if rtl_total == 0:
        print("COVERAGE FAIL: no rtl/ lines in the merged file")
        return 1
    figure = 100.0 * rtl_hit / rtl_total

    report = ["line coverage of %d runs, merged into %s" % (len(dats), merged)]
    table(report, "rtl/", groups["rtl"])
    report.append("  %-44s %7d %7d %6.1f%%" % ("total", rtl_total, rtl_hit, figure))
    if groups["wrappers"]:
        table(report, "wrappers and fpga top, outside the total", groups["wrappers"])
    if groups["other"]:
        report.append("other files, outside the total: %d" % len(groups["other"]))
    listed = {label for rows in groups.values() for label, _, _ in rows}
    silent = sorted(path.relative_to(root).as_posix() for path in (root / "rtl").rglob("*.sv")
                    if path.relative_to(root).as_posix() not in listed
                    and "wrappers/behavioral" not in path.as_posix())
    if silent:
        report.append("rtl/ files with no line point: %s" % ", ".join(silent))

    worst = sorted(groups["rtl"], key=lambda row: (row[2] / row[1] if row[1] else 1.0, -row[1]))
    report.append("least covered rtl/ files, missed lines")
    for label, total, hit in worst[:args.worst]:
        report.append("  %s: %d of %d lines missed: %s" % (label, total - hit, total, details[label] or "none"))

    if figure < args.threshold:
        report.append("COVERAGE FAIL: rtl/ line coverage %.1f%% below %.1f%%" % (figure, args.threshold))
    else:
        report.append("COVERAGE PASS: rtl/ line coverage %.1f%%, threshold %.1f%%" % (figure, args.threshold))
    print("\n".join(report))
    (out / "summary.txt").write_text("\n".join(report) + "\n")
    with (out / "uncovered.txt").open("w") as listing:
        for group in ("rtl", "wrappers"):
            for label, total, hit in groups[group]:
                listing.write("%s %d/%d %s\n" % (label, hit, total, details[label]))
    return 0 if figure >= args.threshold else 1


if __name__ == "__main__":
    sys.exit(main())
