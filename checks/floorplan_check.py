#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from flow_settings import read_settings
from layout_reader import Def, Lef

ONU_TABLE = "fakeregfile_128x64"
MAP_STORE = "fakeram_256x64"
CHANNELS = 4
# Outline frozen at the RTL freeze, as the locked die area goal bounds it
FROZEN_DIE = (179.55, 287.28)
ABOVE_TOP = {"V7", "M8", "V8", "M9", "V9", "Pad"}
FLOP = re.compile(r"^(SDF|DFF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d)")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, text):
        print(f"floorplan_check: {'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)
        if not ok:
            self.failures += 1


def channel_of(name):
    match = re.search(r"channel\\?\[?(\d+)", name)
    return int(match.group(1)) if match else None


def area(component, lef):
    master = lef.masters[component["master"]]
    return master["width"] * master["height"]


def core_box(layout):
    x0 = min(row[0] for row in layout.rows)
    y0 = min(row[1] for row in layout.rows)
    x1 = max(row[0] + row[2] * row[3] for row in layout.rows)
    y1 = max(row[1] for row in layout.rows) + 0.27
    return x0, y0, x1, y1


def box_of(component, lef):
    master = lef.masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlap(first, second, margin=0.001):
    """Boxes that share area, not just an edge."""
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def check_outline(report, layout, settings):
    x0, y0, x1, y1 = layout.die
    width = x1 - x0
    height = y1 - y0
    report.check("outline", (x0, y0) == (0, 0) and abs(width - FROZEN_DIE[0]) < 0.001 and abs(height - FROZEN_DIE[1]) < 0.001,
                 f"die {width:.2f} x {height:.2f} um, frozen outline {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um")


def check_utilization(report, floorplan, lef, settings):
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unplaced = [name for name, component in floorplan.components.items()
                if component["status"] == "UNPLACED" and lef.masters[component["master"]]["class"].startswith("CORE")]
    used = sum(area(component, lef) for component in floorplan.components.values())
    utilization = used / core_area
    target = settings["utilization"]
    tolerance = settings["utilization_tolerance"]
    report.check("utilization", utilization <= target + tolerance and len(floorplan.components) > 0,
                 f"{100 * utilization:.2f}% of a {core_area:.0f} um2 core (cells, taps and macros, {len(unplaced)} cells not yet placed), "
                 f"at most {100 * (target + tolerance):.0f}%")
    margins = [core[0] - floorplan.die[0], core[1] - floorplan.die[1], floorplan.die[2] - core[2], floorplan.die[3] - core[3]]
    report.check("core_margin", all(abs(margin - settings["core_margin"]) < 0.06 for margin in margins),
                 f"core to die {', '.join(f'{margin:.3f}' for margin in margins)} um, set {settings['core_margin']}")


def macros_by_channel(layout, lef):
    found = defaultdict(dict)
    for name, component in layout.components.items():
        if component["master"] in (ONU_TABLE, MAP_STORE):
            found[channel_of(name)][component["master"]] = (name, component)
    return found


def check_macros(report, layout, lef, settings):
    found = macros_by_channel(layout, lef)
    core = core_box(layout)
    complete = sorted(found) == list(range(CHANNELS)) and all(len(found[c]) == 2 for c in found)
    report.check("macros", complete, f"channels {sorted(found)}, {sum(len(m) for m in found.values())} macros")
    if not complete:
        return found

    # Orientation: ONU tables flipped so their pins face east, map stores upright with pins facing west
    wrong = [name for channel in found for master, (name, component) in found[channel].items()
             if component["orient"] != ("FN" if master == ONU_TABLE else "N")]
    report.check("macro_orientation", not wrong, f"{len(wrong)} macros turned the wrong way {wrong[:4]}")

    # Places: ONU table near the west edge, map store with the output column east of it, south band free
    onu_inset = [found[c][ONU_TABLE][1]["x"] - core[0] for c in range(CHANNELS)]
    column = [core[2] - box_of(found[c][MAP_STORE][1], lef)[2] for c in range(CHANNELS)]
    bottom = min(box_of(found[c][master][1], lef)[1] for c in found for master in found[c]) - core[1]
    report.check("onu_table_inset", all(0 < inset <= 2 * settings["onu_table_inset"] for inset in onu_inset),
                 f"{', '.join(f'{inset:.2f}' for inset in onu_inset)} um from the west edge")
    report.check("output_column", all(abs(width - settings["output_column"]) < 1.0 for width in column),
                 f"{', '.join(f'{width:.2f}' for width in column)} um east of the map stores, set {settings['output_column']}")
    report.check("south_band", bottom >= settings["band_height"], f"{bottom:.2f} um below the lowest macro, set {settings['band_height']}")

    # Channel order: channel 0 southmost
    heights = [found[c][MAP_STORE][1]["y"] for c in range(CHANNELS)]
    onu_heights = [found[c][ONU_TABLE][1]["y"] for c in range(CHANNELS)]
    report.check("macro_channel_order", heights == sorted(heights) and onu_heights == sorted(onu_heights),
                 f"map stores at y {heights}, ONU tables at y {onu_heights}")
    return found


def check_keepouts(report, layout, floorplan, lef, settings, found):
    halo = settings["macro_halo"]
    macro_boxes = []
    for channel in found:
        for master, (name, component) in found[channel].items():
            x0, y0, x1, y1 = box_of(component, lef)
            macro_boxes.append((name, master, (x0 - halo, y0 - halo, x1 + halo, y1 + halo), (x0, y0, x1, y1)))
    cells = [(name, box_of(component, lef)) for name, component in layout.components.items()
             if component["x"] is not None and lef.masters[component["master"]]["class"].startswith("CORE")]
    intruders = []
    for name, box in cells:
        for macro, _, halo_box, _ in macro_boxes:
            if overlap(box, halo_box):
                intruders.append(f"{name} in the halo of {macro}")
    report.check("macro_halo", not intruders, f"{len(intruders)} cells within {halo} um of a macro {intruders[:3]}")

    # A partial blockage on each macro's pin face in the floorplan, holding its density through global placement
    faces = 0
    crowded = []
    for macro, master, halo_box, macro_box in macro_boxes:
        east = master == ONU_TABLE
        facing = [blockage for blockage in floorplan.blockages if blockage["density"] > 0
                  and (abs(blockage["box"][0] - halo_box[2]) < 0.5 if east else abs(blockage["box"][2] - halo_box[0]) < 0.5)
                  and blockage["box"][1] <= macro_box[1] and blockage["box"][3] >= macro_box[3]]
        if not facing:
            continue
        faces += 1
        blockage = facing[0]
        x0, y0, x1, y1 = blockage["box"]
        inside = sum(max(0.0, min(box[2], x1) - max(box[0], x0)) * max(0.0, min(box[3], y1) - max(box[1], y0)) for _, box in cells)
        density = 100 * inside / ((x1 - x0) * (y1 - y0))
        if density > blockage["density"] + 10:
            crowded.append(f"{macro} {density:.0f}%")
    report.check("pin_face_keepouts", faces == len(macro_boxes),
                 f"{faces} of {len(macro_boxes)} macros have a partial blockage on their pin face")
    report.check("pin_face_density", not crowded, f"{len(crowded)} pin faces over their density {crowded[:3]}")


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, layout, settings):
    wrong_side = []
    wrong_layer = []
    groups = {"west": defaultdict(list), "east": defaultdict(list)}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong_side.append(f"{name} unplaced")
            continue
        edge = edge_of(pin, layout.die)
        expected = "west" if name.startswith("req") else "east" if name.startswith("map") else "south"
        if edge != expected:
            wrong_side.append(f"{name} on {edge}")
        layer = settings["pin_layer_vertical"] if expected == "south" else settings["pin_layer_horizontal"]
        if pin["layer"] != layer:
            wrong_layer.append(f"{name} on {pin['layer']}")
        if expected in groups:
            groups[expected][int(re.match(r"(?:req|map)(\d+)", name).group(1))].append(pin["y"])
    report.check("pin_sides", not wrong_side, f"{len(wrong_side)} pins off their edge {wrong_side[:4]}")
    report.check("pin_layers", not wrong_layer, f"{len(wrong_layer)} pins on another layer {wrong_layer[:4]}")
    for edge, channels in groups.items():
        spans = [(min(channels[c]), max(channels[c])) for c in sorted(channels)]
        ordered = sorted(channels) == list(range(CHANNELS)) and all(spans[c][1] < spans[c + 1][0] for c in range(CHANNELS - 1))
        report.check(f"pin_channel_order_{edge}", ordered,
                     f"channel spans in y {', '.join(f'{low:.1f}-{high:.1f}' for low, high in spans)}")


class Netlist:
    """Connections of the DEF, with pin directions from LEF."""

    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = layout.pins.get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(instance, pin)] = net
                master = lef.masters[layout.components[instance]["master"]]
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.layout.components[instance]["master"]

    def clock_root(self, instance):
        """The port whose clock reaches a register, through buffers, inverters and clock gates."""
        net = self.net_of.get((instance, "CLK"))
        for _ in range(200):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            master = self.master(source)
            if master.startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
            elif PASS_THROUGH.match(master):
                net = self.net_of.get((source, "A"))
            else:
                return None
        return None

    def chain(self, start_port, end_port):
        """Scan flops from a scan input to a scan output, through buffers and inverters."""
        flops = []
        nets = [net for net, driver in self.driver.items() if driver == ("PIN", start_port)]
        net = nets[0] if nets else None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            frontier = [net]
            found = None
            while frontier and found is None:
                current = frontier.pop()
                for instance, pin in self.loads[current]:
                    if instance == "PIN" and pin == end_port:
                        return flops, True
                    if instance != "PIN" and pin == "SI" and self.master(instance).startswith("SDF"):
                        found = instance
                        break
                    if instance != "PIN" and PASS_THROUGH.match(self.master(instance)) and pin == "A":
                        output = self.net_of.get((instance, "Y"))
                        if output:
                            frontier.append(output)
            if found is None:
                return flops, False
            flops.append(found)
            net = self.net_of.get((found, "QN"))
        return flops, False

    def output_register(self, port):
        """The register that drives an output port through buffers and inverters, if any."""
        nets = [net for net, loads in self.loads.items() if ("PIN", port) in loads]
        net = nets[0] if nets else None
        for _ in range(16):
            if net is None or net not in self.driver:
                return None
            source, _ = self.driver[net]
            if source == "PIN":
                return None
            master = self.master(source)
            if FLOP.match(master):
                return source
            if not PASS_THROUGH.match(master):
                return None
            net = self.net_of.get((source, "A"))
        return None

    def register_sources(self, instance, pin, depth):
        """Registers that reach a pin through at most depth combinational cells."""
        found = set()
        frontier = [(self.net_of.get((instance, pin)), 0)]
        while frontier:
            net, level = frontier.pop()
            if net is None or net not in self.driver:
                continue
            source, _ = self.driver[net]
            if source == "PIN":
                continue
            if FLOP.match(self.master(source)):
                found.add(source)
                continue
            if level >= depth:
                continue
            for input_pin, info in self.lef.masters[self.master(source)]["pins"].items():
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL":
                    frontier.append((self.net_of.get((source, input_pin)), level + 1))
        return found


def check_scan(report, layout, lef, settings):
    netlist = Netlist(layout, lef)
    chains = int(settings["scan_chains"])
    scan_flops = {name for name, component in layout.components.items() if component["master"].startswith("SDF")}
    plain_flops = [name for name, component in layout.components.items()
                   if component["master"].startswith("DFF") and not component["master"].startswith("DFFASR")]
    report.check("scan_flops", scan_flops and not plain_flops,
                 f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops left {plain_flops[:3]}")
    covered = set()
    domains_seen = []
    for index in range(chains):
        flops, complete = netlist.chain(f"scan_in[{index}]", f"scan_out[{index}]")
        roots = {netlist.clock_root(flop) for flop in flops}
        domains_seen.append(roots)
        covered.update(flops)
        report.check(f"chain_{index}", complete and flops and len(roots) == 1 and None not in roots,
                     f"{len(flops)} flops, {'complete' if complete else 'BROKEN'}, clocked by {sorted(map(str, roots))}")
        if not flops:
            continue
        last = flops[-1]
        foreign = [source for source in netlist.register_sources(last, "D", 6) if netlist.clock_root(source) not in roots]
        report.check(f"chain_{index}_end", not foreign,
                     f"ends on {last}, which takes data from {len(foreign)} registers of another clock {foreign[:2]}")
    fabric = domains_seen[int(settings["fabric_chain"])]
    report.check("fabric_chain", fabric == {"fabric_clk"}, f"chain {settings['fabric_chain']} clocked by {sorted(map(str, fabric))}")
    report.check("chain_cover", covered == scan_flops,
                 f"{len(covered)} of {len(scan_flops)} scan flops in the {chains} chains")


def check_output_column(report, layout, lef, found):
    """Each register behind a map output sits between its channel's map store and the east edge."""
    netlist = Netlist(layout, lef)
    outside = []
    counted = 0
    for name, pin in layout.pins.items():
        match = re.match(r"map(\d+)_", name)
        if not match or pin["direction"] != "OUTPUT" or int(match.group(1)) not in found:
            continue
        register = netlist.output_register(name)
        if register is None:
            continue
        counted += 1
        store = box_of(found[int(match.group(1))][MAP_STORE][1], lef)
        component = layout.components[register]
        if component["x"] is None or component["x"] < store[2]:
            outside.append(register)
    report.check("output_column_registers", counted > 0 and not outside,
                 f"{counted - len(outside)} of {counted} map output registers east of their map store {outside[:3]}")


def check_layers(report, layout, tech, settings):
    routing = [name for name, kind in tech.layers if kind == "ROUTING"]
    above = sorted(ABOVE_TOP & {name for name, _ in tech.layers})
    report.check("tech_layers", routing and routing[-1] == "M7" and not above,
                 f"routing layers {routing[0] if routing else '-'} to {routing[-1] if routing else '-'}, above M7: {above}")
    report.check("routing_setting", settings["max_routing_layer"] == "M7", f"top routing layer set to {settings['max_routing_layer']}")
    used = {pin["layer"] for pin in layout.pins.values()} | set(re.findall(r"\b(M\d|V\d|Pad)\b", layout.special))
    report.check("layout_layers", not (used & ABOVE_TOP), f"pins and supply use {sorted(layer for layer in used if layer)}")


def main():
    parser = argparse.ArgumentParser(description="Hold the layout and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, for utilization")
    parser.add_argument("--placed", required=True, help="DEF after placement and stitching")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    report = Report()
    settings = read_settings(args.settings)
    lef = Lef(args.lef)
    tech = Lef([args.tech_lef])

    # Check the settings themselves
    report.check("settings", settings.get("utilization") == 0.46 and (settings.get("die_width"), settings.get("die_height")) == FROZEN_DIE
                 and settings.get("scan_chains") == 16, f"utilization {settings.get('utilization')}, "
                 f"outline {settings.get('die_width')} x {settings.get('die_height')}, chains {settings.get('scan_chains')}")

    print(f"floorplan_check: reading {args.floorplan}", flush=True)
    floorplan = Def(args.floorplan)
    check_outline(report, floorplan, settings)
    check_utilization(report, floorplan, lef, settings)

    print(f"floorplan_check: reading {args.placed}", flush=True)
    placed = Def(args.placed)
    found = check_macros(report, placed, lef, settings)
    check_keepouts(report, placed, floorplan, lef, settings, found)
    check_pins(report, placed, settings)
    check_output_column(report, placed, lef, found)
    check_scan(report, placed, lef, settings)
    check_layers(report, placed, tech, settings)

    if report.failures:
        print(f"floorplan_check: FAIL, {report.failures} checks failed")
        sys.exit(1)
    print("floorplan_check: PASS")


if __name__ == "__main__":
    main()
