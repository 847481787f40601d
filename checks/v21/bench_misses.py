#!/usr/bin/env python3
"""Testbench results against the listed misses"""

import argparse
import re
import sys
from pathlib import Path

RESULT = re.compile(r"^(\+test=\S.*?)\s+(\d+\.\d) s  (.*)$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_misses(path):
    """Runs listed as misses, each with its reason."""
    misses = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        run, _, reason = line.partition("  ")
        if not reason.strip():
            sys.exit(f"bench_misses: FAIL {path}: the miss '{run}' gives no reason")
        misses[run.strip()] = reason.strip()
    return misses


def main():
    parser = argparse.ArgumentParser(description="Pass when exactly the listed runs fail and every other run passes.")
    parser.add_argument("--log", required=True, help="the output of the testbench's run script")
    parser.add_argument("--misses", required=True, help="the listed misses, a run and its reason a line")
    args = parser.parse_args()
    misses = read_misses(args.misses)
    lines = Path(args.log).read_text().splitlines()

    # Read each run's result and the summary
    results = {}
    summary = None
    for line in lines:
        match = RESULT.match(line)
        if match:
            results[match.group(1).strip()] = match.group(3).strip()
            continue
        match = SUMMARY.match(line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
    if summary is None:
        print(f"bench_misses: FAIL {args.log} has no summary line")
        return 1
    if not results or sum(summary) != len(results):
        print(f"bench_misses: FAIL {args.log} reports {sum(summary)} runs and lists {len(results)}")
        return 1

    # Every listed miss must still fail, and every other run must pass
    faults = []
    for run, last in sorted(results.items()):
        passed = last == "BENCH PASS"
        if run in misses and passed:
            faults.append(f"{run} passes, so it is no longer a miss: remove it from {args.misses}")
        elif run not in misses and not passed:
            faults.append(f"{run} fails and is not listed: {last}")
        elif run in misses:
            print(f"bench_misses: {run} fails as listed: {last}")
    for run in sorted(set(misses) - set(results)):
        faults.append(f"the listed miss {run} did not run")
    for fault in faults:
        print(f"bench_misses: {fault}")
    if faults:
        print(f"bench_misses: FAIL {len(faults)} runs differ from the listed misses")
        return 1
    print(f"bench_misses: PASS {summary[0]} runs passed and the {summary[1]} listed misses failed, of {len(results)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
