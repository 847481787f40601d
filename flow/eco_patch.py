#!/usr/bin/env python3
# Functional ECO patch

import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

PATTERNS = 8192
FREE_PORTS_HELD = {"scan_en": 0, "test_mode": 0}
INSERTED_PORTS = ("scan_in[", "scan_out[")


def log(message):
    print(f"eco_patch: {message}", flush=True)


def fail(message):
    print(f"eco_patch: ERROR {message}", flush=True)
    sys.exit(1)


# Liberty functions as Python expressions over bit-parallel integers

def function_to_python(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|0|1", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {parse_unary()})"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(text)
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        elif token in inputs:
            value = f"v[{inputs.index(token)}]"
        else:
            raise ValueError(f"unknown name {token} in {text}")
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return expression


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if name in cells:
                continue
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def read_lef_directions(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = ((direction.group(1).lower() if direction else "input"),
                                      (use.group(1).upper() if use else "SIGNAL"))
            macros[macro.group(1)] = pins
    return macros


# Netlist

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def expression_bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits += expression_bits(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(2)]
    name = clean(expression)
    select = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if select and select.group(1) in widths:
        return [name]
    if name in widths and widths[name] > 1:
        high, low = widths[name + "#range"]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, library, lef):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.load(path, library, lef)

    def load(self, path, library, lef):
        text = Path(path).read_text()
        widths = {}
        for kind, high, low, names in re.findall(r"^\s*(input|output|wire|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = clean(name)
                if not name:
                    continue
                if high:
                    widths[name] = abs(int(high) - int(low)) + 1
                    widths[name + "#range"] = (int(high), int(low))
                    bits = [f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                else:
                    widths.setdefault(name, 1)
                    bits = [name]
                if kind in ("input", "output"):
                    for bit in bits:
                        self.ports[bit] = kind
        body = re.sub(r"^\s*(input|output|wire|inout)\b[^;]*;", "", text, flags=re.M)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for match in pattern.finditer(body):
            cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            if cell in ("module", "endmodule", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pin_name, expression = pin.group(1), pin.group(2)
                bits = expression_bits(expression, widths)
                if len(bits) == 1:
                    pins[pin_name] = bits[0]
                elif len(bits) > 1:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin_name}[{len(bits) - 1 - offset}]"] = bit
            self.instances[name] = (cell, pins)
        if re.search(r"^\s*assign\b", body, re.M):
            fail(f"{path} has assign statements, which this reader does not follow")
        self.classify(library, lef)

    def classify(self, library, lef):
        self.driver = {}
        self.sinks = {}
        self.kind = {}
        for name, (cell, pins) in self.instances.items():
            if cell in library:
                info = library[cell]
                directions = {pin: info["pins"].get(pin.split("[")[0], (None, None))[0] for pin in pins}
                self.kind[name] = "sequential" if info["sequential"] else "logic"
            elif cell in lef:
                directions = {pin: lef[cell].get(pin, lef[cell].get(pin.split("[")[0], ("input", "SIGNAL")))[0] for pin in pins}
                self.kind[name] = "macro"
            else:
                if pins:
                    fail(f"cell {cell} of {name} is in neither the Liberty nor the LEF")
                continue
            for pin, net in pins.items():
                if directions[pin] is None:
                    fail(f"no direction for {cell}/{pin}")
                if directions[pin] == "output":
                    if net in self.driver:
                        fail(f"net {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.sinks.setdefault(port, []).append(("<port>", port))


# Register names keep the RTL name, with a synthesis suffix that may change between runs

def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def source_key(netlist, net):
    if net in ("1'b0", "1'b1"):
        return net
    instance, pin = netlist.driver.get(net, (None, None))
    if instance is None:
        return None
    if instance == "<port>":
        return f"port {pin}"
    kind = netlist.kind[instance]
    if kind in ("sequential", "macro"):
        return f"{kind} {register_key(instance)}/{pin}"
    return None


class Simulator:
    def __init__(self, netlist, library, patterns, seed):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << patterns) - 1
        self.values = {}
        self.seed = seed
        self.compiled = {}
        self.order = self.topological()

    def source_value(self, key):
        if key == "1'b0":
            return 0
        if key == "1'b1":
            return self.mask
        if key.startswith("port "):
            port = key[5:]
            if port in FREE_PORTS_HELD:
                return self.mask if FREE_PORTS_HELD[port] else 0
        generator = random.Random(f"{self.seed} {key}")
        return generator.getrandbits(self.mask.bit_length())

    def topological(self):
        netlist = self.netlist
        pending = {}
        users = {}
        ready = []
        for name, (cell, pins) in netlist.instances.items():
            if netlist.kind.get(name) != "logic":
                continue
            inputs = [net for pin, net in pins.items() if netlist.driver.get(net, (None,))[0] != name and (name, pin) in netlist.sinks.get(net, [])]
            count = 0
            for net in set(inputs):
                driver = netlist.driver.get(net)
                if driver and driver[0] != "<port>" and netlist.kind.get(driver[0]) == "logic":
                    count += 1
                    users.setdefault(driver[0], []).append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            fail(f"{netlist.path}: combinational loop through {len(pending) - len(order)} gates")
        return order

    def gate_function(self, cell):
        if cell not in self.compiled:
            info = self.library[cell]
            inputs = sorted(pin for pin, (direction, _) in info["pins"].items() if direction == "input")
            outputs = {}
            for pin, (direction, function) in info["pins"].items():
                if direction == "output":
                    if function is None:
                        fail(f"{cell}/{pin} has no function")
                    outputs[pin] = eval(f"lambda v, MASK: {function_to_python(function, inputs)}")
            self.compiled[cell] = (inputs, outputs)
        return self.compiled[cell]

    def net_value(self, net):
        if net in self.values:
            return self.values[net]
        key = source_key(self.netlist, net)
        if key is None:
            if net not in self.netlist.driver:
                value = 0
            else:
                fail(f"net {net} read before its driver was evaluated")
        else:
            value = self.source_value(key)
        self.values[net] = value
        return value

    def evaluate_gate(self, name, forced=None):
        cell, pins = self.netlist.instances[name]
        inputs, outputs = self.gate_function(cell)
        values = []
        for pin in inputs:
            if forced and (name, pin) in forced:
                values.append(forced[(name, pin)])
            else:
                values.append(self.net_value(pins[pin]) if pin in pins else 0)
        return {pins[pin]: function(values, self.mask) for pin, function in outputs.items() if pin in pins}

    def run(self):
        for name in self.order:
            self.values.update(self.evaluate_gate(name))


def endpoints(netlist):
    points = {}
    for net, sinks in netlist.sinks.items():
        for instance, pin in sinks:
            if instance == "<port>":
                if not any(pin.startswith(prefix) for prefix in INSERTED_PORTS):
                    points[f"port {pin}"] = net
            elif netlist.kind.get(instance) in ("sequential", "macro"):
                cell = netlist.instances[instance][0]
                if pin in ("CLK", "clk", "SI", "SE") and netlist.kind[instance] == "sequential" and not cell.startswith("ICG"):
                    continue
                if pin in ("CLK", "clk"):
                    continue
                points[f"{netlist.kind[instance]} {register_key(instance)}/{pin}"] = net
    return points


# Search for a rewiring of existing cells that gives the new function

def fanout_gates(netlist, start_nets):
    seen = set()
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        for instance, pin in netlist.sinks.get(net, []):
            if instance != "<port>" and netlist.kind.get(instance) == "logic" and instance not in seen:
                seen.add(instance)
                stack += [n for p, n in netlist.instances[instance][1].items() if netlist.driver.get(n, (None,))[0] == instance]
    return seen


def fanin_gates(netlist, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if not driver or driver[0] == "<port>" or netlist.kind.get(driver[0]) != "logic" or driver[0] in seen:
            continue
        seen.add(driver[0])
        cell, pins = netlist.instances[driver[0]]
        stack += [n for p, n in pins.items() if (driver[0], p) in netlist.sinks.get(n, [])]
    return seen


def resimulate(simulator, gates_in_order, forced, forced_nets=None):
    original = simulator.values
    overlay = dict(forced_nets or {})

    def value(net):
        return overlay[net] if net in overlay else original.get(net, 0)

    for name in gates_in_order:
        cell, pins = simulator.netlist.instances[name]
        inputs, outputs = simulator.gate_function(cell)
        values = [forced[(name, pin)] if (name, pin) in forced else (value(pins[pin]) if pin in pins else 0) for pin in inputs]
        for pin, function in outputs.items():
            if pin in pins and not (forced_nets and pins[pin] in forced_nets):
                overlay[pins[pin]] = function(values, simulator.mask)
    return overlay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", default="1")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    lef = read_lef_directions(arguments.lef)
    log(f"{len(library)} Liberty cells, {len(lef)} LEF macros")

    # Read both netlists
    start = Netlist(arguments.start, library, lef)
    new = Netlist(arguments.new, library, lef)
    log(f"start {len(start.instances)} instances, new {len(new.instances)} instances")

    # Simulate both from the same random register, macro and port values
    start_sim = Simulator(start, library, PATTERNS, arguments.seed)
    new_sim = Simulator(new, library, PATTERNS, arguments.seed)
    start_sim.run()
    new_sim.run()
    start_points = endpoints(start)
    new_points = endpoints(new)
    missing = sorted(set(new_points) - set(start_points))
    if missing:
        fail(f"{len(missing)} end points of the new netlist are not in the start: {missing[:5]}")
    changed = {}
    for key, net in new_points.items():
        if new_sim.net_value(net) != start_sim.net_value(start_points[key]):
            changed[key] = new_sim.net_value(net)
    log(f"{len(changed)} of {len(new_points)} end points differ")
    for key in sorted(changed)[:40]:
        log(f"  differs: {key}")

    # Find the nets whose new value alone gives every end point in their cone the new function
    new_values = {key: new_sim.net_value(net) for key, net in new_points.items()}
    endpoint_keys = {}
    for key, net in start_points.items():
        endpoint_keys.setdefault(net, []).append(key)
    order_index = {name: index for index, name in enumerate(start_sim.order)}
    changed_nets = {start_points[key] for key in changed}
    candidates = sorted(fanin_gates(start, changed_nets), key=lambda name: order_index[name])
    log(f"{len(candidates)} gates in the fan-in of the differing end points")
    mask = start_sim.mask
    points = []
    for gate in candidates:
        cell, pins = start.instances[gate]
        outputs = [net for pin, net in pins.items() if start.driver.get(net, (None,))[0] == gate]
        if len(outputs) != 1:
            continue
        cone = sorted(fanout_gates(start, outputs), key=lambda name: order_index[name])
        cone_nets = set(outputs)
        for name in cone:
            cone_nets.update(net for pin, net in start.instances[name][1].items() if start.driver.get(net, (None,))[0] == name)
        covered = [key for net in cone_nets for key in endpoint_keys.get(net, []) if key in changed]
        if not covered:
            continue
        valid = []
        for forced_value in (0, mask):
            overlay = resimulate(start_sim, cone, {}, {outputs[0]: forced_value})
            good = mask
            for net in cone_nets:
                for key in endpoint_keys.get(net, []):
                    good &= ~(overlay[net] ^ new_values[key]) & mask
            valid.append(good)
        if valid[0] | valid[1] != mask:
            continue
        points.append({"gate": gate, "net": outputs[0], "covered": set(covered),
                       "need_low": ~valid[1] & mask, "need_high": ~valid[0] & mask})
    log(f"{len(points)} nets can take the change alone")

    # Group the points by the end points they cover; each group needs one point that can be rewired
    groups = {}
    for point in points:
        groups.setdefault(frozenset(point["covered"]), []).append(point)
    chosen = []
    rewires = []
    left = set(changed)
    for covered in sorted(groups, key=lambda item: (-len(item), min(item))):
        if not covered <= left:
            continue
        found = None
        for point in sorted(groups[covered], key=lambda item: -order_index[item["gate"]]):
            found = tie_rewire(start, start_sim, point, order_index)
            if found is not None:
                break
        if found is None:
            continue
        chosen.append(point)
        left -= covered
        log(f"change point {point['net']} (driven by {point['gate']}), {len(covered)} differing end points: "
            + ", ".join(f"{gate}/{pin} to {'tie_high' if value else 'tie_low'}" for gate, pin, value in found))
        rewires += [{"gate": gate, "pin": pin, "cell": start.instances[gate][0], "old_net": start.instances[gate][1][pin],
                     "tie": "high" if value else "low"} for gate, pin, value in found]
    if left:
        fail(f"{len(left)} differing end points have no change point that tie cells can rewire, such as {sorted(left)[:3]}")

    # Note the gates that drive nothing before the rewiring
    def unloaded_gates():
        names = set()
        for name, kind in start.kind.items():
            if kind != "logic":
                continue
            outputs = [net for pin, net in start.instances[name][1].items() if start.driver.get(net, (None,))[0] == name]
            if outputs and not any(start.sinks.get(net) for net in outputs):
                names.add(name)
        return names

    unloaded_before = unloaded_gates()

    # Check the rewired netlist at every end point
    for item in rewires:
        start.instances[item["gate"]][1][item["pin"]] = "1'b1" if item["tie"] == "high" else "1'b0"
    start.classify(library, lef)
    check = Simulator(start, library, PATTERNS, arguments.seed)
    check.run()
    wrong = [key for key, net in new_points.items() if check.net_value(start_points[key]) != new_values[key]]
    if wrong:
        fail(f"{len(wrong)} end points still differ after the rewiring, such as {wrong[:3]}")
    log(f"every one of {len(new_points)} end points matches the new netlist after {len(rewires)} rewires")

    # List the gates that drive nothing once rewired
    unloaded = sorted(unloaded_gates() - unloaded_before)
    log(f"{len(unloaded)} gates drive nothing after the rewiring ({len(unloaded_before)} drove nothing before)")

    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    result = {"differing_end_points": len(changed), "end_points": len(new_points),
              "change_points": [{"net": point["net"], "gate": point["gate"], "covered": len(point["covered"])} for point in chosen],
              "rewires": rewires, "unloaded": sorted(unloaded)}
    Path(arguments.out, "patch.json").write_text(json.dumps(result, indent=1) + "\n")
    with open(Path(arguments.out, "patch.tcl"), "w") as handle:
        handle.write("# Generated by flow/eco_patch.py. Do not edit.\n")
        handle.write("set eco_rewires {\n")
        for item in rewires:
            handle.write(f"    {{{{{item['gate']}}} {item['pin']} {{{item['old_net']}}} {item['tie']}}}\n")
        handle.write("}\n")
        handle.write("set eco_unloaded {\n")
        for name in sorted(unloaded):
            handle.write(f"    {{{name}}}\n")
        handle.write("}\n")
    log(f"wrote {arguments.out}/patch.json and patch.tcl")


def tie_rewire(netlist, simulator, point, order_index, most_pins=4):
    """Pins of the change point's fanout-free cone tied to constants, so that the point meets its care set."""
    root = point["gate"]
    cone = {root}
    grown = True
    while grown:
        grown = False
        for name in list(cone):
            cell, pins = netlist.instances[name]
            for pin, net in pins.items():
                driver = netlist.driver.get(net, (None,))[0]
                if driver in cone or driver is None or driver == "<port>" or netlist.kind.get(driver) != "logic":
                    continue
                if all(sink[0] in cone for sink in netlist.sinks.get(net, [])):
                    cone.add(driver)
                    grown = True
    gates = sorted(cone, key=lambda name: order_index[name])
    if len(gates) > 8:
        return None
    pins = [(name, pin) for name in gates for pin in simulator.gate_function(netlist.instances[name][0])[0]
            if pin in netlist.instances[name][1]]
    mask = simulator.mask
    import itertools
    for count in range(1, most_pins + 1):
        for chosen in itertools.combinations(pins, count):
            for values in itertools.product((0, 1), repeat=count):
                forced = {pin: (mask if value else 0) for pin, value in zip(chosen, values)}
                overlay = resimulate(simulator, gates, forced)
                value = overlay[point["net"]]
                if value & point["need_low"] == 0 and ~value & point["need_high"] & mask == 0:
                    return [(gate, pin, value) for (gate, pin), value in zip(chosen, values)]
    return None


if __name__ == "__main__":
    main()
