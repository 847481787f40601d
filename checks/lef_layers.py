#!/usr/bin/env python3
"""Layers and supply pins of the abstract LEF against the cut stack"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gds_layers import above, read_stack

SHAPES = ("RECT", "POLYGON", "PATH")
TOP_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO")
BARE_BLOCKS = ("PORT", "OBS", "DENSITY")


class LefError(Exception):
    pass


def tokens(text):
    """Tokens of a LEF file with their line numbers, comments dropped."""
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        line = re.sub(r'#(?=(?:[^"]*"[^"]*")*[^"]*$).*', "", line)
        found += [(token, number) for token in re.findall(r'"[^"]*"|;|[^\s;]+', line)]
    return found


def statement_end(items, start):
    """Index just past the ';' that closes the statement starting at start."""
    for index in range(start, len(items)):
        if items[index][0] == ";":
            return index + 1
    raise LefError(f"line {items[start][1]}: statement {items[start][0]} has no ';'")


def block_end(items, start, name):
    """Index just past the 'END name' that closes the block starting at start."""
    for index in range(start, len(items) - 1):
        if items[index][0] == "END" and items[index + 1][0] == name:
            return index + 2
    raise LefError(f"line {items[start - 1][1]}: no END {name}")


def read_shapes(items, start, stop, where, vias, uses):
    """Walk a PORT, OBS or DENSITY body, adding each layer statement and its shapes to uses."""
    index = start
    current = None
    while index < stop:
        token, line = items[index]
        end = statement_end(items, index)
        if end > stop + 1:
            raise LefError(f"line {line}: {token} in {where} runs past its END")
        if token == "LAYER":
            current = {"layer": items[index + 1][0], "where": where, "line": line, "shapes": 0, "rects": []}
            uses.append(current)
        elif token in SHAPES or token == "VIA":
            words = [word for word, _ in items[index + 1:end - 1] if word != "ITERATE"]
            if token == "VIA":
                name = words[-1]
                if name not in vias:
                    raise LefError(f"line {line}: {where} places via {name}, which this file does not define")
                for layer in vias[name]:
                    uses.append({"layer": layer, "where": f"{where}, via {name}", "line": line, "shapes": 1, "rects": []})
            elif current is None:
                raise LefError(f"line {line}: {where} has a {token} before any LAYER")
            else:
                current["shapes"] += 1
                if token == "RECT":
                    numbers = [float(word) for word in words if word != "MASK"][-4:]
                    current["rects"].append(numbers)
        elif token not in ("WIDTH", "CLASS"):
            raise LefError(f"line {line}: unread statement {token} in {where}")
        index = end
    return uses


def read_macro(items, start, stop, name, vias, uses, pins):
    """Walk a MACRO body: its pins, obstructions and any other layer statement."""
    index = start
    while index < stop:
        token, line = items[index]
        if token == "PIN":
            pin = items[index + 1][0]
            end = block_end(items, index + 2, pin)
            pins[pin] = {"use": "SIGNAL", "ports": []}
            inner = index + 2
            while inner < end - 2:
                word = items[inner][0]
                if word == "PORT":
                    close = next(i for i in range(inner + 1, end) if items[i][0] == "END")
                    first = len(uses)
                    read_shapes(items, inner + 1, close, f"PIN {pin} of {name}", vias, uses)
                    pins[pin]["ports"] += uses[first:]
                    inner = close + 1
                else:
                    close = statement_end(items, inner)
                    if word == "USE":
                        pins[pin]["use"] = items[inner + 1][0]
                    elif "LAYER" in [item[0] for item in items[inner:close]]:
                        raise LefError(f"line {items[inner][1]}: {word} in PIN {pin} names a layer in a way this check does not read")
                    inner = close
            index = end
        elif token in BARE_BLOCKS:
            close = next((i for i in range(index + 1, stop) if items[i][0] == "END"), None)
            if close is None:
                raise LefError(f"line {line}: {token} of {name} has no END")
            read_shapes(items, index + 1, close, f"{token} of {name}", vias, uses)
            index = close + 1
        else:
            end = statement_end(items, index)
            if "LAYER" in [item[0] for item in items[index:end]]:
                raise LefError(f"line {line}: {token} in MACRO {name} names a layer in a way this check does not read")
            index = end


def read_lef(path):
    """Via definitions, layer statements and pins of every macro in a LEF file."""
    items = tokens(Path(path).read_text())
    vias = {}
    macros = {}
    defined = []
    index = 0
    while index < len(items):
        token, line = items[index]
        if token == "END" and index + 1 < len(items) and items[index + 1][0] == "LIBRARY":
            return vias, macros, defined
        if token in TOP_BLOCKS:
            name = items[index + 1][0]
            end = block_end(items, index + 2, name)
            body = items[index + 2:end - 2]
            if token == "VIA":
                vias[name] = [body[i + 1][0] for i, (word, _) in enumerate(body) if word == "LAYER"]
                defined += [(layer, f"VIA {name}", line) for layer in vias[name]]
            elif token == "MACRO":
                macros[name] = {"uses": [], "pins": {}}
                read_macro(items, index + 2, end - 2, name, vias, macros[name]["uses"], macros[name]["pins"])
            elif token == "LAYER":
                defined.append((name, f"LAYER {name}", line))
            else:
                defined += [(body[i + 1][0], f"{token} {name}", line) for i, (word, _) in enumerate(body) if word == "LAYER"]
            index = end
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = block_end(items, index + 1, token)
        else:
            index = statement_end(items, index)
    raise LefError("no END LIBRARY")


def tech_layers(path):
    return re.findall(r"^\s*LAYER\s+(\S+)\s*$", Path(path).read_text(), re.M)


def strap_summary(rects):
    """Width, run and positions of a pin's straps on one layer, the full-length ones apart from shorter pieces."""
    straps = []
    for x1, y1, x2, y2 in rects:
        upright = (y2 - y1) >= (x2 - x1)
        width = (x2 - x1) if upright else (y2 - y1)
        length = (y2 - y1) if upright else (x2 - x1)
        centre = (x1 + x2) / 2 if upright else (y1 + y2) / 2
        run = (y1, y2) if upright else (x1, x2)
        straps.append((upright, round(width, 4), round(length, 4), round(centre, 4), run))
    longest = max(strap[2] for strap in straps)
    order = lambda strap: (strap[3], strap[4])
    full = sorted((strap for strap in straps if strap[2] > 0.99 * longest), key=order)
    short = sorted((strap for strap in straps if strap[2] <= 0.99 * longest), key=order)
    axis = "x" if full[0][0] else "y"
    widths = sorted({strap[1] for strap in straps})
    centres = [strap[3] for strap in full]
    steps = sorted({round(b - a, 4) for a, b in zip(centres, centres[1:])})
    text = f"{len(straps)} shapes {'/'.join(f'{width:g}' for width in widths)} um wide; {len(full)} full length"
    text += f" ({full[0][4][0]:g} to {full[0][4][1]:g})"
    if len(steps) == 1:
        text += f" at {axis} = {centres[0]:g} + {steps[0]:g} k, k = 0 to {len(centres) - 1}"
    else:
        text += f" at {axis} = " + ", ".join(f"{centre:g}" for centre in centres)
    if short:
        text += f"; {len(short)} shorter at {axis} = " + ", ".join(f"{strap[3]:g} ({strap[4][0]:g} to {strap[4][1]:g})" for strap in short)
    return text


def plant(source, target, layer):
    """Copy the LEF with one rectangle on the layer added to the obstructions of its first macro."""
    lines = Path(source).read_text().splitlines(keepends=True)
    shape = [f"    LAYER {layer} ;\n", "     RECT  0 0 1 1 ;\n"]
    for number, line in enumerate(lines):
        if line.strip() == "OBS":
            lines[number + 1:number + 1] = shape
            break
    else:
        macro = next(line.split()[1] for line in lines if line.startswith("MACRO "))
        number = next(i for i, line in enumerate(lines) if line.split() == ["END", macro])
        lines[number:number] = ["  OBS\n"] + shape + ["  END\n"]
    Path(target).write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Fail on any layer above the top routing layer in an abstract LEF, or on missing supply pins.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit, whose connections give the stack")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the cut stack, which must define every layer named")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--supply-layer", help="layer of the supply pins; default: the top layer")
    parser.add_argument("--plant", metavar="LAYER", help="write a copy of the LEF with one obstruction on LAYER, and check the copy")
    parser.add_argument("--copy", help="where the copy with the planted shape goes")
    args = parser.parse_args()
    supply_layer = args.supply_layer or args.top_layer

    # Find the layers above the top one in the kit's connections
    chains, numbers = read_stack(args.tech)
    forbidden = above(chains, args.top_layer)
    if args.top_layer not in numbers or not forbidden:
        print(f"lef_layers: FAIL the connections of {args.tech} give no layer above {args.top_layer}")
        return 1
    print(f"lef_layers: layers above {args.top_layer}: " + ", ".join(forbidden))
    known = tech_layers(args.tech_lef)
    if args.top_layer not in known:
        print(f"lef_layers: FAIL {args.tech_lef} defines no {args.top_layer}")
        return 1

    # For a planted fault, check a copy with one obstruction on the named layer
    lef = args.lef
    if args.plant:
        if not args.copy:
            print("lef_layers: FAIL planting needs --copy")
            return 1
        plant(args.lef, args.copy, args.plant)
        lef = args.copy
        print(f"lef_layers: wrote {lef}, a copy of {args.lef} with one rectangle on {args.plant} in the obstructions")

    # Read the abstract
    try:
        vias, macros, defined = read_lef(lef)
    except (LefError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"lef_layers: FAIL {lef} could not be read: {error}")
        return 1
    if len(macros) != 1:
        print(f"lef_layers: FAIL {lef} has {len(macros)} macros")
        return 1
    name, macro = next(iter(macros.items()))

    # Count the shapes on each layer, and refuse layers above the top one or unknown to the stack
    failed = {"above": 0, "unknown": 0}
    counts = {}
    for use in macro["uses"]:
        counts[use["layer"]] = counts.get(use["layer"], 0) + use["shapes"]
    for layer, total in sorted(counts.items(), key=lambda item: (item[0] not in known, known.index(item[0]) if item[0] in known else 0, item[0])):
        note = f", {layer} is above {args.top_layer}" if layer in forbidden else ("" if layer in known else f", {layer} is not in the cut stack")
        print(f"lef_layers: {layer} {total} shapes" + note)
    for layer, where, line in defined + [(use["layer"], use["where"], use["line"]) for use in macro["uses"]]:
        if layer in forbidden:
            failed["above"] += 1
            print(f"lef_layers: line {line}: {where} names {layer}, above {args.top_layer}")
        elif layer not in known:
            failed["unknown"] += 1
            print(f"lef_layers: line {line}: {where} names {layer}, which {Path(args.tech_lef).name} does not define")

    # Describe the supply pins on the supply layer, and require one of each kind
    kinds = {"POWER": [], "GROUND": []}
    for pin, body in sorted(macro["pins"].items()):
        if body["use"] not in kinds:
            continue
        rects = [rect for use in body["ports"] if use["layer"] == supply_layer for rect in use["rects"]]
        if rects:
            kinds[body["use"]].append(pin)
            print(f"lef_layers: {pin} ({body['use']}) on {supply_layer}: {strap_summary(rects)}")
        else:
            print(f"lef_layers: {pin} ({body['use']}) has no rectangle on {supply_layer}")
    missing = [kind for kind, found in kinds.items() if not found]

    # Report
    if failed["above"]:
        print(f"lef_layers: FAIL {failed['above']} layer statements above {args.top_layer} in {Path(lef).name}")
    if failed["unknown"]:
        print(f"lef_layers: FAIL {failed['unknown']} layer statements name layers outside the cut stack in {Path(lef).name}")
    if missing:
        print(f"lef_layers: FAIL {name} has no {' or '.join(kind.lower() for kind in missing)} pin on {supply_layer}")
    if failed["above"] or failed["unknown"] or missing:
        return 1
    supplies = ", ".join(kinds["POWER"] + kinds["GROUND"])
    print(f"lef_layers: PASS nothing above {args.top_layer} in {name} of {Path(lef).name}, and {supplies} on {supply_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
