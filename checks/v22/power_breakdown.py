#!/usr/bin/env python3
"""Standard-cell power breakdown of a sign-off run

Reads a sign-off output folder (report.json, power/instances.tsv, power/macro*.lib, activity/activity.tcl,
layout/final.v and layout/final.def) and the limits file that states the macros' own power, and splits the
power by category, by unit and by threshold voltage.

Categories: clock buffers and inverters (instances named clkbuf_*, clkinv*, clkload*, and every buffer or
inverter reached from a clock port or a clock gate's output through buffers and inverters), clock gates (ICG
cells), registers (flip-flops and latches) and combinational cells (fill, tap and decap cells among them,
at zero power, as the sign-off counts them), each as dynamic power (internal plus switching). Leakage of
all standard cells is a row of its own. Macros are given with their Liberty power and, apart, with the
power that the limits' [power] macro_mw adds to each instance.

Units: a named instance belongs to the unit in its hierarchical name (g_channel[N].u_channel.u_X to X,
summed over the channels, u_regs to regs with the reciprocal units, the onu_table and map_store wrappers
together). Synthesis-named cells (_123_) and the router's repair buffers (rebufferN, holdN, inputN, outputN,
remapN, load_slewN) have no hierarchy. Each goes to the unit of the majority of the flip-flop D and SI pins
and clock-gate enables that its output cone reaches through combinational cells, else to the unit of the
majority of the flip-flops and macros in its input cone, else to the other top-level cells. A clock buffer
goes to the unit that holds more than half of the sinks below it (flip-flops, clock gates and macros, a
clock gate counting once however many flip-flops it drives). Buffers for which no unit holds more than
half, the root levels of the tree, form the clock tree trunk. Ties go to the unit listed first.

The totals must match report.json's clock_, sequential_, combinational_, internal_, switching_,
leakage_ and macro_power_mw, and power_mw less macro_power_mw, within 0.1% or 0.001 mW, whichever is
larger. Every leaf instance of the layout (final.v, and final.def for the fill, tap and decap cells that
final.v leaves out) must have exactly one row. Any mismatch, missing file, missing figure or unparsed line
fails with exit code 1.
"""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.001
TOLERANCE_MW = 0.001
FULL_RATE = 0.05

CATEGORIES = ["clock_buffers", "clock_gates", "registers", "combinational"]
CATEGORY_NAMES = {
    "clock_buffers": "clock buffers and inverters",
    "clock_gates": "clock gates",
    "registers": "registers",
    "combinational": "combinational",
    "leakage": "standard-cell leakage",
    "macro_liberty": "macros, Liberty",
    "macro_stated": "macros, stated",
}
VTS = ["R", "L", "SL"]
UNITS = [
    ("ingress", "ingress"),
    ("merge", "merge"),
    ("recost", "recost"),
    ("place", "place"),
    ("map_out", "map_out"),
    ("descriptor_store", "descriptor_store and read-ahead queues"),
    ("onu_map_store", "onu_table and map_store wrappers"),
    ("channel_other", "other channel cells"),
    ("regs", "regs and recip"),
    ("ahb", "ahb"),
    ("bridge", "bridge"),
    ("frame_timer", "frame_timer"),
    ("reset_sync", "reset synchronizers"),
    ("spare", "spare cells"),
    ("scan_enable", "scan-enable buffers"),
    ("top_other", "other top-level cells"),
    ("clock_trunk", "clock tree trunk"),
]
UNIT_ORDER = {key: index for index, (key, _) in enumerate(UNITS)}
CHANNEL_UNITS = {"ingress": "ingress", "merge": "merge", "recost": "recost", "place": "place", "map_out": "map_out",
                 "descriptor_store": "descriptor_store", "onu_table": "onu_map_store", "map_store": "onu_map_store"}
TOP_UNITS = {"regs": "regs", "ahb": "ahb", "bridge": "bridge", "frame_timer": "frame_timer"}

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
KIT_INPUTS = {"A", "B", "C", "D", "E", "A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2", "CI", "CLK", "SE", "SI", "ENA",
              "RESETN", "SETN"}
PHYSICAL = {"FILLER", "DECAP", "TAPCELL"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkinv|clkload)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_PORTS = ("core_clk", "fabric_clk")
UNNAMED = re.compile(r"^(_\d+_|(rebuffer|hold|input|output|remap|load_slew)\d+)$")
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
TSV_HEADER = ["label", "unit", "category", "vt", "cells", "mw"]


class Failed(Exception):
    pass


def log(message):
    print(f"power_breakdown: {message}", flush=True)


def need(path):
    if not Path(path).is_file():
        raise Failed(f"{path} is missing")
    return Path(path)


# Inputs

def read_figures(folder):
    report = json.loads(need(folder / "report.json").read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failed(f"{folder / 'report.json'} has no figures section")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failed(f"{folder / 'report.json'} lacks the power figures {', '.join(missing)}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        log(f"note: the power check's status in report.json is {power.get('status')!r}")
    return {name: float(figures[name]) for name in FIGURES}


def read_macro_power(path):
    """[power] macro_mw of a limits file and the files it includes."""
    settings = tomllib.loads(need(path).read_text())
    stated = {}
    for included in ([settings["include"]] if "include" in settings else []):
        stated.update(read_macro_power(Path(included)))
    stated.update(settings.get("power", {}).get("macro_mw", {}))
    return stated


def read_rows(path):
    rows = {}
    with open(need(path)) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failed(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failed(f"{path}:{number}: unparsed line {line.strip()!r}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise Failed(f"{path}:{number}: negative or undefined power in {line.strip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
                raise Failed(f"{path}:{number}: total_w is not the sum of the three parts")
            if fields[0] in rows:
                raise Failed(f"{path}:{number}: {fields[0]} has a second row")
            rows[fields[0]] = (fields[1], values[0], values[1], values[2])
    if not rows:
        raise Failed(f"{path} has no rows")
    return rows


def read_macro_pins(folder):
    """Each macro cell's pins and which of them are outputs, from the Liberty the power check read."""
    libraries = sorted((folder / "power").glob("macro*.lib"))
    macros = {}
    for library in libraries:
        text = library.read_text()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, cell in enumerate(cells):
            body = text[cell.end():cells[index + 1].start() if index + 1 < len(cells) else len(text)]
            groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
            pins = {}
            for number, group in enumerate(groups):
                part = body[group.end():groups[number + 1].start() if number + 1 < len(groups) else len(body)]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", part)
                if group.group(1) == "bus" or group.group(2) not in pins:
                    pins[re.sub(r"\[.*", "", group.group(2))] = direction.group(1) if direction else None
            if any(direction is None for direction in pins.values()):
                raise Failed(f"{library}: a pin of {cell.group(1)} has no direction")
            macros[cell.group(1)] = pins
    return macros


TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                   r"|([()\[\]{},.;:=])", re.S)


def tokens(path):
    text = need(path).read_text()
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise Failed(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        position = found.end()
        if found.group(1) is not None:
            yield "name", found.group(1)
        elif found.group(2) is not None:
            yield "name", found.group(2)
        elif found.group(3) is not None:
            yield "number", found.group(3)
        elif found.group(4) is not None:
            yield "mark", found.group(4)


class Netlist:
    """A flat structural netlist: instances with their pin connections, and the top's ports."""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.widths = {}
        self.aliases = {}
        self.stream = tokens(path)
        self.parse()

    def next(self):
        token = next(self.stream, None)
        if token is None:
            raise Failed(f"{self.path}: the netlist ends early")
        return token

    def expect(self, text):
        kind, value = self.next()
        if value != text:
            raise Failed(f"{self.path}: expected {text!r}, found {value!r}")

    def range(self):
        high = int(self.next()[1])
        self.expect(":")
        low = int(self.next()[1])
        self.expect("]")
        return high, low

    def net(self, kind, value):
        """One net, or a declared bus as its bits, from its first token; and the token after it."""
        if kind == "number":
            return ["<constant>"], self.next()
        if kind != "name":
            raise Failed(f"{self.path}: expected a net, found {value!r}")
        token = self.next()
        if token[1] == "[":
            index = self.next()[1]
            self.expect("]")
            return [f"{value}[{index}]"], self.next()
        if value in self.widths:
            high, low = self.widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)], token
        return [value], token

    def expression(self):
        """The nets of a pin connection, and the token after it."""
        kind, value = self.next()
        if value == ")":
            return [], (kind, value)
        if value != "{":
            return self.net(kind, value)
        nets = []
        while True:
            found, token = self.net(*self.next())
            nets += found
            if token[1] == "}":
                return nets, self.next()
            if token[1] != ",":
                raise Failed(f"{self.path}: unexpected {token[1]!r} in a concatenation")

    def parse(self):
        self.expect("module")
        self.top = self.next()[1]
        while self.next()[1] != ";":
            pass
        while True:
            kind, value = self.next()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                token = self.next()
                width = None
                if token[1] == "[":
                    width = self.range()
                    token = self.next()
                while token[1] != ";":
                    if token[0] == "name":
                        if width:
                            self.widths[token[1]] = width
                        if value != "wire":
                            self.ports[token[1]] = value
                    token = self.next()
            elif value == "assign":
                target, token = self.net(*self.next())
                if token[1] != "=":
                    raise Failed(f"{self.path}: unparsed assign to {target}")
                source, token = self.expression()
                if token[1] != ";" or len(source) != len(target):
                    raise Failed(f"{self.path}: unparsed assign to {target}")
                for one, other in zip(target, source):
                    self.aliases[one] = other
            elif kind == "name":
                cell, name = value, self.next()
                if name[0] != "name" or name[1] in self.cells:
                    raise Failed(f"{self.path}: bad or repeated instance name {name[1]!r} of {cell}")
                self.expect("(")
                connections = {}
                token = self.next()
                while token[1] == ".":
                    pin = self.next()[1]
                    self.expect("(")
                    nets, token = self.expression()
                    if token[1] != ")":
                        raise Failed(f"{self.path}: unparsed connection of {name[1]}.{pin}")
                    connections[pin] = nets
                    token = self.next()
                    if token[1] == ",":
                        token = self.next()
                if token[1] != ")":
                    raise Failed(f"{self.path}: unparsed connections of {name[1]}")
                self.expect(";")
                self.cells[name[1]] = cell
                self.pins[name[1]] = connections
            else:
                raise Failed(f"{self.path}: unparsed statement at {value!r}")
        if next(self.stream, None) is not None:
            raise Failed(f"{self.path}: more than one module, the netlist is not flat")
        for one, other in self.aliases.items():
            while other in self.aliases:
                other = self.aliases[other]
            self.aliases[one] = other
        if self.aliases:
            for connections in self.pins.values():
                for pin, nets in connections.items():
                    connections[pin] = [self.aliases.get(net, net) for net in nets]


def read_components(path):
    """Instance names and masters of the DEF's COMPONENTS section."""
    components = {}
    inside = False
    pending = ""
    with open(need(path)) as lines:
        for line in lines:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                if inside:
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if ";" not in line:
                continue
            fields = pending.split()
            pending = ""
            if len(fields) < 3 or fields[0] != "-":
                raise Failed(f"{path}: unparsed component {' '.join(fields[:4])}")
            components[fields[1].replace("\\", "")] = fields[2]
    if not inside:
        raise Failed(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise Failed(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    return components


def read_activity(path):
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as lines:
        for line in lines:
            if not line.startswith("set "):
                continue
            found = line_form.match(line.rstrip("\n"))
            if not found:
                raise Failed(f"{path}: unparsed activity line {line.strip()[:80]!r}")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise Failed(f"{path} holds no activity")
    return activity


# Classification

def kind_of(cell, macros):
    if cell in macros:
        return "macro", None, None
    found = KIT_CELL.match(cell)
    if not found:
        raise Failed(f"cell {cell} is neither a kit cell nor a macro with Liberty in power/")
    family = re.match(r"^(.*?)(?:x[p0-9].*)?$", found.group(1)).group(1)
    if family in PHYSICAL:
        kind = "physical"
    elif family == "ICG":
        kind = "clock_gates"
    elif REGISTER.match(family):
        kind = "registers"
    else:
        kind = "combinational"
    return kind, family, found.group(2)


def named_unit(name):
    channel = re.match(r"g_channel\[\d+\]\.u_channel\.(?:u_(\w+))?", name)
    if channel:
        return CHANNEL_UNITS.get(channel.group(1), "channel_other")
    top = re.match(r"u_(\w+?)(?:\.|$)", name)
    if top:
        if top.group(1).endswith("reset_sync"):
            return "reset_sync"
        return TOP_UNITS.get(top.group(1), "top_other")
    if name.startswith("spare_"):
        return "spare"
    if re.match(r"scan_en_\w*buffer$", name):
        return "scan_enable"
    if CLOCK_BUFFER.match(name) or UNNAMED.match(name):
        return None
    return "top_other"


def majority(counts):
    if not counts:
        return None
    best = max(counts.values())
    return min((unit for unit, count in counts.items() if count == best), key=UNIT_ORDER.get)


class Design:
    def __init__(self, folder, macros):
        self.folder = folder
        self.netlist = Netlist(folder / "layout" / "final.v")
        self.macros = macros
        self.kind = {}
        self.vt = {}
        for name, cell in self.netlist.cells.items():
            kind, family, vt = kind_of(cell, macros)
            if kind == "combinational" and CLOCK_BUFFER.match(name):
                kind = "clock_buffers"
            self.kind[name], self.vt[name] = kind, vt
        self.connect()
        self.mark_clock_buffers()

    def mark_clock_buffers(self):
        """Buffers and inverters on a clock net count as clock buffers, whatever their names, as the timer counts them."""
        nets = [self.netlist.aliases.get(clock, clock) for clock in CLOCK_PORTS]
        nets += [net for name, kind in self.kind.items() if kind == "clock_gates" for net in self.outputs[name]]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "<port>" or not CLOCK_CELL.match(self.netlist.cells[name]):
                    continue
                self.kind[name] = "clock_buffers"
                nets += self.outputs[name]

    def is_output(self, name, pin):
        cell = self.netlist.cells[name]
        if cell in self.macros:
            if pin not in self.macros[cell]:
                raise Failed(f"{name}: macro {cell} has no pin {pin} in its Liberty")
            return self.macros[cell][pin] == "output"
        if pin in KIT_OUTPUTS:
            return True
        if pin in KIT_INPUTS:
            return False
        raise Failed(f"{name}: pin {pin} of {cell} has no known direction")

    def connect(self):
        """Driver and loads of every net; each net must have one driver, a port or a cell output."""
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for port, direction in self.netlist.ports.items():
            bits = self.port_bits(port)
            for bit in bits:
                # An output that the netlist assigns from an inner net is a load on that net
                bit = self.netlist.aliases.get(bit, bit)
                if direction == "input":
                    self.driver[bit] = ("<port>", port)
                else:
                    self.loads[bit].append(("<port>", port))
        for name, connections in self.netlist.pins.items():
            for pin, nets in connections.items():
                output = self.is_output(name, pin)
                for net in nets:
                    if net == "<constant>":
                        continue
                    if output:
                        if net in self.driver:
                            raise Failed(f"net {net} has two drivers, {self.driver[net]} and {(name, pin)}")
                        self.driver[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append((pin, net))
        floating = [net for net in self.loads if net not in self.driver]
        if floating:
            raise Failed(f"{len(floating)} nets have loads and no driver, such as {floating[0]}")

    def port_bits(self, port):
        if port in self.netlist.widths:
            high, low = self.netlist.widths[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]


# Units of the cells without hierarchy

def cone_units(design, units):
    """Give each cell without hierarchy the majority unit of its forward cone, else of its input cone."""
    kind = design.kind
    endpoints = [name for name in design.netlist.cells if kind[name] in ("registers", "clock_gates")]
    sources = [name for name in design.netlist.cells if kind[name] in ("registers", "macro")]
    logic = [name for name in design.netlist.cells if kind[name] in ("combinational", "clock_buffers")]
    endpoint_bit = {name: index for index, name in enumerate(endpoints)}
    source_bit = {name: index for index, name in enumerate(sources)}

    # Direct endpoints and successor cells of each logic cell
    forward_direct = {}
    forward_next = {}
    for name in logic:
        bits = 0
        after = set()
        for net in design.outputs[name]:
            for load, pin in design.loads[net]:
                load_kind = kind.get(load)
                if load_kind == "registers" and pin in ("D", "SI"):
                    bits |= 1 << endpoint_bit[load]
                elif load_kind == "clock_gates" and pin == "ENA":
                    bits |= 1 << endpoint_bit[load]
                elif load_kind in ("combinational", "clock_buffers"):
                    after.add(load)
        forward_direct[name] = bits
        forward_next[name] = sorted(after)

    backward_direct = {}
    backward_next = {}
    for name in logic:
        bits = 0
        before = set()
        for pin, net in design.inputs[name]:
            source = design.driver[net][0]
            source_kind = kind.get(source)
            if source_kind in ("registers", "macro"):
                bits |= 1 << source_bit[source]
            elif source_kind in ("combinational", "clock_buffers"):
                before.add(source)
        backward_direct[name] = bits
        backward_next[name] = sorted(before)

    def masks(members):
        found = defaultdict(int)
        for name, bit in members.items():
            found[units[name] or "top_other"] |= 1 << bit
        return found

    forward_masks = masks(endpoint_bit)
    backward_masks = masks(source_bit)
    forward = closure(forward_direct, forward_next)
    backward = None
    method = Counter()
    for name in logic:
        if units.get(name) is not None or kind[name] == "clock_buffers":
            continue
        counts = {unit: (forward[name] & mask).bit_count() for unit, mask in forward_masks.items()}
        unit = majority({unit: count for unit, count in counts.items() if count})
        if unit:
            method["forward cone"] += 1
        else:
            if backward is None:
                backward = closure(backward_direct, backward_next)
            counts = {unit: (backward[name] & mask).bit_count() for unit, mask in backward_masks.items()}
            unit = majority({unit: count for unit, count in counts.items() if count})
            method["input cone" if unit else "neither cone"] += 1
        units[name] = unit or "top_other"
    return method


def closure(direct, successors):
    """Bits reached from each cell through its successors, memoized; a loop contributes nothing twice."""
    reached = {}
    active = set()
    for root in direct:
        if root in reached:
            continue
        stack = [(root, 0)]
        active.add(root)
        while stack:
            name, index = stack[-1]
            after = successors[name]
            while index < len(after) and (after[index] in reached or after[index] in active):
                index += 1
            if index < len(after):
                stack[-1] = (name, index + 1)
                active.add(after[index])
                stack.append((after[index], 0))
                continue
            bits = direct[name]
            for one in after:
                bits |= reached.get(one, 0)
            reached[name] = bits
            active.discard(name)
            stack.pop()
    return reached


# Clock tree

def clock_tree(design, units, activity, core_rate):
    """Units of the clock buffers and the facts of the clock network."""
    kind = design.kind
    buffers = [name for name in design.netlist.cells if kind[name] == "clock_buffers"]
    sinks_below = {}
    other_loads = Counter()

    def below(name):
        if name in sinks_below:
            return sinks_below[name]
        stack = [name]
        order = []
        while stack:
            top = stack.pop()
            order.append(top)
            for net in design.outputs[top]:
                for load, pin in design.loads[net]:
                    if kind.get(load) == "clock_buffers" and load not in sinks_below:
                        stack.append(load)
        for one in reversed(order):
            counts = Counter()
            for net in design.outputs[one]:
                for load, pin in design.loads[net]:
                    load_kind = kind.get(load)
                    if load_kind == "clock_buffers":
                        counts.update(sinks_below[load])
                    elif load_kind in ("registers", "clock_gates", "macro"):
                        counts[units[load]] += 1
                    else:
                        other_loads[one] += 1
            sinks_below[one] = counts
        return sinks_below[name]

    trunk = 0
    for name in buffers:
        counts = below(name)
        total = sum(counts.values())
        unit = majority(counts)
        if unit and counts[unit] * 2 > total:
            units[name] = unit
        else:
            units[name] = "clock_trunk"
            trunk += 1

    def rate(pin):
        if pin not in activity:
            raise Failed(f"activity/activity.tcl has no activity for {pin}")
        return activity[pin][0]

    def full(value):
        return abs(value - core_rate) <= FULL_RATE * core_rate

    # Walk each clock port's tree down to its sinks, level by level, and on below the clock gates
    facts = {"trunk_buffers": trunk, "other_loads": sum(other_loads.values())}
    place = {}
    sinks = Counter()
    gated_sinks = Counter()
    fabric_sinks = Counter()
    sink_levels = Counter()
    for port in ("core_clk", "fabric_clk"):
        if port not in design.netlist.ports:
            raise Failed(f"final.v has no port {port}")
        frontier = [(port, 0, False)]
        while frontier:
            net, depth, gated = frontier.pop()
            for load, pin in design.loads.get(net, []):
                load_kind = kind.get(load)
                if load_kind == "clock_buffers":
                    place[load] = (port, gated)
                    frontier += [(out, depth + 1, gated) for out in design.outputs[load]]
                elif load_kind in ("registers", "clock_gates", "macro"):
                    if port == "fabric_clk":
                        fabric_sinks[load_kind] += 1
                    elif gated:
                        gated_sinks[load_kind] += 1
                    else:
                        sinks[load_kind] += 1
                        sink_levels[depth] += 1
                    if load_kind == "clock_gates" and pin == "CLK":
                        frontier += [(out, 0, True) for out in design.outputs[load]]
    core = [name for name in buffers if place.get(name) == ("core_clk", False)]
    gated = [name for name in buffers if place.get(name) == ("core_clk", True)]
    fabric = [name for name in buffers if place.get(name, ("",))[0] == "fabric_clk"]
    fabric_gated = [name for name in buffers if place.get(name) == ("fabric_clk", True)]
    unreached = [name for name in buffers if name not in place]

    # Rates at the buffers' outputs and the sinks' clock pins
    full_buffers = [name for name in buffers if full(rate(f"{name}.{output_pin(design, name)}"))]
    full_sinks = Counter()
    for name, cell in design.netlist.cells.items():
        if kind[name] in ("registers", "clock_gates"):
            if "CLK" in design.netlist.pins[name] and full(rate(f"{name}.CLK")):
                full_sinks[kind[name]] += 1
        elif kind[name] == "macro":
            clocks = [pin for pin in design.netlist.pins[name] if pin in ("clk", "rclk", "wclk")]
            if any(full(rate(f"{name}.{pin}")) for pin in clocks):
                full_sinks["macro"] += 1
    gates = [name for name in design.netlist.cells if kind[name] == "clock_gates"]
    gate_rates = [rate(f"{name}.GCLK") for name in gates]
    gated_rates = [rate(f"{name}.{output_pin(design, name)}") for name in gated]
    facts.update({
        "core_rate": core_rate,
        "buffers": len(buffers),
        "core_buffers": len(core),
        "full_buffers": len(full_buffers),
        "full_core_buffers": sum(1 for name in core if name in set(full_buffers)),
        "gated_buffers": len(gated),
        "gated_full": sum(1 for value in gated_rates if full(value)),
        "gated_rate_mean": sum(gated_rates) / len(gated_rates) if gated_rates else 0.0,
        "fabric_buffers": len(fabric),
        "unreached_buffers": len(unreached),
        "gated_sinks": dict(gated_sinks),
        "fabric_sinks": dict(fabric_sinks),
        "fabric_gated_buffers": len(fabric_gated),
        "gates": len(gates),
        "gate_rate_mean": sum(gate_rates) / len(gate_rates) if gate_rates else 0.0,
        "full_registers": full_sinks["registers"],
        "full_gate_pins": full_sinks["clock_gates"],
        "full_macros": full_sinks["macro"],
        "tree_sinks": dict(sinks),
        "levels": dict(sorted(sink_levels.items())),
    })
    return facts


def output_pin(design, name):
    pins = [pin for pin in design.netlist.pins[name] if pin in KIT_OUTPUTS]
    if len(pins) != 1:
        raise Failed(f"{name} has {len(pins)} outputs")
    return pins[0]


# Totals and checks

def close(value, figure):
    return abs(value - figure) <= max(TOLERANCE * abs(figure), TOLERANCE_MW)


def analyse(folder, limits):
    folder = Path(folder)
    figures = read_figures(folder)
    stated = read_macro_power(limits)
    rows = read_rows(folder / "power" / "instances.tsv")
    macros = read_macro_pins(folder)
    if not macros:
        raise Failed(f"{folder / 'power'} holds no macro Liberty (macro*.lib)")
    log(f"read {len(rows)} rows of power/instances.tsv")
    design = Design(folder, macros)
    log(f"read {len(design.netlist.cells)} leaf instances and {len(design.netlist.ports)} ports of layout/final.v")
    components = read_components(folder / "layout" / "final.def")
    activity = read_activity(folder / "activity" / "activity.tcl")
    log(f"read {len(components)} components of layout/final.def and the activity of {len(activity)} pins and ports")
    problems = []

    # Every leaf instance has exactly one row
    logical = set(design.netlist.cells)
    physical = {name: cell for name, cell in components.items() if name not in logical}
    unknown = sorted(name for name in logical if name not in components)
    if unknown:
        problems.append(f"{len(unknown)} instances of final.v are not in final.def, such as {unknown[0]}")
    not_physical = sorted(name for name, cell in physical.items() if kind_of(cell, macros)[0] != "physical")
    if not_physical:
        problems.append(f"{len(not_physical)} components of final.def beside final.v are not fill, tap or decap cells, "
                        f"such as {not_physical[0]}")
    expected = len(logical) + len(physical)
    missing = sorted(name for name in list(logical) + list(physical) if name not in rows)
    extra = sorted(name for name in rows if name not in logical and name not in physical)
    if len(rows) != expected or missing or extra:
        problems.append(f"instances.tsv has {len(rows)} rows for {expected} leaf instances ({len(logical)} in final.v "
                        f"and {len(physical)} fill, tap and decap cells in final.def); "
                        f"{len(missing)} missing{', such as ' + missing[0] if missing else ''}, "
                        f"{len(extra)} unknown{', such as ' + extra[0] if extra else ''}")
    moved = [name for name, row in rows.items()
             if name in logical and row[0] != design.netlist.cells[name]
             or name in physical and row[0] != physical[name]]
    if moved:
        problems.append(f"{len(moved)} rows name another cell than the layout, such as {moved[0]}")

    # Units: by name, then the cones, then the clock tree
    units = {name: named_unit(name) for name in design.netlist.cells}
    for name in physical:
        units[name] = "top_other"
    method = cone_units(design, units)
    core_rate = activity.get("core_clk", (None,))[0]
    if not core_rate:
        raise Failed("activity/activity.tcl has no rate for core_clk")
    facts = clock_tree(design, units, activity, core_rate)
    facts["method"] = method

    # Sum the rows by unit, category and VT
    power = defaultdict(float)
    cells = Counter()
    parts = defaultdict(float)
    stated_count = Counter()
    for name, (cell, internal, switching, leakage) in rows.items():
        if name in physical:
            kind, vt = "physical", kind_of(cell, macros)[2]
        elif name in design.kind:
            kind, vt = design.kind[name], design.vt[name]
        else:
            continue
        unit = units[name]
        if kind == "macro":
            power[(unit, "macro_liberty", "-")] += 1e3 * (internal + switching + leakage)
            cells[(unit, "macro_liberty", "-")] += 1
            power[(unit, "macro_stated", "-")] += stated.get(cell, 0.0)
            cells[(unit, "macro_stated", "-")] += 1
            stated_count[cell] += 1
            group = "macro"
        else:
            category = "combinational" if kind == "physical" else kind
            power[(unit, category, vt)] += 1e3 * (internal + switching)
            cells[(unit, category, vt)] += 1
            power[(unit, "leakage", vt)] += 1e3 * leakage
            cells[(unit, "leakage", vt)] += 1
            group = category
        parts[(group, "internal")] += 1e3 * internal
        parts[(group, "switching")] += 1e3 * switching
        parts[(group, "leakage")] += 1e3 * leakage
    for cell in stated:
        if cell not in stated_count:
            log(f"note: the limits state {cell}, which the layout does not use")

    # Compare with the sign-off's figures
    def total(*groups, part=None):
        return sum(value for (group, kind), value in parts.items()
                   if group in groups and (part is None or kind == part))

    standard = ("clock_buffers", "clock_gates", "registers", "combinational")
    stated_total = sum(value for (unit, category, vt), value in power.items() if category == "macro_stated")
    checks = [
        ("clock_power_mw", figures["clock_power_mw"], total("clock_buffers", "clock_gates")),
        ("sequential_power_mw", figures["sequential_power_mw"], total("registers")),
        ("combinational_power_mw", figures["combinational_power_mw"], total("combinational")),
        ("power_mw - macro_power_mw", figures["power_mw"] - figures["macro_power_mw"], total(*standard)),
        ("leakage_power_mw", figures["leakage_power_mw"], total(*standard, "macro", part="leakage")),
        ("internal_power_mw", figures["internal_power_mw"], total(*standard, "macro", part="internal")),
        ("switching_power_mw", figures["switching_power_mw"], total(*standard, "macro", part="switching")),
        ("macro_power_mw", figures["macro_power_mw"], total("macro") + stated_total),
        ("pad_power_mw", figures["pad_power_mw"], 0.0),
    ]
    for name, figure, value in checks:
        if not close(value, figure):
            problems.append(f"{name}: the rows give {value:.4f} mW, report.json {figure:.4f} mW")
    return {"power": power, "cells": cells, "parts": parts, "checks": checks, "facts": facts, "problems": problems,
            "figures": figures, "stated": stated_total}


# Output

def table(header, rows):
    first = max(len(str(row[0])) for row in [header] + list(rows)) + 2
    widths = [first] + [max(10, len(name) + 1) for name in header[1:]]
    lines = ["".join(f"{name:<{width}}" if index == 0 else f"{name:>{width}}"
                     for index, (name, width) in enumerate(zip(header, widths)))]
    for row in rows:
        cells = []
        for index, (value, width) in enumerate(zip(row, widths)):
            if index == 0:
                cells.append(f"{value:<{width}}")
            elif isinstance(value, float):
                cells.append(f"{value:>{width}.4f}")
            else:
                cells.append(f"{value!s:>{width}}")
        lines.append("".join(cells))
    return "\n".join(lines)


def by(power, key):
    found = defaultdict(float)
    for (unit, category, vt), value in power.items():
        found[key(unit, category, vt)] += value
    return found


def report(result, label):
    power, cells, facts = result["power"], result["cells"], result["facts"]
    print(f"\nStandard-cell power of {label}, mW (dynamic is internal plus switching)\n")
    category = by(power, lambda unit, category, vt: category)
    count = Counter()
    for (unit, name, vt), number in cells.items():
        count[name] += number
    rows = [(CATEGORY_NAMES[name] + (" (dynamic)" if name in CATEGORIES else ""), count[name], category[name])
            for name in CATEGORIES + ["leakage"]]
    standard = sum(category[name] for name in CATEGORIES + ["leakage"])
    rows.append(("standard cells", "", standard))
    rows += [(CATEGORY_NAMES[name], count[name], category[name]) for name in ("macro_liberty", "macro_stated")]
    rows.append(("total", "", standard + category["macro_liberty"] + category["macro_stated"]))
    print(table(["category", "cells", "mW"], rows))

    print(f"\nCross-check with report.json\n")
    print(table(["figure", "report", "rows", "difference"],
                [(name, figure, value, value - figure) for name, figure, value in result["checks"]]))

    print(f"\nPower by unit of {label}, mW\n")
    unit_power = by(power, lambda unit, category, vt: (unit, category))
    header = ["unit", "clock buf", "clock gate", "register", "comb", "leakage", "std total", "macro lib",
              "macro stated"]
    rows = []
    for unit, name in UNITS:
        values = [unit_power[(unit, category)] for category in CATEGORIES + ["leakage"]]
        macro = [unit_power[(unit, "macro_liberty")], unit_power[(unit, "macro_stated")]]
        if any(values) or any(macro) or any(key[0] == unit for key in cells):
            rows.append([name] + values + [sum(values)] + macro)
    rows.append(["total"] + [sum(row[index] for row in rows) for index in range(1, len(header))])
    print(table(header, rows))

    print(f"\nStandard-cell power by threshold voltage of {label}, mW\n")
    vt_power = by(power, lambda unit, category, vt: (category, vt))
    vt_cells = Counter()
    for (unit, name, vt), number in cells.items():
        vt_cells[(name, vt)] += number
    rows = []
    for name in CATEGORIES + ["leakage"]:
        values = [vt_power[(name, vt)] for vt in VTS]
        rows.append([CATEGORY_NAMES[name] + (" (dynamic)" if name in CATEGORIES else "")] + values + [sum(values)])
    rows.append(["total"] + [sum(row[index] for row in rows) for index in range(1, 5)])
    rows.append(["cells"] + [vt_cells[("leakage", vt)] for vt in VTS] + [sum(vt_cells[("leakage", vt)] for vt in VTS)])
    print(table(["category", "RVT", "LVT", "SLVT", "total"], rows))

    print(f"\nClock network of {label}\n")
    levels = facts["levels"]
    rows = [
        ("core_clk toggle rate, per second", f"{facts['core_rate']:.4g}"),
        ("clock buffers and inverters", facts["buffers"]),
        ("  at full rate (within 5%)", facts["full_buffers"]),
        ("  in the core clock tree above the gates", facts["core_buffers"]),
        ("  of which at full rate", facts["full_core_buffers"]),
        ("  below core clock gates", facts["gated_buffers"]),
        ("  below core gates, at full rate", facts["gated_full"]),
        ("  below core gates, mean rate per second", f"{facts['gated_rate_mean']:.4g}"),
        ("  in the fabric clock tree", facts["fabric_buffers"]),
        ("  of which below fabric clock gates", facts["fabric_gated_buffers"]),
        ("  reached from no clock port", facts["unreached_buffers"]),
        ("  in the trunk (no unit over half the sinks)", facts["trunk_buffers"]),
        ("clock gates", facts["gates"]),
        ("  gate outputs, mean rate per second", f"{facts['gate_rate_mean']:.4g}"),
        ("full-rate sinks: flip-flops", facts["full_registers"]),
        ("full-rate sinks: clock gate CLK pins", facts["full_gate_pins"]),
        ("full-rate sinks: macros", facts["full_macros"]),
        ("sinks of the ungated core tree", ", ".join(f"{facts['tree_sinks'].get(kind, 0)} {kind}"
                                                    for kind in ("registers", "clock_gates", "macro"))),
        ("sinks below the core clock gates", ", ".join(f"{facts['gated_sinks'].get(kind, 0)} {kind}"
                                                  for kind in ("registers", "clock_gates", "macro"))),
        ("sinks of the fabric clock", ", ".join(f"{facts['fabric_sinks'].get(kind, 0)} {kind}"
                                                for kind in ("registers", "clock_gates", "macro"))),
        ("buffer levels of the ungated core tree", f"{min(levels)} to {max(levels)}" if levels else "none"),
        ("  sinks by level", ", ".join(f"{depth}: {number}" for depth, number in levels.items())),
        ("other loads on clock buffer outputs", facts["other_loads"]),
        ("cells placed by cone", ", ".join(f"{number} by {name}" for name, number in sorted(facts["method"].items()))),
    ]
    print(table(["fact", "value"], rows))


def write_tsv(path, result, label):
    lines = ["\t".join(TSV_HEADER)]
    for (unit, category, vt), value in sorted(result["power"].items(),
                                              key=lambda item: (UNIT_ORDER[item[0][0]], item[0][1], item[0][2])):
        lines.append("\t".join([label, unit, category, vt, str(result["cells"][(unit, category, vt)]), f"{value:.6f}"]))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    log(f"wrote {path} with {len(lines) - 1} rows")


def read_tsv(path):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != TSV_HEADER:
        raise Failed(f"{path}: not a breakdown table")
    power = defaultdict(float)
    labels = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(TSV_HEADER) or fields[1] not in UNIT_ORDER:
                raise ValueError
            power[(fields[1], fields[2], fields[3])] += float(fields[5])
        except ValueError:
            raise Failed(f"{path}:{number}: unparsed line {line!r}")
        labels.add(fields[0])
    if len(labels) != 1:
        raise Failed(f"{path}: {len(labels)} labels")
    return labels.pop(), power


def compare(result, label, path):
    other_label, other = read_tsv(path)
    mine = result["power"]
    print(f"\nPower of {label} beside {other_label} ({path}), mW\n")
    header = ["category", label, other_label, "difference"]

    def side(key):
        a, b = by(mine, key), by(other, key)
        return a, b, sorted(set(a) | set(b), key=str)

    a, b, _ = side(lambda unit, category, vt: category)
    names = CATEGORIES + ["leakage", "macro_liberty", "macro_stated"]
    rows = [(CATEGORY_NAMES[name], a[name], b[name], a[name] - b[name]) for name in names]
    rows.append(("total", sum(a.values()), sum(b.values()), sum(a.values()) - sum(b.values())))
    print(table(header, rows))

    print()
    a, b, _ = side(lambda unit, category, vt: (unit, "macro" if category.startswith("macro") else "standard"))
    rows = []
    for unit, name in UNITS:
        for part in ("standard", "macro"):
            if a[(unit, part)] or b[(unit, part)]:
                rows.append((f"{name}{', macros' if part == 'macro' else ''}", a[(unit, part)], b[(unit, part)],
                             a[(unit, part)] - b[(unit, part)]))
    print(table(["unit"] + header[1:], rows))

    print()
    a, b, _ = side(lambda unit, category, vt: (category, vt))
    rows = []
    for name in CATEGORIES + ["leakage"]:
        for vt in VTS:
            if a[(name, vt)] or b[(name, vt)]:
                rows.append((f"{CATEGORY_NAMES[name]}, {vt}VT", a[(name, vt)], b[(name, vt)], a[(name, vt)] - b[(name, vt)]))
    print(table(["category and VT"] + header[1:], rows))


def plant(folder, limits, out):
    """Copy instances.tsv without its first non-zero row beside links to the rest, and expect a failure."""
    folder, out = Path(folder).absolute(), Path(out).absolute()
    if out == folder or folder in out.parents:
        raise Failed(f"{out} lies in the sign-off folder")
    source = need(folder / "power" / "instances.tsv").read_text().splitlines(keepends=True)
    removed = next((index for index, line in enumerate(source[1:], 1)
                    if len(line.split("\t")) == 6 and float(line.split("\t")[5]) > 0), None)
    if removed is None:
        raise Failed("instances.tsv has no non-zero row to remove")
    (out / "power").mkdir(parents=True, exist_ok=True)
    (out / "power" / "instances.tsv").write_text("".join(source[:removed] + source[removed + 1:]))
    links = [folder / "report.json", folder / "activity", folder / "layout"] + sorted((folder / "power").glob("macro*.lib"))
    for target in links:
        link = out / target.relative_to(folder)
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(target)
    log(f"planted: {out / 'power' / 'instances.tsv'} lacks line {removed + 1}, {source[removed].split(chr(9))[0]}")
    try:
        result = analyse(out, limits)
    except Failed as error:
        result = {"problems": [str(error)]}
    for problem in result["problems"]:
        print(f"power_breakdown: FAIL {problem}", flush=True)
    if not result["problems"]:
        log("the planted missing row was not caught")
        return 1
    log(f"the planted missing row was caught ({len(result['problems'])} failures above), as it must be")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", help="sign-off output folder, such as build/signoff/dba2")
    parser.add_argument("--label", required=True, help="name of this run in the tables, such as 2.0")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw, such as signoff/dba.limits.toml")
    parser.add_argument("--tsv", help="also write one row per unit, category and VT here")
    parser.add_argument("--compare", metavar="OTHER.tsv", help="print this run beside another run's table")
    parser.add_argument("--plant-missing-row", metavar="DIR",
                        help="write a copy of instances.tsv without one non-zero row to DIR, and pass only if the check "
                             "fails on it")
    args = parser.parse_args()
    try:
        if args.plant_missing_row:
            return plant(args.folder, args.limits, args.plant_missing_row)
        log(f"{args.label}: {args.folder}, macro power stated in {args.limits}")
        result = analyse(args.folder, args.limits)
        report(result, args.label)
        if args.compare:
            compare(result, args.label, args.compare)
    except (Failed, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power_breakdown: FAIL {error}", flush=True)
        return 1
    if result["problems"]:
        for problem in result["problems"]:
            print(f"power_breakdown: FAIL {problem}", flush=True)
        return 1
    if args.tsv:
        write_tsv(args.tsv, result, args.label)
    log(f"{args.label}: PASS, every row present and {len(result['checks'])} figures match report.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
