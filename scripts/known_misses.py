#!/usr/bin/env python3
"""Judge a test run against the list of known misses.

Reads the verdict lines of a run ("<name> pass|FAIL ...") from a file and the
list tests/known_misses.txt ("<suite>:<name>  reason"). A failure passes the
gate only if it is listed; every listed miss is printed with its reason. A run
with no verdict lines, a listed miss that names no case of the run, or a listed
miss that now passes (the list must then be brought up to date) fails.
"""
import argparse
import re
import sys

VERDICT = re.compile(r"^(\S+)\s+(pass|FAIL)\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suite")
    parser.add_argument("run_output")
    parser.add_argument("--list", default="tests/known_misses.txt")
    args = parser.parse_args()

    known = {}
    for line in open(args.list):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        suite, _, name = key.partition(":")
        if not reason.strip():
            sys.exit(f"known_misses: entry '{key}' has no reason")
        if suite == args.suite:
            known[name] = reason.strip()

    verdicts = {}
    for line in open(args.run_output):
        match = VERDICT.match(line.strip())
        if match:
            verdicts[match.group(1)] = match.group(2) == "pass"
    if not verdicts:
        print(f"known_misses: FAIL no verdict lines in {args.run_output}")
        return 1

    unexpected = [name for name, ok in verdicts.items() if not ok and name not in known]
    listed = [name for name, ok in verdicts.items() if not ok and name in known]
    stale = [name for name in known if name not in verdicts]
    mended = [name for name in known if verdicts.get(name)]
    for name in listed:
        print(f"known miss {args.suite}:{name}: {known[name]}")
    for name in unexpected:
        print(f"known_misses: FAIL {args.suite}:{name} failed and is not a listed miss")
    for name in stale:
        print(f"known_misses: FAIL listed miss {args.suite}:{name} is not a case of this run")
    for name in mended:
        print(f"known_misses: FAIL listed miss {args.suite}:{name} passes; take it off the list")
    passed = sum(1 for ok in verdicts.values() if ok)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 1 if unexpected or stale or mended else 0


if __name__ == "__main__":
    sys.exit(main())
