#!/usr/bin/env python3
"""Layers of the GDS against the cut stack"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def read_stack(tech):
    """The metal and via names in stack order, and the GDS layer numbers that each name has in the technology file."""
    root = ElementTree.parse(tech).getroot()
    chains = [text.split(",") for text in (node.text for node in root.iter("connection")) if text]
    numbers = {}
    for text in (node.text or "" for node in root.iter("symbols")):
        match = re.fullmatch(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*", text)
        if match:
            numbers.setdefault(match.group(1), set()).add(int(match.group(2)))
    for node in root.iter("layer-map"):
        for name, layer in re.findall(r"'(\w+)(?:\.\w+)?\s*:\s*(\d+)/\d+'", node.text or ""):
            numbers.setdefault(name, set()).add(int(layer))
    return chains, numbers


def above(chains, top):
    """Every layer that the connections reach upwards from the top layer."""
    found = []
    layer = top
    while True:
        step = [chain for chain in chains if len(chain) == 3 and chain[0] == layer]
        if not step:
            return found
        found += step[0][1:]
        layer = step[0][2]


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.begin_shapes_rec(index)
        total = 0
        while not count.at_end():
            total += 1
            count.next()
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape or via above the top routing layer.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit, with its layer map")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--plant", metavar="LAYER", help="write a copy of the GDS with one shape added on LAYER, and check the copy")
    parser.add_argument("--copy", help="where the copy with the planted shape goes")
    args = parser.parse_args()

    # Find the layers above the top one in the kit's layer map
    chains, numbers = read_stack(args.tech)
    if args.top_layer not in numbers:
        print(f"gds_layers: FAIL the layer map of {args.tech} has no {args.top_layer}")
        return 1
    forbidden = {}
    for name in above(chains, args.top_layer):
        for number in numbers.get(name, ()):
            forbidden[number] = name
    if not forbidden:
        print(f"gds_layers: FAIL the layer map of {args.tech} names no layer above {args.top_layer}")
        return 1
    print(f"gds_layers: layers above {args.top_layer}: " + ", ".join(f"{name} ({number})" for number, name in sorted(forbidden.items())))

    # For a planted fault, write a copy of the GDS with one box on the named layer, and check that copy
    gds = args.gds
    if args.plant:
        number = min(numbers.get(args.plant, {None}))
        if number is None or not args.copy:
            print(f"gds_layers: FAIL planting needs a layer of the map and --copy, not {args.plant} and {args.copy}")
            return 1
        layout = db.Layout()
        layout.read(args.gds)
        layout.top_cell().shapes(layout.layer(number, 0)).insert(db.Box(0, 0, 1000, 1000))
        layout.write(args.copy)
        gds = args.copy
        print(f"gds_layers: wrote {gds}, a copy of {args.gds} with one box on {args.plant} ({number}/0)")

    # Read the GDS
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds_layers: FAIL {gds} has {len(tops)} top cells")
        return 1
    top = tops[0]

    # Count the shapes on each layer and refuse those above the top layer
    counts = shape_counts(layout, top)
    top_numbers = numbers[args.top_layer]
    if not any(layer in top_numbers for layer, _ in counts):
        print(f"gds_layers: FAIL {gds} holds nothing on {args.top_layer}, so it cannot be this block's layout")
        return 1
    failed = 0
    for (layer, datatype), total in sorted(counts.items()):
        name = forbidden.get(layer)
        print(f"gds_layers: {layer}/{datatype} {total} shapes" + (f", {name} is above {args.top_layer}" if name else ""))
        if name:
            failed += total
    if failed:
        print(f"gds_layers: FAIL {failed} shapes above {args.top_layer} in {top.name}")
        return 1
    print(f"gds_layers: PASS nothing above {args.top_layer} in {top.name} of {Path(gds).name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
