#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("candidate")
parser.add_argument("--minimum", type=int, default=1,
                    help="fewest defined reference fields that must be compared")
arguments = parser.parse_args()

reference = open(arguments.reference).read().split("\n")
candidate = open(arguments.candidate).read().split("\n")
if len(reference) != len(candidate):
    print(f"trace_compare: {len(reference)} and {len(candidate)} lines", file=sys.stderr)
    sys.exit(1)

# a field the reference leaves unknown is not compared
compared = mismatches = 0
for number, (expected, actual) in enumerate(zip(reference, candidate), 1):
    expected_fields, actual_fields = expected.split(), actual.split()
    if len(expected_fields) != len(actual_fields):
        print(f"trace_compare: line {number} has a different field count", file=sys.stderr)
        sys.exit(1)
    for column, (want, got) in enumerate(zip(expected_fields, actual_fields)):
        if "x" in want.lower():
            continue
        compared += 1
        if want != got:
            mismatches += 1
            if mismatches <= 10:
                print(f"line {number} field {column}: expected {want}, got {got}")

print(f"trace_compare: {compared} fields compared, {mismatches} mismatches")
if compared < arguments.minimum:
    print(f"trace_compare: fewer than {arguments.minimum} fields compared", file=sys.stderr)
    sys.exit(1)
sys.exit(1 if mismatches else 0)
