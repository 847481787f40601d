#!/usr/bin/env python3
"""Release 2.0 floorplan and scan check"""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "flow"))
import floorplan_check as base
from flow_settings import read_settings
from layout_reader import Def, Lef

DESCRIPTOR_STORE = "descriptor_store"
SPARE_PREFIX = "spare_"
# Outline fixed at release 2.0's RTL freeze, as its die area goal bounds it
FROZEN_DIE = (141.75, 226.8)


def macros_by_channel(layout, lef):
    """The ONU table, descriptor store and map store of each channel, told apart by instance name."""
    found = defaultdict(dict)
    for name, component in layout.components.items():
        master = component["master"]
        if master not in (base.ONU_TABLE, base.MAP_STORE):
            continue
        kind = DESCRIPTOR_STORE if "u_descriptor_store" in name else master
        found[base.channel_of(name)][kind] = (name, component)
    return found


def check_descriptor_stores(report, layout, lef, found):
    complete = sorted(found) == list(range(base.CHANNELS)) and all(len(found[channel]) == 3 for channel in found)
    report.check("macros_v2", complete, f"channels {sorted(found)}, {sum(len(macros) for macros in found.values())} macros")
    if not complete:
        return

    # Descriptor stores flipped so their pins face east, between the core's centre and the map store
    core = base.core_box(layout)
    centre = (core[0] + core[2]) / 2
    wrong = [found[channel][DESCRIPTOR_STORE][0] for channel in found if found[channel][DESCRIPTOR_STORE][1]["orient"] != "FN"]
    report.check("descriptor_store_orientation", not wrong, f"{len(wrong)} descriptor stores turned the wrong way {wrong[:2]}")
    places = []
    for channel in range(base.CHANNELS):
        store = base.box_of(found[channel][DESCRIPTOR_STORE][1], lef)
        map_store = base.box_of(found[channel][base.MAP_STORE][1], lef)
        places.append(store[0] >= centre and store[2] < map_store[0])
    report.check("descriptor_store_place", all(places),
                 f"{sum(places)} of {base.CHANNELS} descriptor stores east of the core's centre and west of their map store")


def check_scan(report, layout, lef, settings):
    """The base check, with the spare flip-flops, which stay outside the chains, counted apart."""
    spares = [name for name, component in layout.components.items()
              if name.startswith(SPARE_PREFIX) and component["master"].startswith("DFF")]
    report.check("spare_flops", len(spares) > 0, f"{len(spares)} spare flip-flops outside the scan chains")

    # Show the spares to the base check under a master name that it does not take for a flop
    masters = {name: layout.components[name]["master"] for name in spares}
    for name, master in masters.items():
        lef.masters["SPARE_" + master] = lef.masters[master]
        layout.components[name]["master"] = "SPARE_" + master
    try:
        base.check_scan(report, layout, lef, settings)
    finally:
        for name, master in masters.items():
            layout.components[name]["master"] = master


def main():
    parser = argparse.ArgumentParser(description="Hold release 2.0's layout and settings to its floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, for utilization")
    parser.add_argument("--placed", required=True, help="DEF after placement, stitching and spare cells")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    report = base.Report()
    settings = read_settings(args.settings)
    lef = Lef(args.lef)
    tech = Lef([args.tech_lef])

    # Check the settings themselves
    base.FROZEN_DIE = FROZEN_DIE
    report.check("settings", settings.get("utilization") == 0.46 and (settings.get("die_width"), settings.get("die_height")) == FROZEN_DIE
                 and settings.get("scan_chains") == 16, f"utilization {settings.get('utilization')}, "
                 f"outline {settings.get('die_width')} x {settings.get('die_height')}, chains {settings.get('scan_chains')}")

    print(f"floorplan_check: reading {args.floorplan}", flush=True)
    floorplan = Def(args.floorplan)
    base.check_outline(report, floorplan, settings)
    base.check_utilization(report, floorplan, lef, settings)

    # Check the ONU tables and map stores as release 1.x does, then the descriptor stores
    print(f"floorplan_check: reading {args.placed}", flush=True)
    placed = Def(args.placed)
    found = macros_by_channel(placed, lef)
    first_two = {channel: {kind: value for kind, value in macros.items() if kind != DESCRIPTOR_STORE} for channel, macros in found.items()}
    base.macros_by_channel = lambda layout, lef: first_two
    base.check_macros(report, placed, lef, settings)
    check_descriptor_stores(report, placed, lef, found)
    base.check_keepouts(report, placed, floorplan, lef, settings, first_two)

    # Check the descriptor stores' halos and pin faces, which face east as the ONU tables' do
    stores = {channel: {base.ONU_TABLE: macros[DESCRIPTOR_STORE]} for channel, macros in found.items() if DESCRIPTOR_STORE in macros}
    base.check_keepouts(report, placed, floorplan, lef, settings, stores)
    base.check_pins(report, placed, settings)
    base.check_output_column(report, placed, lef, found)
    check_scan(report, placed, lef, settings)
    base.check_layers(report, placed, tech, settings)

    if report.failures:
        print(f"floorplan_check: FAIL, {report.failures} checks failed")
        sys.exit(1)
    print("floorplan_check: PASS")


if __name__ == "__main__":
    main()
