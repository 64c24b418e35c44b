#!/usr/bin/env python3
"""Run case folders through the top-level testbench and report one line per case."""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.counters import COUNTER_NAMES  # noqa: E402
from model.descriptor import Descriptor  # noqa: E402
from model.schedule import ENGINE_CHANNELS, ScheduleError, Timeline, predict, read_record  # noqa: E402


def read_known(path):
    known = {}
    if path is None or not path.exists():
        return known
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) < 2:
            raise SystemExit("%s line %d: a listed case needs a reason" % (path, number))
        known[parts[0]] = parts[1]
    return known


def build(wrappers, build_root):
    make = os.environ.get("MAKE", "make")
    command = [make, "--no-print-directory", "-C", str(ROOT), "tb-build", "WRAPPERS=" + wrappers,
               "BUILD=" + str(build_root)]
    start = time.time()
    result = subprocess.run(command)
    if result.returncode != 0:
        print("tb-build with %s wrappers failed" % wrappers)
        print("0 passed, 1 failed")
        raise SystemExit(1)
    return time.time() - start


def last_error(log):
    for line in reversed(log.splitlines()):
        if "ERROR" in line or "MISMATCH" in line or "%Error" in line:
            return line.strip()[:160]
    return ""


# the trace gives the LIMITER settings that differ from the reset value
LIMITER_RESET = 0x50


def script_layers(case):
    """Descriptor started last before each counters line of the script, and the line's number.

    The counter clears, LIMITER writes, aborts and resets that follow the start are taken from the
    record of the run, so the script only names the layer."""
    registers = {}
    started = None
    layers = []
    for number, line in enumerate((case / "case.txt").read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "register" and len(words) == 3:
            registers[int(words[1], 0)] = int(words[2], 0)
        elif words[0] == "start":
            started = dict(registers)
        elif words[0] == "counters":
            if started is None:
                raise ScheduleError("case.txt line %d: counters before any start" % number)
            layers.append((Descriptor.from_registers(started), number))
    return layers


def check_counters(case, log, trace):
    """Every counter read by a counters line against the schedule model; returns failure lines."""
    try:
        layers = script_layers(case)
    except (ValueError, KeyError, ScheduleError) as error:
        return ["counters: %s" % error]
    reads = [line.split() for line in log.splitlines() if line.startswith("counters ")]
    if not layers:
        return []
    if len(reads) != len(layers):
        return ["counters: %d counters lines in the script, %d read" % (len(layers), len(reads))]
    if not trace.exists():
        return ["counters: no trace to take the bridge record from"]
    failures = []
    try:
        record = read_record(trace.read_text().splitlines())
        for (desc, number), words in zip(layers, reads):
            values = [int(word) for word in words[1:]]
            if len(values) != 1 + len(COUNTER_NAMES):
                failures.append("counters: line %d read %d values" % (number, len(values) - 1))
                continue
            cycle, values = values[0], values[1:]
            starts = [start for start in record.starts if start < cycle]
            if not starts:
                failures.append("counters: line %d has no layer start before it" % number)
                continue
            # the layer ended before its counters were read, which bounds the model's run
            prediction = predict(desc, record, starts[-1], limiter=LIMITER_RESET, read=cycle,
                                 limit=cycle - starts[-1])
            for index, name in COUNTER_NAMES.items():
                if prediction.counters[index] != values[index]:
                    failures.append("counter %s of line %d: model %d, read %d"
                                    % (name, number, prediction.counters[index], values[index]))
    except (ValueError, ScheduleError) as error:
        failures.append("counters: %s" % error)
    return failures


RATE_TOLERANCE = 0.01



def check_rates(log, trace):
    """Engine bytes per cycle of each rate line against the LIMITER setting; returns notes and failures."""
    lines = [line.split() for line in log.splitlines() if line.startswith("rate ")]
    if not lines:
        return [], []
    if not trace.exists():
        return [], ["rate: no trace to take the bridge record from"]
    notes, failures = [], []
    try:
        record = read_record(trace.read_text().splitlines())
        timeline = Timeline(record)
        for words in lines:
            cycle, channel = int(words[1]), int(words[2])
            starts = [start for start in record.starts if start < cycle]
            if not starts:
                failures.append("rate: no layer start before cycle %d" % cycle)
                continue
            start = starts[-1]
            # from the start to the channel's last grant, with the setting unchanged over it
            grants = [request for engine in ENGINE_CHANNELS for request in record.requests[engine]
                      if start <= request.cycle < cycle]
            last = max((request.cycle for request in grants if request in record.requests[channel]), default=None)
            if last is None:
                failures.append("rate: channel %d has no grant in the layer started at %d" % (channel, start))
                continue
            setting = timeline.rate(start, LIMITER_RESET)
            if setting == 0 or any(start < change <= last for change in timeline.rate_changes):
                failures.append("rate: the layer started at %d has no single LIMITER setting" % start)
                continue
            moved = sum(request.bytes for request in grants if request.cycle <= last)
            achieved = moved / (last - start + 1)
            wanted = setting / 16
            text = ("engine rate from cycle %d to %d: %d bytes, %.4f per cycle against the setting %.4f (%+.2f %%)"
                    % (start, last, moved, achieved, wanted, 100 * (achieved / wanted - 1)))
            notes.append(text)
            if abs(achieved - wanted) > RATE_TOLERANCE * wanted:
                failures.append(text)
    except (ValueError, ScheduleError) as error:
        failures.append("rate: %s" % error)
    return notes, failures


def run_case(binary, case, output, timeout, extra):
    output.mkdir(parents=True, exist_ok=True)
    trace = output / "trace.txt"
    if trace.exists():
        trace.unlink()
    arguments = [str(binary), "+case=%s" % case.resolve(), "+trace_file=%s" % trace] + extra
    start = time.time()
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=timeout, cwd=output)
        log = result.stdout + result.stderr
        passed = result.returncode == 0 and "\nCASE PASS" in "\n" + log
        reason = "" if passed else (last_error(log) or "exit code %d, no CASE PASS" % result.returncode)

        # counters and engine rate judged after the run, from the bridge record in the trace
        failures = check_counters(case, log, trace)
        log += "".join("COUNTER MISMATCH %s\n" % failure for failure in failures)
        notes, rate_failures = check_rates(log, trace)
        log += "".join("RATE %s\n" % note for note in notes)
        log += "".join("RATE MISMATCH %s\n" % failure for failure in rate_failures)
        failures += rate_failures
        if failures:
            if passed:
                reason = failures[0]
            passed = False
    except subprocess.TimeoutExpired as expired:
        log = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        passed = False
        reason = "timed out after %d s" % timeout
    (output / "log.txt").write_text(log)
    return passed, reason, time.time() - start


def compare(cases, runs):
    failed = 0
    compared = 0
    for case in cases:
        name = case.name
        first = runs / "fpga" / name / "trace.txt"
        second = runs / "behavioral" / name / "trace.txt"
        if not first.exists() or not second.exists():
            print("%-28s FAIL  trace missing (run tb-test and tb-test-behavioral first)" % name)
            failed += 1
            continue
        a = first.read_text().splitlines()
        b = second.read_text().splitlines()
        if a == b:
            print("%-28s PASS  %d trace lines identical" % (name, len(a)))
            compared += 1
            continue
        index = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
        print("%-28s FAIL  traces differ at line %d" % (name, index + 1))
        print("    fpga:       %s" % (a[index][:150] if index < len(a) else "<end>"))
        print("    behavioral: %s" % (b[index][:150] if index < len(b) else "<end>"))
        failed += 1
    print("%d passed, %d failed" % (compared, failed))
    return 1 if failed or not cases else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case folders, default tests/cases/*")
    parser.add_argument("--wrappers", default="fpga", choices=["fpga", "behavioral"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds per case")
    parser.add_argument("--known", default=str(ROOT / "tests" / "known_issues.txt"),
                        help="known-issues list, or 'none'")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--backdoor", action="store_true", help="load and check memory through the backdoor")
    parser.add_argument("--compare", action="store_true", help="compare the traces of the two wrapper sets")
    parser.add_argument("--plusarg", action="append", default=[], help="extra simulator argument")
    parser.add_argument("--label", help="folder of the runs under tb/runs, by default named after the wrappers")
    args = parser.parse_args()

    if args.cases:
        cases = [Path(c) for c in args.cases]
    else:
        cases = sorted(p.parent for p in (ROOT / "tests" / "cases").glob("*/case.txt"))
    build_root = Path(args.build).resolve()
    runs = build_root / "tb" / "runs"

    if not cases:
        print("no case folders found")
        print("0 passed, 0 failed")
        return 1
    missing = [c for c in cases if not (c / "case.txt").exists()]
    if missing:
        for case in missing:
            print("%-28s FAIL  no case.txt in %s" % (case.name, case))
        print("0 passed, %d failed" % len(missing))
        return 1

    if args.compare:
        return compare(cases, runs)

    known = read_known(None if args.known == "none" else Path(args.known))
    if not args.no_build:
        seconds = build(args.wrappers, build_root)
        print("build with %s wrappers: %.0f s" % (args.wrappers, seconds))
    binary = build_root / "tb" / args.wrappers / "tb_top"
    extra = list(args.plusarg) + (["+backdoor"] if args.backdoor else [])

    # runs with extra arguments keep their logs apart from the traces that tb-compare reads
    label = args.label or args.wrappers + ("_custom" if extra else "")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_case, binary, case, runs / label / case.name, args.timeout, extra): case
                   for case in cases}
        for future in concurrent.futures.as_completed(futures):
            case = futures[future]
            results[case] = future.result()

    passed = failed = known_misses = 0
    run_fails = False
    for case in cases:
        ok, reason, seconds = results[case]
        name = case.name
        if ok and name in known:
            passed += 1
            run_fails = True
            print("%-28s PASS  %6.1f s  but listed in known issues, remove it" % (name, seconds))
        elif ok:
            passed += 1
            print("%-28s PASS  %6.1f s" % (name, seconds))
        elif name in known:
            failed += 1
            known_misses += 1
            print("%-28s KNOWN MISS  %6.1f s  %s (%s)" % (name, seconds, reason, known[name]))
        else:
            failed += 1
            run_fails = True
            print("%-28s FAIL  %6.1f s  %s" % (name, seconds, reason))
    if known_misses:
        print("%d of the failures are known misses" % known_misses)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if run_fails else 0


if __name__ == "__main__":
    sys.exit(main())
