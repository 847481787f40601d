"""DEF and LEF reading for the layout checks"""

import gzip
import re
from pathlib import Path


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = read_text(path)
        self.path = str(path)
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = [(float(x) / self.units, float(y) / self.units, int(count), float(step) / self.units)
                     for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.components = {}
        for statement in section(text, "COMPONENTS").split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            self.components[match.group(1)] = {
                "master": match.group(2),
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) / self.units if placed else None,
                "y": int(placed.group(3)) / self.units if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        self.pins = {}
        for statement in section(text, "PINS").split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            body = match.group(2)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", body)
            self.pins[match.group(1)] = {
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(2)) / self.units if placed else None,
                "y": int(placed.group(3)) / self.units if placed else None,
                "direction": direction.group(1) if direction else None,
                "use": (re.search(r"\+\s+USE\s+(\S+)", body) or [None, "SIGNAL"])[1],
            }
        self.blockages = []
        for statement in section(text, "BLOCKAGES").split(";"):
            match = re.search(r"PLACEMENT(.*?)RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
            if match:
                partial = re.search(r"PARTIAL\s+([\d.]+)", match.group(1))
                self.blockages.append({
                    "box": [int(value) / self.units for value in match.groups()[1:]],
                    "density": float(partial.group(1)) if partial else 0.0,
                })
        self.nets = {}
        for statement in section(text, "NETS").split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        self.special = section(text, "SPECIALNETS") + section(text, "VIAS")


class Lef:
    """Sizes, classes and pin directions of LEF macros, and the layers of a technology LEF."""

    def __init__(self, paths):
        self.masters = {}
        self.layers = []
        for path in paths:
            text = read_text(path)
            for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
                kind = re.search(r"^\s*TYPE\s+(\w+)", match.group(2), re.M)
                self.layers.append((match.group(1), kind.group(1) if kind else None))
            for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
                body = match.group(2)
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
                kind = re.search(r"^\s*CLASS\s+(\w+(?:\s+\w+)?)\s*;", body, re.M)
                pins = {}
                for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                    direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                    use = re.search(r"USE\s+(\w+)", pin.group(2))
                    pins[pin.group(1)] = {
                        "direction": direction.group(1) if direction else "INPUT",
                        "use": use.group(1) if use else "SIGNAL",
                    }
                self.masters[match.group(1)] = {
                    "width": float(size.group(1)),
                    "height": float(size.group(2)),
                    "class": kind.group(1) if kind else "CORE",
                    "pins": pins,
                }
