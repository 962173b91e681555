#!/usr/bin/env python3
"""Planted faults: draw them into a committed table, then check that CI catches each one.

draw: picks lines at random (fixed seed) from the given files, and for each line
      an operator from the fixed list that applies to it, and appends rows to the
      table. Rows are never rewritten by a later draw.
run:  applies each row's fault to a copy of the checkout and runs the row's check,
      which must fail. A row whose anchor line is no longer found is an error.
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = "tests/cases/faults.tsv"
FIELDS = ["id", "file", "anchor", "operator", "check"]

# Operator: (pattern that must match the line, replacement function)
OPERATORS = {
    "invert_equality": (re.compile(r"[^=!<>]==[^=]|!=[^=]"),
                        lambda s: re.sub(r"(?<=[^=!<>])==(?=[^=])|!=(?=[^=])",
                                         lambda m: "!=" if m.group(0) == "==" else "==", s, count=1)),
    "and_to_or": (re.compile(r"&&"), lambda s: s.replace("&&", "||", 1)),
    "or_to_and": (re.compile(r"\|\|"), lambda s: s.replace("||", "&&", 1)),
    "constant_plus_one": (re.compile(r"(?<![\w'.])\d+'d\d+|(?<![\w'.\[])\b[1-9]\d*\b(?![\w'.:])"),
                          lambda s: re.sub(r"(?<![\w'.])(\d+'d)(\d+)|(?<![\w'.\[])\b([1-9]\d*)\b(?![\w'.:])",
                                           lambda m: (m.group(1) + str(int(m.group(2)) + 1)) if m.group(1)
                                           else str(int(m.group(3)) + 1), s, count=1)),
    "stuck_at_zero": (re.compile(r"^\s*\w[\w\[\]:.]*\s*<=\s*[^;]+;"),
                      lambda s: re.sub(r"(<=\s*)[^;]+;", r"\g<1>'0;", s, count=1)),
    "swap_io_standard": (re.compile(r"IO_TYPE=(LVCMOS33|SSTL18_I)\b"),
                         lambda s: re.sub(r"IO_TYPE=(LVCMOS33|SSTL18_I)\b",
                                          lambda m: "IO_TYPE=" + ("SSTL18_I" if m.group(1) == "LVCMOS33"
                                                                  else "LVCMOS33"), s, count=1)),
    "drop_noglobal": (re.compile(r"\(\*\s*noglobal\s*\*\)"), lambda s: re.sub(r"\(\*\s*noglobal\s*\*\)\s*", "", s)),
    "halve_frequency": (re.compile(r"FREQUENCY\s+(PORT|NET)\s+\"[^\"]+\"\s+[\d.]+"),
                        lambda s: re.sub(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)",
                                         lambda m: m.group(1) + f"{float(m.group(2)) / 2:g}", s, count=1)),
    "change_speed_grade": (re.compile(r"--speed 7"), lambda s: s.replace("--speed 7", "--speed 6", 1)),
}

CHECKS = {
    "sim": ["make", "sim-quick"],
    "host": ["make", "sim-host"],
    "pins": ["make", "pins"],
    "pack": ["make", "pack"],
    "lint": ["make", "lint"],
    "flow": ["make", "flowcheck"],
}


def check_name(check):
    return check.partition(":")[0]


def check_command(check):
    """A sim check may name its cases after a colon (sim:case_a,case_b); plain sim runs steady."""
    name, _, cases = check.partition(":")
    command = list(CHECKS[name])
    if cases:
        command.append("QUICK_CASES=" + " ".join(cases.split(",")))
    return command


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as f:
        rows = list(csv.DictReader((line for line in f if not line.startswith("#")), delimiter="\t"))
    for row in rows:
        if set(row) != set(FIELDS):
            sys.exit(f"faults: malformed row {row}")
        if row["operator"] not in OPERATORS or check_name(row["check"]) not in CHECKS:
            sys.exit(f"faults: unknown operator or check in row {row['id']}")
    return rows


def draw(args):
    if check_name(args.check) not in CHECKS or (":" in args.check and check_name(args.check) != "sim"):
        sys.exit(f"faults: unknown check {args.check}")
    rows = read_table()
    rng = random.Random(args.seed)
    next_id = max((int(r["id"]) for r in rows), default=0) + 1
    added = 0
    candidates = []
    for path in args.files:
        content = open(path).read().split("\n")
        for text in content:
            stripped = text.strip()
            if not stripped or stripped.startswith(("//", "#")):
                continue
            operators = [name for name in args.operators if OPERATORS[name][0].search(text)]
            if operators and content.count(text) == 1:
                candidates.append((path, text, operators))
    rng.shuffle(candidates)
    taken = {(r["file"], r["anchor"]) for r in rows}
    for path, text, operators in candidates:
        if added == args.count:
            break
        if (path, text) in taken:
            continue
        operator = rng.choice(sorted(operators))
        rows.append({"id": str(next_id), "file": path, "anchor": text, "operator": operator, "check": args.check})
        next_id += 1
        added += 1
    if added < args.count:
        sys.exit(f"faults: only {added} lines found for {args.count} draws")
    with open(TABLE, "w", newline="") as f:
        f.write("# Planted faults, drawn by scripts/faults.py draw; later draws only add rows\n")
        writer = csv.DictWriter(f, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"faults: {added} rows added, {len(rows)} in the table")
    return 0


def apply_fault(root, row):
    path = os.path.join(root, row["file"])
    lines = open(path).read().split("\n")
    hits = [i for i, line in enumerate(lines) if line == row["anchor"]]
    if len(hits) != 1:
        raise RuntimeError(f"row {row['id']}: anchor found {len(hits)} times in {row['file']}")
    pattern, mutate = OPERATORS[row["operator"]]
    before = lines[hits[0]]
    after = mutate(before)
    if after == before or not pattern.search(before):
        raise RuntimeError(f"row {row['id']}: operator {row['operator']} does not change its line")
    lines[hits[0]] = after
    with open(path, "w") as f:
        f.write("\n".join(lines))
    return before.strip(), after.strip()


def copy_checkout(prefix):
    base = os.environ.get("FAULT_DIR", "/tmp")
    os.makedirs(base, exist_ok=True)
    root = tempfile.mkdtemp(prefix=prefix, dir=base)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        os.makedirs(os.path.join(root, os.path.dirname(name)), exist_ok=True)
        shutil.copy2(name, os.path.join(root, name))
    return root


def run_check(root, check):
    with open(os.path.join(root, "check.log"), "w") as f:
        environment = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
        environment["BUILD"] = "build"
        result = subprocess.run(check_command(check), cwd=root, stdout=f, stderr=subprocess.STDOUT, env=environment)
    return result.returncode == 0


def baseline(check, keep):
    """The check must pass on a clean copy, or a planted fault proves nothing."""
    root = copy_checkout("clean-" + re.sub(r"\W", "-", check) + "-")
    passed = run_check(root, check)
    if not keep:
        shutil.rmtree(root, ignore_errors=True)
    return check, passed


def run_one(row, keep):
    root = copy_checkout(f"fault{row['id']}-")
    before, after = apply_fault(root, row)
    caught = not run_check(root, row["check"])
    if not keep:
        shutil.rmtree(root, ignore_errors=True)
    return caught, before, after


def run(args):
    rows = read_table()
    if not rows:
        print("faults: FAIL the table is empty")
        return 1
    if args.ids:
        rows = [r for r in rows if r["id"] in args.ids]
    missed = 0
    from concurrent.futures import ThreadPoolExecutor
    checks = sorted({r["check"] for r in rows})
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        clean = dict(pool.map(lambda c: baseline(c, args.keep), checks))
    broken = [c for c in checks if not clean[c]]
    for check in broken:
        print(f"faults: FAIL check '{check}' does not pass on the clean checkout, so it cannot judge a fault")
    if broken:
        print(f"0 passed, {len(rows)} failed")
        return 1
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda r: (r, run_one(r, args.keep)), rows))
    for row, (caught, before, after) in results:
        verdict = "caught" if caught else "MISSED"
        missed += not caught
        print(f"fault {row['id']:>3} {row['check']:5} {verdict:7} {row['file']}: {before!r} -> {after!r}")
    print(f"{len(rows) - missed} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--count", type=int, required=True)
    d.add_argument("--check", required=True,
                   help="one of %s; sim may name its cases, as in sim:case_a,case_b" % ", ".join(sorted(CHECKS)))
    d.add_argument("--operators", nargs="+", choices=sorted(OPERATORS), default=sorted(OPERATORS))
    d.add_argument("files", nargs="+")
    r = sub.add_parser("run")
    r.add_argument("ids", nargs="*")
    r.add_argument("--jobs", type=int, default=4)
    r.add_argument("--keep", action="store_true")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
