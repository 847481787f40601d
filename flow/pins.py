#!/usr/bin/env python3
"""Aragats-DBA pin placement"""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_settings import read_netlist_ports, read_settings

CHANNELS = 4
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048


def bits(ports, name):
    width = ports[name]
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def on_track(value):
    return round(TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH, 3)


def spread(names, centre, pitch, low, high):
    """Positions at a fixed pitch around a centre, kept between low and high."""
    span = (len(names) - 1) * pitch
    start = min(max(centre - span / 2, low), high - span)
    if start < low:
        sys.exit(f"pins: {len(names)} pins at {pitch} um do not fit between {low} and {high}")
    return [(name, on_track(start + index * pitch)) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser(description="Place the ports by edge in channel order.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    plan = json.loads(Path(args.plan).read_text())
    ports = {name: width for name, _, width in read_netlist_ports(args.netlist)}
    die_x0, die_y0, die_x1, die_y1 = plan["die"]
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]
    placed = []

    # Put each channel's request stream on the west edge, level with its strip
    for channel in range(CHANNELS):
        strip_low = plan["band_top"] + channel * plan["strip_height"]
        strip_high = strip_low + plan["strip_height"]
        names = bits(ports, f"req{channel}_valid") + bits(ports, f"req{channel}_data") + bits(ports, f"req{channel}_ready")
        for name, y in spread(names, (strip_low + strip_high) / 2, settings["pin_pitch_west"], strip_low, strip_high):
            placed.append({"name": name, "edge": "west", "channel": channel, "layer": horizontal, "x": die_x0, "y": y})

    # Put each channel's map port on the east edge, level with its map store
    for channel in range(CHANNELS):
        store = next(m for m in plan["macros"] if m["channel"] == channel and m["pin_side"] == "west")
        strip_low = plan["band_top"] + channel * plan["strip_height"]
        strip_high = strip_low + plan["strip_height"]
        names = (bits(ports, f"map{channel}_valid") + bits(ports, f"map{channel}_first") + bits(ports, f"map{channel}_last")
                 + bits(ports, f"map{channel}_data") + bits(ports, f"map{channel}_ready"))
        centre = store["y"] + store["height"] / 2
        for name, y in spread(names, centre, settings["pin_pitch_east"], strip_low, strip_high):
            placed.append({"name": name, "edge": "east", "channel": channel, "layer": horizontal, "x": die_x1, "y": y})

    # Put test, clocks, resets and the bus on the south edge, west to east
    south = ["scan_en", "test_mode"]
    south += bits(ports, "scan_in") + bits(ports, "scan_out")
    south += ["core_rst_n", "core_clk", "fabric_clk", "fabric_rst_n"]
    for name in ("ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready",
                 "ahb_hrdata", "ahb_hreadyout", "ahb_hresp"):
        south += bits(ports, name)
    for name, x in spread(south, (core_x0 + core_x1) / 2, settings["pin_pitch_south"], core_x0, core_x1):
        placed.append({"name": name, "edge": "south", "channel": None, "layer": vertical, "x": x, "y": die_y0})

    # Refuse a port that no rule places
    all_bits = {bit for name in ports for bit in bits(ports, name)}
    missing = sorted(all_bits - {pin["name"] for pin in placed})
    extra = sorted({pin["name"] for pin in placed} - all_bits)
    if missing or extra:
        sys.exit(f"pins: no place for {missing[:8]}, no port for {extra[:8]}")

    # Write the pins for the placer and the checks
    out = Path(args.out)
    (out / "pins.json").write_text(json.dumps(placed, indent=0) + "\n")
    lines = [f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} -location {{{pin['x']} {pin['y']}}} -force_to_die_boundary"
             for pin in placed]
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")
    edges = {edge: sum(1 for pin in placed if pin["edge"] == edge) for edge in ("west", "east", "south")}
    print(f"pins: {len(placed)} pins, west {edges['west']}, east {edges['east']}, south {edges['south']}")


if __name__ == "__main__":
    main()
