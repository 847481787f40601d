#!/usr/bin/env python3
"""Release 2.1 design description: release 2.0's, with the 900 MHz grade's period and constraints"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Set the core clock's period in a copy of release 2.0's design description.")
    parser.add_argument("--design", required=True, help="the description that flow/v2/source.py wrote for the copy")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    args = parser.parse_args()
    path = Path(args.design)
    design = json.loads(path.read_text())

    # The bench runs at the first clock's period, so the core clock must stay first
    clocks = design["clocks"]
    if not clocks or clocks[0]["port"] != "core_clk":
        sys.exit(f"v21_design: the first clock of {path} is not core_clk")
    old = clocks[0]["period_ns"]
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    # Name the grade's own functional constraints
    sdc = design["flow"]["sdc"]
    if "sdc/dba_func.sdc" not in sdc:
        sys.exit(f"v21_design: {path} names no sdc/dba_func.sdc to replace")
    design["flow"]["sdc"] = [args.sdc if name == "sdc/dba_func.sdc" else name for name in sdc]
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"v21_design: core_clk period {old} ns changed to {args.period} ns, and constraints {args.sdc}, in {path}")


if __name__ == "__main__":
    main()
