#!/usr/bin/env python3
"""Gate ahead of detailed routing"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_settings import read_settings


def main():
    parser = argparse.ArgumentParser(description="Pass a global route with no overflow and setup within the floor.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    floor = read_settings(args.settings)["route_setup_floor"]
    text = Path(args.log).read_text()

    # Read the last congestion report and the last setup slack
    reports = re.findall(r"Final congestion report:\n(.*?)^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M | re.S)
    slacks = re.findall(r"^worst slack max (-?[\d.]+)$", text, re.M)
    if not reports or not slacks:
        print(f"route_gate: FAIL {args.log} has no congestion report or no setup slack")
        return 1
    overflow = sum(int(value) for value in reports[-1][1:])
    slack = float(slacks[-1])
    print(f"route_gate: overflow {overflow} (horizontal, vertical and total), setup slack {slack} ps against a floor of {floor} ps")

    # Refuse a route that the detailed router would not finish, or timing it could not close
    failed = False
    if overflow:
        print("route_gate: FAIL the global route overflows")
        failed = True
    if slack < floor:
        print("route_gate: FAIL setup misses by more than the floor")
        failed = True
    if not failed:
        print("route_gate: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
