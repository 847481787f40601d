#!/usr/bin/env python3
"""Aragats-DBA floorplan"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_settings import ROW_HEIGHT, SITE_WIDTH, read_lef_masters, read_netlist_instances, read_settings, snap, snap_down

ONU_TABLE = "fakeregfile_128x64"
MAP_STORE = "fakeram_256x64"
TAP_CELL = "TAPCELL_ASAP7_75t_R"
END_CAP_ROOM = 4 * SITE_WIDTH
CHANNELS = 4
# The macros' M4 pins stand 0.012 um above a multiple of the M4 pitch, as the M4 tracks do from the die's origin.
M4_PITCH = 0.048



def scan_twin(master):
    """The SDFH cell that the scan swap puts in place of a DFFHQN cell."""
    match = re.match(r"DFFHQN(x\d)_(ASAP7_75t_\w+)$", master)
    return f"SDFH{match.group(1)}_{match.group(2)}" if match else None


def cell_area(instances, masters):
    cells = 0.0
    macros = 0.0
    flops = 0
    for name, master in instances.items():
        if master not in masters:
            sys.exit(f"floorplan: no LEF for {master} ({name})")
        twin = scan_twin(master)
        if twin:
            flops += 1
            master = twin
        size = masters[master]
        area = size["width"] * size["height"]
        if size["class"] == "BLOCK":
            macros += area
        else:
            cells += area
    return cells, macros, flops


def tap_estimate(core_width, core_height, settings, masters):
    """Two end caps a row, and taps in a checkerboard at the tap distance."""
    rows = int(core_height / ROW_HEIGHT)
    per_row = 2 + math.floor(core_width / (2 * settings["tap_distance"]))
    tap = masters[TAP_CELL]
    return rows * per_row * tap["width"] * tap["height"]


def outline_utilization(area_cells, area_macros, settings, masters):
    """Utilization of cells, taps and macros in the core of the frozen outline."""
    margin = settings["core_margin"]
    die_width = settings["die_width"]
    die_height = settings["die_height"]
    if abs(die_width / SITE_WIDTH - round(die_width / SITE_WIDTH)) > 1e-6 or abs(die_height / ROW_HEIGHT - round(die_height / ROW_HEIGHT)) > 1e-6:
        sys.exit(f"floorplan: the outline {die_width} x {die_height} um is off the site and row grid")
    core_width = die_width - 2 * margin
    core_height = die_height - 2 * margin
    taps = tap_estimate(core_width, core_height, settings, masters)
    utilization = (area_cells + area_macros + taps) / (core_width * core_height)
    return utilization, die_width, die_height, taps


def on_track_row(y0, offset):
    """The macro row nearest y0 + offset whose M4 pins lie on the M4 tracks."""
    rows = round(offset / ROW_HEIGHT)
    for step in sorted(range(-16, 17), key=lambda step: (abs(step), -step)):
        y = y0 + (rows + step) * ROW_HEIGHT
        if abs(y / M4_PITCH - round(y / M4_PITCH)) < 1e-6:
            return y
    sys.exit("floorplan: no macro row near the target puts the M4 pins on tracks")


def place_macros(core, settings, masters):
    """Places of the ONU table and map store of each channel, channel 0 southmost."""
    x0, y0, x1, y1 = core
    band_top = y0 + snap(settings["band_height"], ROW_HEIGHT)
    strip_height = (y1 - band_top) / CHANNELS
    onu = masters[ONU_TABLE]
    store = masters[MAP_STORE]
    places = []
    for channel in range(CHANNELS):
        strip_bottom = band_top + channel * strip_height

        # Put the ONU table near the west edge, pins facing east into merge
        onu_x = x0 + snap(settings["onu_table_inset"], SITE_WIDTH)
        onu_y = on_track_row(y0, strip_bottom - y0 + (strip_height - onu["height"]) / 2)
        places.append({"master": ONU_TABLE, "channel": channel, "x": round(onu_x, 3), "y": round(onu_y, 3),
                       "width": onu["width"], "height": onu["height"], "orientation": "MY", "pin_side": "east"})

        # Put the map store near the east edge, pins facing west towards the walker
        store_x = x0 + snap_down(x1 - settings["output_column"] - store["width"] - x0, SITE_WIDTH)
        store_y = on_track_row(y0, strip_bottom - y0 + (strip_height - store["height"]) / 2)
        places.append({"master": MAP_STORE, "channel": channel, "x": round(store_x, 3), "y": round(store_y, 3),
                       "width": store["width"], "height": store["height"], "orientation": "R0", "pin_side": "west"})
    return band_top, strip_height, places


def keepouts(places, settings):
    """A partial blockage in front of each macro's pin face, beyond its halo and the rows' end caps."""
    halo = settings["macro_halo"] + END_CAP_ROOM
    depth = settings["pin_side_keepout"]
    boxes = []
    for place in places:
        y_low = place["y"] - halo
        y_high = place["y"] + place["height"] + halo
        if place["pin_side"] == "east":
            x_low = place["x"] + place["width"] + halo
            boxes.append([round(x_low, 3), round(y_low, 3), round(x_low + depth, 3), round(y_high, 3)])
        else:
            x_high = place["x"] - halo
            boxes.append([round(x_high - depth, 3), round(y_low, 3), round(x_high, 3), round(y_high, 3)])
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Fit the netlist into the outline and place the macros from the data flow.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    masters = read_lef_masters(args.lef)

    # Count the cells, with each flop at the size of its scan twin
    instances = read_netlist_instances(args.netlist)
    area_cells, area_macros, flops = cell_area(instances, masters)
    print(f"floorplan: {len(instances)} instances, {flops} flops, cells {area_cells:.1f} um2, macros {area_macros:.1f} um2")

    # Fit the netlist into the frozen outline
    utilization, die_width, die_height, taps = outline_utilization(area_cells, area_macros, settings, masters)
    margin = settings["core_margin"]
    die = [0.0, 0.0, round(die_width, 3), round(die_height, 3)]
    core = [margin, margin, round(die_width - margin, 3), round(die_height - margin, 3)]
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"utilization {100 * utilization:.2f}% with {taps:.0f} um2 of taps by estimate")
    limit = settings["utilization"] + settings["utilization_tolerance"]
    if utilization > limit:
        sys.exit(f"floorplan: FAIL utilization {100 * utilization:.2f}% is above {100 * limit:.0f}% in the frozen outline")

    # Place the macros
    band_top, strip_height, places = place_macros(core, settings, masters)
    for place in places:
        print(f"floorplan: channel {place['channel']} {place['master']} at {place['x']:.3f} {place['y']:.3f} {place['orientation']}")
    plan = {
        "die": die, "core": core, "band_top": round(band_top, 3), "strip_height": round(strip_height, 3),
        "cell_area": round(area_cells, 3), "macro_area": round(area_macros, 3), "flops": flops,
        "estimated_utilization": round(utilization, 4), "macros": places, "soft_blockages": keepouts(places, settings),
    }

    # Write the plan for the placer and the checks
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    lines = [
        f"set die_area {{{' '.join(map(str, die))}}}",
        f"set core_area {{{' '.join(map(str, core))}}}",
        "set macro_places {",
    ]
    for place in places:
        lines.append(f"    {{{place['master']} {place['channel']} {place['x']} {place['y']} {place['orientation']}}}")
    lines.append("}")
    lines.append("set soft_blockages {")
    for box in plan["soft_blockages"]:
        lines.append(f"    {{{' '.join(map(str, box))}}}")
    lines.append("}")
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")
    print(f"floorplan: wrote {out / 'plan.tcl'}")


if __name__ == "__main__":
    main()
