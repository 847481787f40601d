"""Flow settings and LEF sizes"""

import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def read_settings(path):
    """Read the plain 'set name value' lines of a Tcl settings file."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2).strip("{}")
        try:
            settings[match.group(1)] = float(value) if re.search(r"[.eE]", value) else int(value)
        except ValueError:
            settings[match.group(1)] = value
    return settings


def read_lef_masters(paths):
    """Size and class of every MACRO in the LEF files."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
            }
    return masters


def read_netlist_instances(path):
    """Master of every instance in a flat structural netlist."""
    instances = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", Path(path).read_text(), re.M):
        if match.group(1) not in keywords:
            instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


def read_netlist_ports(path):
    """Ports of the top module as (name, direction, width), in declaration order."""
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", Path(path).read_text(), re.M):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        ports.append((match.group(4), match.group(1), width))
    return ports


def snap(value, step):
    return round(round(value / step) * step, 6)


def snap_down(value, step):
    return round(int(value / step + 1e-9) * step, 6)
