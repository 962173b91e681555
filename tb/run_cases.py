#!/usr/bin/env python3
"""Runs testbench cases from a list in parallel and prints one verdict per case."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_list(path):
    cases = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                words = line.split()
                cases.append((words[0], words[1:]))
    return cases


def run(binary, name, plusargs, seed, logs, timeout):
    log_path = os.path.join(logs, name + ".log")
    command = [binary, "+case=" + name, "+seed=%d" % seed, "+verilator+error+limit+100000"] + plusargs
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.time() - start
    summary = None
    with open(log_path) as log:
        for line in log:
            match = SUMMARY.match(line.strip())
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
    if summary is None:
        return name, False, "no summary line (exit %s)" % code, seconds
    if code != 0:
        return name, False, "exit %s, %d passed, %d failed" % (code, *summary), seconds
    ok = summary[1] == 0 and summary[0] > 0
    return name, ok, "%d passed, %d failed" % summary, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--plusargs", default="", help="extra plusargs for every case")
    parser.add_argument("cases", nargs="*", help="run only these cases")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    cases = read_list(args.list)
    if args.cases:
        unknown = sorted(set(args.cases) - {case[0] for case in cases})
        if unknown:
            print("cases not in %s: %s" % (args.list, " ".join(unknown)))
            print("0 passed, %d failed" % len(unknown))
            return 1
        cases = [case for case in cases if case[0] in args.cases]
    if not cases:
        print("no cases to run")
        print("0 passed, 1 failed")
        return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        extra = args.plusargs.split()
        futures = [pool.submit(run, args.binary, name, plusargs + extra, args.seed, args.logs, args.timeout)
                   for name, plusargs in cases]
        for future in concurrent.futures.as_completed(futures):
            name, ok, text, seconds = future.result()
            results.append((name, ok))
            print("%-24s %-5s %s (%.0f s)" % (name, "pass" if ok else "FAIL", text, seconds), flush=True)

    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
