#!/usr/bin/env python3
"""SLVT share and utilization of the final layout"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from flow_settings import ROW_HEIGHT, read_settings
from layout_reader import Lef

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def read_components(path):
    """Units, rows and the master of each component, read line by line up to the end of COMPONENTS."""
    units = None
    rows = []
    components = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                if not match:
                    raise ValueError(f"unread row: {line.strip()}")
                rows.append([int(value) for value in match.groups()[1:]] + [match.group(1)])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return units, rows, components
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components.append((words[1], words[2]))
    raise ValueError("no END COMPONENTS")


def main():
    parser = argparse.ArgumentParser(description="Measure the SLVT share of the logic cells and the utilization of a layout.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plant-slvt", type=float, metavar="SHARE", help="write a copy of the DEF with this share of the logic cells made SLVT, and measure the copy")
    parser.add_argument("--copy", help="where the planted copy goes")
    args = parser.parse_args()
    limit = read_settings(args.settings)["slvt_limit_percent"]
    lef = Lef(args.lef)

    # For a planted fault, swap the logic cells of a copy to their SLVT twins, evenly spread
    def_file = args.def_file
    if args.plant_slvt:
        if not args.copy:
            print("vt_share: FAIL planting needs --copy")
            return 1
        every = max(1, round(1 / args.plant_slvt))
        count = 0
        with open(args.def_file) as source, open(args.copy, "w") as target:
            inside = False
            for line in source:
                inside = (inside or line.startswith("COMPONENTS")) and not line.startswith("END COMPONENTS")
                match = re.match(r"(\s*- \S+ )(\S+)_ASAP7_75t_[LR]( .*)", line, re.S) if inside else None
                if match and lef.masters.get(match.group(2) + "_ASAP7_75t_R", {}).get("class") == "CORE":
                    count += 1
                    if count % every == 0:
                        line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"
                target.write(line)
        def_file = args.copy
        print(f"vt_share: wrote {def_file}, a copy of {args.def_file} with every {every}th logic cell made SLVT")

    # Read the components and sort them by kind and flavour
    try:
        units, rows, components = read_components(def_file)
    except (OSError, ValueError) as error:
        print(f"vt_share: FAIL {def_file}: {error}")
        return 1
    if not units or not rows or not components:
        print(f"vt_share: FAIL {def_file} gives no units, rows or components")
        return 1
    counts = {}
    areas = {"logic": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
    unknown = set()
    for name, master in components:
        size = lef.masters.get(master)
        if size is None:
            unknown.add(master)
            continue
        area = size["width"] * size["height"]
        if size["class"] == "BLOCK":
            areas["macro"] += area
            continue
        if size["class"] == "CORE WELLTAP":
            areas["tap"] += area
            continue
        if size["class"] == "CORE SPACER":
            areas["fill"] += area
            continue
        flavour = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if not flavour:
            unknown.add(master)
            continue
        counts[FLAVOURS[flavour.group(1)]] = counts.get(FLAVOURS[flavour.group(1)], 0) + 1
        areas["logic"] += area
    if unknown:
        print(f"vt_share: FAIL {len(unknown)} masters without a LEF or a flavour, such as {sorted(unknown)[:3]}")
        return 1

    # Measure the core from the rows, and the share of each flavour among the logic cells
    x0 = min(row[0] for row in rows) / units
    y0 = min(row[1] for row in rows) / units
    x1 = max(row[0] + row[2] * row[4] for row in rows) / units
    y1 = max(row[1] for row in rows) / units + ROW_HEIGHT
    core = (x1 - x0) * (y1 - y0)
    logic = sum(counts.values())
    for flavour in ("SLVT", "LVT", "RVT", "SRAM"):
        print(f"vt_share: {flavour} {counts.get(flavour, 0)} of {logic} logic cells, {100 * counts.get(flavour, 0) / logic:.2f}%")
    used = areas["logic"] + areas["tap"] + areas["macro"]
    print(f"vt_share: core {x1 - x0:.2f} x {y1 - y0:.2f} um, {core:.1f} um2; logic {areas['logic']:.1f}, taps {areas['tap']:.1f}, "
          f"macros {areas['macro']:.1f}, fill {areas['fill']:.1f} um2")
    print(f"vt_share: utilization {100 * used / core:.2f}% (logic, taps and macros over the core), {100 * (used + areas['fill']) / core:.2f}% with fill")

    # Hold the SLVT share to its limit
    share = 100 * counts.get("SLVT", 0) / logic
    if share > limit:
        print(f"vt_share: FAIL SLVT share {share:.2f}% is over {limit}%")
        return 1
    print(f"vt_share: PASS SLVT share {share:.2f}% within {limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
