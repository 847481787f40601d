#!/usr/bin/env python3
"""GDS of the routed block"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the kit's cells")
    parser.add_argument("--black-boxes", required=True, help="regular expression of the cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map and the LEF files given here
    # The LEF paths are made absolute, because the reader would otherwise take them from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    # Leave out the placement regions and blockages, which are no mask layers.
    config.produce_regions = False
    config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")
    print(f"gds_merge: read {args.def_file}, {top.child_instances()} instances in {args.top}")

    # Find the names of the kit's cell layouts
    drawn = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}

    # Empty every cell that the DEF placed, for its layout or as a black box
    black_boxes = re.compile(args.black_boxes)
    used = [layout.cell(index) for index in top.called_cells()]
    missing = []
    boxes = set()
    for cell in used:
        if cell.name.startswith(config.via_cellname_prefix):
            continue
        if cell.name in drawn:
            cell.clear()
        elif black_boxes.fullmatch(cell.name):
            cell.clear()
            boxes.add(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")
    print(f"gds_merge: black boxes without layout: {', '.join(sorted(boxes)) or 'none'}")

    # Read the kit's layouts into those cells
    for path in args.cells:
        layout.read(path)
        print(f"gds_merge: merged {path}")

    # Write the top cell and what it holds, nothing else
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds_merge: wrote {args.out}")


if __name__ == "__main__":
    main()
