#!/usr/bin/env python3
"""Runs short steady cases with one planted fault each; each fault must add failures to its check."""
import argparse
import os
import re
import subprocess
import sys

FAULTS = {
    "payload": "segment payload",
    "format": "port format",
    "tcsm": "hyperram protocol",
    "gate": "read gate",
    "queue": "input queue",
    "contention": "drive conflict",
    "dac_bit": "genlock dac",
    "dac_frame": "dac frames",
    "genlock_state": "genlock state",
    "raster": "raster frames",
}


def failures(binary, logs, fault):
    log_path = os.path.join(logs, (fault or "baseline") + ".log")
    command = [binary, "+case=steady", "+stop_us=420"]
    if fault:
        command.append("+tb_fault=" + fault)
    with open(log_path, "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    counts = {}
    pattern = re.compile(r"^  (.+?) +(\d+) passed +(\d+) failed")
    with open(log_path) as log:
        for line in log:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] = int(match.group(3))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()
    os.makedirs(args.logs, exist_ok=True)

    baseline = failures(args.binary, args.logs, None)
    missed = 0
    for fault, check in FAULTS.items():
        counts = failures(args.binary, args.logs, fault)
        caught = check in counts and counts[check] > baseline.get(check, 0)
        print("fault %-13s %-18s %d failures against %d without it: %s"
              % (fault, check, counts.get(check, 0), baseline.get(check, 0), "caught" if caught else "MISSED"))
        missed += not caught
    print("%d passed, %d failed" % (len(FAULTS) - missed, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
