"""Plant every fault of the table in its own copy of the project and run the check that must catch it."""
import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

from operators import OPERATORS, CONSTRAINT_OPERATORS

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "faults.tsv"


def copy_project(destination):
    if destination.exists():
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                           check=True, capture_output=True, text=True).stdout.split()
    for name in files:
        source = ROOT / name
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)


def plant(row, work):
    copy = (work / f"fault_{row['id']}").resolve()
    copy_project(copy)
    path = copy / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    number = int(row["line"])
    if number > len(lines) or lines[number - 1].strip() != row["text"]:
        return row, "line gone", ""
    faulty = OPERATORS[row["operator"]](lines[number - 1].rstrip("\n"))
    if faulty is None:
        return row, "operator no longer applies", ""
    lines[number - 1] = faulty + "\n"
    path.write_text("".join(lines))

    target = "fault-check-constraints" if row["operator"] in CONSTRAINT_OPERATORS else "fault-check-rtl"
    result = subprocess.run(["make", "-C", str(copy), target, f"BUILD={copy}/build"],
                            capture_output=True, text=True, timeout=3600)
    (work / f"fault_{row['id']}.log").write_text(result.stdout + result.stderr)
    return row, "caught" if result.returncode != 0 else "missed", faulty.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    header, *body = TABLE.read_text().splitlines()
    names = header.split("\t")
    rows = [dict(zip(names, line.split("\t", len(names) - 1))) for line in body if line.strip()]
    if len(rows) < 3:
        sys.exit(f"fault table holds {len(rows)} rows, at least 3 are needed")
    arguments.work.mkdir(parents=True, exist_ok=True)

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for row, outcome, faulty in pool.map(lambda row: plant(row, arguments.work), rows):
            print(f"fault {row['id']}: {row['file']}:{row['line']} {row['operator']}: {outcome}")
            if faulty:
                print(f"    {faulty}")
            failures += outcome != "caught"
    print(f"{len(rows) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
