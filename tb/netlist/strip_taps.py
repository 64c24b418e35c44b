#!/usr/bin/env python3
"""Copy a case folder with its taps lines removed, for a run whose taps were removed by synthesis."""

import shutil
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: strip_taps.py CASE OUTPUT")
        return 2
    source, output = map(Path, sys.argv[1:])
    if not (source / "case.txt").exists():
        print("strip_taps.py: no case.txt in %s" % source)
        return 1
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(source, output)
    lines = (source / "case.txt").read_text().splitlines()
    kept = [line for line in lines if line.split("#", 1)[0].split()[:1] != ["taps"]]
    (output / "case.txt").write_text("\n".join(kept) + "\n")
    print("%s: %d taps lines removed, %d lines kept" % (output, len(lines) - len(kept), len(kept)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
