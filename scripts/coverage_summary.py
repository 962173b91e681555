#!/usr/bin/env python3
"""Line coverage of the RTL from a merged Verilator coverage file.

Counts the coverage points whose source file lies under rtl/ and fails when
there are none, when a point record cannot be parsed, or when the covered
share is below --minimum.
"""
import argparse
import collections
import re
import sys

POINT = re.compile(r"C '(.*)' (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("coverage")
    parser.add_argument("--minimum", type=float, default=90.0)
    args = parser.parse_args()

    total = collections.Counter()
    covered = collections.Counter()
    for line in open(args.coverage, encoding="latin-1"):
        line = line.rstrip("\n")
        if not line.startswith("C "):
            continue
        match = POINT.match(line)
        if not match:
            print(f"coverage_summary: FAIL unparsed point {line[:80]!r}")
            return 1
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        source = fields.get("f", "")
        if not source.startswith("rtl/"):
            continue
        total[source] += 1
        covered[source] += int(match.group(2)) > 0

    if not total:
        print(f"coverage_summary: FAIL no RTL coverage points in {args.coverage}")
        return 1
    for source in sorted(total, key=lambda name: covered[name] / total[name]):
        print(f"  {source:40s} {covered[source]:5d} of {total[source]:5d}  {100 * covered[source] / total[source]:5.1f} %")
    share = 100 * sum(covered.values()) / sum(total.values())
    verdict = "pass" if share >= args.minimum else "FAIL"
    print(f"coverage_summary: {verdict} RTL lines {sum(covered.values())} of {sum(total.values())} covered, "
          f"{share:.1f} % against {args.minimum:.0f} %")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
