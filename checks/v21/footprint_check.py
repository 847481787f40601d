#!/usr/bin/env python3
"""Footprint of an abstract against a reference abstract"""

import argparse
import re
import sys
from pathlib import Path


class LefError(Exception):
    pass


def read_footprint(path):
    """Outline, and each pin's direction, use and shapes by layer, of the one MACRO in a LEF file."""
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} MACRO blocks, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise LefError(f"{path}: MACRO {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            if not line or line in ("PORT", "END") or line.startswith(("DIRECTION", "USE", "SHAPE")):
                continue
            match = re.match(r"^LAYER\s+(\S+)\s*;$", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"^RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;$", line)
            if match and layer:
                shapes.append((layer,) + tuple(round(float(value), 4) for value in match.groups()))
                continue
            raise LefError(f"{path}: pin {pin}: line not read: {line}")
        if not shapes:
            raise LefError(f"{path}: pin {pin} has no shape")
        pins[pin] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": sorted(shapes),
        }
    if not pins:
        raise LefError(f"{path}: MACRO {name} has no pins")
    return {"name": name, "size": (float(size.group(1)), float(size.group(2))), "pins": pins}


def plant_move(source, copy, pin, step):
    """Write a copy of the LEF with every shape of one pin moved along x."""
    text = Path(source).read_text()
    match = re.search(rf"^(\s*PIN\s+{re.escape(pin)}\s*$)(.*?)(^\s*END\s+{re.escape(pin)}\s*$)", text, re.M | re.S)
    if not match:
        raise LefError(f"{source}: no pin {pin} to move")

    def shift(rect):
        values = [float(value) for value in rect.groups()]
        values[0] += step
        values[2] += step
        return "RECT  " + " ".join(f"{value:g}" for value in values) + " ;"

    moved = re.sub(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", shift, match.group(2))
    Path(copy).write_text(text[:match.start(2)] + moved + text[match.end(2):])
    print(f"footprint: planted a move of {step} um on pin {pin} in {copy}")


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract's outline, pins and supply shapes with a reference.")
    parser.add_argument("--reference", required=True, help="the reference abstract")
    parser.add_argument("--lef", required=True, help="the abstract to check")
    parser.add_argument("--plant-move", metavar="PIN", help="check a copy with this pin moved instead")
    parser.add_argument("--step", type=float, default=0.864, help="the planted move along x, in um")
    parser.add_argument("--copy", help="where to write the copy with the planted move")
    args = parser.parse_args()

    try:
        lef = args.lef
        if args.plant_move:
            if not args.copy:
                raise LefError("--plant-move needs --copy")
            plant_move(args.lef, args.copy, args.plant_move, args.step)
            lef = args.copy
        reference = read_footprint(args.reference)
        checked = read_footprint(lef)
    except (LefError, OSError) as error:
        print(f"footprint: FAIL {error}")
        return 1

    # Compare the outline, the pin list and each pin's shapes
    faults = []
    if checked["size"] != reference["size"]:
        faults.append(f"outline {checked['size']} differs from {reference['size']}")
    for pin in sorted(set(reference["pins"]) - set(checked["pins"])):
        faults.append(f"pin {pin} is missing")
    for pin in sorted(set(checked["pins"]) - set(reference["pins"])):
        faults.append(f"pin {pin} is not in the reference")
    supplies = 0
    for pin in sorted(set(reference["pins"]) & set(checked["pins"])):
        want = reference["pins"][pin]
        have = checked["pins"][pin]
        if want["use"] in ("POWER", "GROUND"):
            supplies += len(want["shapes"])
        for key in ("direction", "use"):
            if have[key] != want[key]:
                faults.append(f"pin {pin}: {key} {have[key]}, reference {want[key]}")
        if have["shapes"] != want["shapes"]:
            lost = sorted(set(want["shapes"]) - set(have["shapes"]))
            new = sorted(set(have["shapes"]) - set(want["shapes"]))
            faults.append(f"pin {pin}: shapes differ, {len(lost)} only in the reference (first {lost[:1]}), "
                          f"{len(new)} only here (first {new[:1]})")

    signals = len(reference["pins"]) - sum(1 for pin in reference["pins"].values() if pin["use"] in ("POWER", "GROUND"))
    for fault in faults:
        print(f"footprint: {fault}")
    if faults:
        print(f"footprint: FAIL {len(faults)} differences from {args.reference}")
        return 1
    print(f"footprint: outline {checked['size'][0]} x {checked['size'][1]} um, {signals} signal pins and "
          f"{supplies} supply shapes equal to {args.reference}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
