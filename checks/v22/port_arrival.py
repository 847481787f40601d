#!/usr/bin/env python3
"""Port registers' clock arrival of a release against release 2.0's, corner by corner"""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^port_clock: (core_clk|fabric_clk)\s+(\d+) port registers, mean (-?[\d.]+) ps")
CORNER = re.compile(r"^port_clock: mode (\w+), corner (\w+),")


def read_means(path):
    if not path.is_file():
        sys.exit(f"port_arrival: FAIL, {path} is missing")
    corner = None
    means = {}
    for line in path.read_text().splitlines():
        found = CORNER.match(line)
        if found:
            corner = found.group(2)
        found = LINE.match(line)
        if found:
            means[found.group(1)] = (int(found.group(2)), float(found.group(3)))
    if corner is None:
        sys.exit(f"port_arrival: FAIL, {path} names no corner")
    for clock in ("core_clk", "fabric_clk"):
        if clock not in means:
            sys.exit(f"port_arrival: FAIL, {path} gives no mean arrival for the {clock} port registers")
    return corner, means


def main():
    parser = argparse.ArgumentParser(description="Compare the mean clock arrival of the port registers with release 2.0's.")
    parser.add_argument("--reference", nargs="+", required=True, type=Path, help="release 2.0's port register reports")
    parser.add_argument("--reports", nargs="+", required=True, type=Path, help="the release's reports, one a corner")
    parser.add_argument("--band", type=float, default=5.0, help="largest difference of the means, ps")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], help="corners that must be reported")
    parser.add_argument("--plant-shift", type=float, help="add this many ps to the release's core_clk mean, as a planted fault")
    args = parser.parse_args()

    reference = dict(read_means(path) for path in args.reference)
    reports = dict(read_means(path) for path in args.reports)
    failed = 0
    for corner in args.corners:
        if corner not in reports:
            print(f"port_arrival: FAIL, no report of the release at {corner}")
            failed += 1
    for corner, means in sorted(reports.items()):
        if corner not in reference:
            print(f"port_arrival: FAIL, no release 2.0 report at {corner}")
            failed += 1
            continue
        for clock, (count, mean) in sorted(means.items()):
            if args.plant_shift is not None and clock == "core_clk":
                mean += args.plant_shift
                print(f"port_arrival: planted a shift of {args.plant_shift:+.1f} ps on the core_clk mean at {corner}")
            old_count, old_mean = reference[corner][clock]
            difference = mean - old_mean
            verdict = "PASS" if abs(difference) <= args.band else "FAIL"
            failed += verdict == "FAIL"
            print(f"port_arrival: {corner} {clock:10s} {count} port registers, mean {mean:.1f} ps against release 2.0's "
                  f"{old_mean:.1f} ps ({old_count} registers), {difference:+.1f} ps, band +-{args.band:.1f} ps: {verdict}")
    if failed:
        print(f"port_arrival: FAIL {failed} of {2 * len(reports)} means outside the band")
        sys.exit(1)
    print(f"port_arrival: PASS, {2 * len(reports)} means within {args.band:.1f} ps of release 2.0's")


if __name__ == "__main__":
    main()
