#!/usr/bin/env python3
"""Aragats-DBA release 2.0 floorplan"""

import argparse
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from flow_settings import ROW_HEIGHT, SITE_WIDTH, read_lef_masters, read_netlist_instances, read_settings, snap, snap_down
from floorplan import END_CAP_ROOM, MAP_STORE, ONU_TABLE, cell_area, on_track_row, tap_estimate

CHANNELS = 4
# The die keeps release 1.x's 1.6:1 shape on the site and row grid: 25 sites by 8 rows.
WIDTH_STEP = 25 * SITE_WIDTH
HEIGHT_STEP = 8 * ROW_HEIGHT


def utilization_of(die_width, die_height, area_cells, area_macros, settings, masters):
    margin = settings["core_margin"]
    core_width = die_width - 2 * margin
    core_height = die_height - 2 * margin
    taps = tap_estimate(core_width, core_height, settings, masters)
    return (area_cells + area_macros + taps) / (core_width * core_height), taps


def fitting_outline(area_cells, area_macros, settings, masters):
    """The 1.6:1 outline whose utilization lies nearest the target."""
    best = None
    for steps in range(40, 400):
        width, height = round(steps * WIDTH_STEP, 6), round(steps * HEIGHT_STEP, 6)
        utilization, _ = utilization_of(width, height, area_cells, area_macros, settings, masters)
        if best is None or abs(utilization - settings["utilization"]) < abs(best[2] - settings["utilization"]):
            best = (width, height, utilization)
    return best


def place_macros(core, settings, masters):
    """ONU table, descriptor store and map store of each channel, channel 0 southmost."""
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
        places.append({"master": ONU_TABLE, "role": "onu_table", "channel": channel, "x": round(onu_x, 3), "y": round(onu_y, 3),
                       "width": onu["width"], "height": onu["height"], "orientation": "MY", "pin_side": "east"})

        # Put the map store near the east edge, pins facing west towards the walker
        store_x = x0 + snap_down(x1 - settings["output_column"] - store["width"] - x0, SITE_WIDTH)
        store_y = on_track_row(y0, strip_bottom - y0 + (strip_height - store["height"]) / 2)
        places.append({"master": MAP_STORE, "role": "map_store", "channel": channel, "x": round(store_x, 3), "y": round(store_y, 3),
                       "width": store["width"], "height": store["height"], "orientation": "R0", "pin_side": "west"})

        # Put the descriptor store east of the centre, pins facing east to dba_place and the walker
        # It stands a whole number of M7 strap pitches east of the ONU table, so that a strap pair crosses it as one crosses the table.
        steps = math.ceil(((x0 + x1) / 2 + settings["descriptor_store_offset"] - onu_x) / settings["m7_pitch"] - 1e-6)
        descriptor_x = onu_x + steps * settings["m7_pitch"]
        descriptor_y = on_track_row(y0, strip_bottom - y0 + (strip_height - onu["height"]) / 2)
        if descriptor_x + onu["width"] + settings["descriptor_store_gap"] > store_x:
            sys.exit(f"floorplan: FAIL the descriptor store of channel {channel} at {descriptor_x:.3f} um leaves less than "
                     f"{settings['descriptor_store_gap']} um before the map store")
        places.append({"master": ONU_TABLE, "role": "descriptor_store", "channel": channel, "x": round(descriptor_x, 3),
                       "y": round(descriptor_y, 3), "width": onu["width"], "height": onu["height"], "orientation": "MY",
                       "pin_side": "east"})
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
    macros = sum(1 for master in instances.values() if masters[master]["class"] == "BLOCK")
    print(f"floorplan: {len(instances)} instances, {flops} flops, {macros} macros, cells {area_cells:.1f} um2, macros {area_macros:.1f} um2")

    # Check the outline's shape and grid
    die_width = settings["die_width"]
    die_height = settings["die_height"]
    if abs(die_width / WIDTH_STEP - round(die_width / WIDTH_STEP)) > 1e-6 or abs(die_height - 1.6 * die_width) > 1e-6:
        sys.exit(f"floorplan: FAIL the outline {die_width} x {die_height} um is not 1.6:1 on the site and row grid")

    # Fit the netlist into the outline, within the utilization window
    utilization, taps = utilization_of(die_width, die_height, area_cells, area_macros, settings, masters)
    margin = settings["core_margin"]
    die = [0.0, 0.0, round(die_width, 3), round(die_height, 3)]
    core = [margin, margin, round(die_width - margin, 3), round(die_height - margin, 3)]
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height:.0f} um2), core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um, utilization {100 * utilization:.2f}% with {taps:.0f} um2 of taps by estimate")
    low = settings["utilization"] - settings["utilization_tolerance"]
    high = settings["utilization"] + settings["utilization_tolerance"]
    if not low <= utilization <= high:
        width, height, fitted = fitting_outline(area_cells, area_macros, settings, masters)
        print(f"floorplan: {width:.2f} x {height:.2f} um would give {100 * fitted:.2f}%")
        sys.exit(f"floorplan: FAIL utilization {100 * utilization:.2f}% is outside {100 * low:.0f} to {100 * high:.0f}% in the outline")

    # Place the macros
    band_top, strip_height, places = place_macros(core, settings, masters)
    if len(places) != macros:
        sys.exit(f"floorplan: FAIL the plan places {len(places)} macros and the netlist has {macros}")
    for place in places:
        print(f"floorplan: channel {place['channel']} {place['role']} at {place['x']:.3f} {place['y']:.3f} {place['orientation']}")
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
        lines.append(f"    {{{place['role']} {place['master']} {place['channel']} {place['x']} {place['y']} {place['orientation']}}}")
    lines.append("}")
    lines.append("set soft_blockages {")
    for box in plan["soft_blockages"]:
        lines.append(f"    {{{' '.join(map(str, box))}}}")
    lines.append("}")
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")
    print(f"floorplan: wrote {out / 'plan.tcl'}")


if __name__ == "__main__":
    main()
