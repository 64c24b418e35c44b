#!/usr/bin/env python3
"""Write the installed ECP5 cell library as one file, its includes inlined and the named modules left out."""

import argparse
import re
import sys
from pathlib import Path


def inline(path, seen):
    text = path.read_text()

    def include(match):
        name = path.parent / match.group(1)
        if name in seen:
            return ""
        seen.add(name)
        return inline(name, seen)

    return re.sub(r'^\s*`include\s+"([^"]+)"\s*$', include, text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("library")
    parser.add_argument("output")
    parser.add_argument("--drop", action="append", default=[], help="module replaced by a model")
    args = parser.parse_args()

    text = inline(Path(args.library), set())
    for name in args.drop:
        pattern = r"(\(\*[^()]*\*\)\s*)*module\s+%s\b.*?\bendmodule\b" % re.escape(name)
        text, count = re.subn(pattern, "", text, count=1, flags=re.S)
        if count != 1:
            print("cell_library.py: no module %s in %s" % (name, args.library))
            return 1
    Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
