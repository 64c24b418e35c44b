"""Add planted-fault rows to the fault table; existing rows are never changed."""
import argparse
import pathlib
import random
import re

from operators import RTL_OPERATORS, CONSTRAINT_OPERATORS

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "faults.tsv"
HEADER = "id\tfile\tline\toperator\ttext\n"


def candidates(path, operators, within=None):
    rows = []
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        stripped = text.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if within and not within.search(text):
            continue
        for name, operator in operators.items():
            if operator(text) is not None:
                rows.append((number, name, text))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--rtl", type=int, default=2)
    parser.add_argument("--constraints", type=int, default=1)
    parser.add_argument("--within", help="draw only lines of rtl/ that match this expression")
    arguments = parser.parse_args()
    within = re.compile(arguments.within) if arguments.within else None

    generator = random.Random(arguments.seed)
    new_table = not TABLE.exists()
    existing = [] if new_table else TABLE.read_text().splitlines()[1:]
    next_id = 1 + max((int(row.split("\t")[0]) for row in existing), default=0)
    taken = {tuple(row.split("\t")[1:3]) for row in existing}

    rtl_files = sorted(p for p in (ROOT / "rtl").rglob("*.sv") if "wrappers" not in p.parts)
    constraint_files = sorted((ROOT / "fpga").glob("*.lpf"))
    rows = []
    for files, operators, count in ((rtl_files, RTL_OPERATORS, arguments.rtl),
                                    (constraint_files, CONSTRAINT_OPERATORS, arguments.constraints)):
        pool = [(path, *candidate) for path in files
                for candidate in candidates(path, operators, within if operators is RTL_OPERATORS else None)]
        if len(pool) < count:
            raise SystemExit(f"only {len(pool)} candidate lines for {count} faults")
        while count:
            path, number, name, text = generator.choice(pool)
            key = (str(path.relative_to(ROOT)), str(number))
            if key in taken:
                continue
            taken.add(key)
            rows.append(f"{next_id}\t{key[0]}\t{number}\t{name}\t{text.strip()}")
            next_id += 1
            count -= 1

    with TABLE.open("a") as table:
        if new_table:
            table.write(HEADER)
        for row in rows:
            table.write(row + "\n")
            print(row)


if __name__ == "__main__":
    main()
