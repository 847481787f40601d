"""Gate-level simulation helpers"""

import gzip
import os
import re
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIM_MODELS = sorted((ROOT / "sim" / "models").glob("*.v"))
SIMULATE = ROOT / "tools" / "simulate.sh"
TOP = "dba_top"


class CheckError(Exception):
    pass


class Netlist:
    """Instances of a flat netlist with their pin connections."""

    STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.exists():
            raise CheckError(f"no netlist {self.path}")
        text = self.path.read_text()
        module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
        if not module or module.group(1) != TOP:
            raise CheckError(f"{self.path} holds no module {TOP}")
        self.instances = {}
        for match in self.STATEMENT.finditer(module.group(3)):
            master, name, body = match.groups()
            if master in ("input", "output", "wire", "inout", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in self.CONNECTION.findall(body)}
            self.instances[name.lstrip("\\").strip()] = (master, pins)
        for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", module.group(3), re.M):
            self.instances[f"assign {target.strip()}"] = ("assign", {"A": source.strip(), "Y": target.strip()})
        if not self.instances:
            raise CheckError(f"no instances read from {self.path}")

    def masters(self):
        """Each master, and whether any of its instances has a connection."""
        used = {}
        for master, pins in self.instances.values():
            if master != "assign":
                used[master] = used.get(master, False) or bool(pins)
        return used


def liberty_files(vts):
    directory = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for vt in vts:
        files += [directory / f"asap7sc7p5t_{group}_{vt}_SS_nldm_211120.lib.gz" for group in ("AO", "OA", "SIMPLE")]
        files.append(directory / f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz")
        files.append(directory / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise CheckError(f"missing Liberty {missing}")
    return files


def read_liberty(path, wanted):
    """Pins, functions and flip-flop groups of the wanted cells."""
    cells = {}
    opener = gzip.open if path.suffix == ".gz" else open
    depth = 0
    cell = group = None
    with opener(path, "rt") as stream:
        for line in stream:
            text = line.strip()
            if depth == 1:
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                if match and match.group(1) in wanted:
                    cell = {"pins": {}, "ff": None, "unsupported": None}
                    cells[match.group(1)] = cell
                elif match:
                    cell = None
            elif depth == 2 and cell is not None:
                pin = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                ff = re.match(r"ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", text)
                other = re.match(r"(latch|statetable|ff_bank|latch_bank|bus|bundle)\s*\(", text)
                if pin:
                    group = cell["pins"].setdefault(pin.group(1), {})
                elif ff:
                    cell["ff"] = group = {"state": ff.group(1), "inverse": ff.group(2)}
                elif other:
                    cell["unsupported"] = other.group(1)
                    group = None
                elif text.endswith("{"):
                    group = None
            elif depth == 3 and cell is not None and group is not None:
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if attribute:
                    group[attribute.group(1)] = attribute.group(2).strip()
            depth += text.count("{") - text.count("}")
    return cells


def verilog_expression(function, cell):
    """A Liberty Boolean function as a Verilog expression, refusing what it can't read."""
    out = []
    for token in re.findall(r"\w+|\S", function):
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token in ("(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            out.append(token)
        else:
            raise CheckError(f"cell {cell}: can't read '{token}' in function \"{function}\"")
    return "".join(out)


def cell_model(name, cell):
    """A behavioural module for one cell, with no delay."""
    if cell["unsupported"]:
        raise CheckError(f"cell {name} has a {cell['unsupported']} group and no model in sim/models")
    ports = [pin for pin, info in cell["pins"].items() if info.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")
    ff = cell["ff"]
    if ff:
        for key in ("clear", "preset"):
            if key in ff:
                raise CheckError(f"cell {name} has an asynchronous {key} and no model in sim/models")
        clock = ff.get("clocked_on", "")
        edge = re.fullmatch(r"(!?)\s*(\w+)", clock)
        if not edge or "next_state" not in ff:
            raise CheckError(f"cell {name}: can't read its flip-flop (clocked_on \"{clock}\")")
        lines.append(f"  reg {ff['state']};")
        lines.append(f"  wire {ff['inverse']} = ~{ff['state']};")
        lines.append(f"  always @({'negedge' if edge.group(1) else 'posedge'} {edge.group(2)})")
        lines.append(f"    {ff['state']} <= {verilog_expression(ff['next_state'], name)};")
    for pin in ports:
        info = cell["pins"][pin]
        if info["direction"] != "output":
            continue
        if "function" not in info:
            raise CheckError(f"cell {name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(info['function'], name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def write_cell_models(netlist, target):
    """Write models from Liberty for every master that sim/models doesn't define."""
    used = netlist.masters()
    given = defined_modules(SIM_MODELS)
    wanted = {master for master in used if master not in given}
    vts = sorted({{"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)]
                  for match in (re.search(r"_ASAP7_75t_(SL|R|L)$", master) for master in wanted) if match})
    cells = {}
    for path in liberty_files(vts):
        cells.update(read_liberty(path, wanted))
    models = [f"// Cell models for gate-level simulation, written by checks/gate_sim.py from {', '.join(vts)} Liberty"]
    physical = []
    for master in sorted(wanted):
        if master in cells:
            models.append(cell_model(master, cells[master]))
        elif not used[master]:
            physical.append(master)
            models.append(f"module {master} ();\nendmodule")
        else:
            raise CheckError(f"no model for cell {master}: not in Liberty nor in sim/models")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n\n".join(models) + "\n")
    return len(wanted) - len(physical), physical


def simulate(work, top, files, arguments, log, timeout):
    """Compile and run a testbench in the simulator, returning its exit code and seconds taken."""
    listing = work / f"{top}.f"
    listing.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    command = [str(SIMULATE), str(work), top, str(listing)] + arguments
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation stopped after the time-out of {timeout} s, see {log}")
    return result.returncode, time.monotonic() - started
