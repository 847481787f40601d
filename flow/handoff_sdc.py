#!/usr/bin/env python3
# Hand-off constraints from the block's own

import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[\d.]+) \$(\w+)")
CARRIED = ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_load",
           "set_max_delay", "set_false_path", "set_multicycle_path")
# Asynchronous inputs and the clock whose edge their delay counts from
RESETS = {"core_rst_n": "core_clk", "fabric_rst_n": "fabric_clk"}
FORBIDDEN = ("source", "$", "at_mean_arrival", "mean_clock_arrival", "reference_pin", "/opt/")


def fail(message):
    print(f"handoff_sdc: FAIL {message}")
    sys.exit(1)


def read_references(path):
    references = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}: cannot read '{line}'")
        try:
            references[fields[0]] = {"pin": fields[1], "early": float(fields[2]), "late": float(fields[3])}
        except ValueError:
            fail(f"{path}: cannot read '{line}'")
    if not references:
        fail(f"{path} names no clock")
    return references


def blocks(path):
    """Split an SDC into blocks at blank lines, each a list of (comments, statement)."""
    block, comments, pending = [], [], ""
    for line in list(Path(path).read_text().splitlines()) + [""]:
        stripped = line.strip()
        if not pending and not stripped:
            if comments:
                block.append((comments, None))
            if block:
                yield block
            block, comments = [], []
            continue
        if not pending and stripped.startswith("#"):
            comments.append(stripped)
            continue
        pending = f"{pending} {stripped}".strip()
        if pending.count("{") == pending.count("}") and pending.count("[") == pending.count("]"):
            block.append((comments, pending))
            comments, pending = [], ""
    if pending:
        fail(f"{path}: statement not closed: '{pending[:60]}'")


class Generator:
    def __init__(self, slow, fast):
        self.slow = slow
        self.fast = fast
        self.ports = {}
        self.references = {}
        self.lines = []
        self.derated = False

    def expand(self, name):
        if name not in self.ports:
            fail(f"${name} is not a port collection")
        return self.ports[name]

    def process(self, path):
        for block in blocks(path):
            kept = []
            carried = []
            for comments, statement in block:
                if statement is None:
                    continue
                result = self.statement(path, statement)
                if result is None:
                    carried = []
                elif result == "record":
                    carried += comments
                else:
                    kept += carried + comments + result
                    carried = []
            if kept:
                self.lines += kept + [""]

    def statement(self, path, statement):
        command = statement.split()[0]

        # Inline the port groups and leave out the sign-off helper
        if command == "source":
            if statement.endswith("dba_ports.sdc]"):
                self.process(Path(path).parent / "dba_ports.sdc")
            elif not statement.endswith("/sdc.tcl"):
                fail(f"{path}: unexpected source '{statement}'")
            return None

        # Record port collections and clock references
        match = re.fullmatch(r"set (\w+) \[get_ports \{(.+)\}\]", statement)
        if match:
            self.ports[match.group(1)] = " ".join(match.group(2).split())
            return "record"
        match = re.fullmatch(r"set (\w+) \[concat ((?:\$\w+ ?)+)\]", statement)
        if match:
            self.ports[match.group(1)] = " ".join(self.expand(name[1:]) for name in match.group(2).split())
            return "record"
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", statement)
        if match:
            self.references[match.group(1)] = match.group(2)
            return "record"

        # Move each budget to the edge at the clock pin
        # A setup check launches on the late arrival and captures on the early one, and a hold check the reverse.
        match = DELAY.fullmatch(statement)
        if match:
            direction, reference, side, value, group = match.groups()
            if reference not in self.references:
                fail(f"{path}: ${reference} is not a clock reference")
            clock = self.references[reference]
            table = self.slow if side == "max" else self.fast
            if clock not in table:
                fail(f"no reference arrival for {clock}")
            if direction == "input":
                moved = float(value) + table[clock]["late" if side == "max" else "early"]
            else:
                moved = float(value) - table[clock]["early" if side == "max" else "late"]
            return [f"set_{direction}_delay -clock {clock} -{side} {moved:.1f} [get_ports {{{self.expand(group)}}}]"]

        # Leave the clock pins to the top's tree
        if command == "set_driving_cell":
            match = re.fullmatch(r"set_driving_cell (-lib_cell \S+ -pin \S+) \[all_inputs\]", statement)
            if not match:
                fail(f"{path}: unexpected driver '{statement}'")
            return ["# The clock pins get no driver, since the model counts from their edge and the top's tree drives them.",
                    f"set_driving_cell {match.group(1)} [all_inputs -no_clocks]"]

        # Put the block's cell derates back on the model's delay arcs alone
        if command == "set_timing_derate":
            match = re.fullmatch(r"set_timing_derate (-early|-late) ([\d.]+) -cell_delay", statement)
            if not match:
                return None
            line = f"set_timing_derate {match.group(1)} {match.group(2)} -cell_delay [get_lib_cells */dba_top]"
            if self.derated:
                return [line]
            self.derated = True
            return ["# The model's clock-to-output arcs are written without the block's derates, while its setup and",
                    "# hold arcs hold them, so the cell derates are set again on the model's delay arcs only. The net",
                    "# and SRAM derates are left out, since the model holds neither the block's wires nor its macros.",
                    line]

        # Give each bounded reset a delay of its own, so that no input is left without one
        match = re.fullmatch(r"set_max_delay \S+ -ignore_clock_latency -from \[get_ports (\w+)\]", statement)
        if match:
            port = match.group(1)
            if port not in RESETS:
                fail(f"{path}: no clock is known for the bounded input {port}")
            return [statement,
                    "# The reset counts from the clock edge, so that it has an input delay, and the bound above takes",
                    "# the place of its setup check.",
                    f"set_input_delay -clock {RESETS[port]} 0 [get_ports {port}]"]

        if command in CARRIED:
            return [re.sub(r"\$(\w+)", lambda name: "[get_ports {" + self.expand(name.group(1)) + "}]", statement)]
        fail(f"{path}: cannot carry '{statement[:60]}'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the block's own SDC of one mode")
    parser.add_argument("--slow", required=True, help="clock reference arrivals at SS, for -max")
    parser.add_argument("--fast", required=True, help="clock reference arrivals at FF, for -min")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Carry the block's constraints over
    source = Path(args.sdc)
    title = source.read_text().splitlines()[0].lstrip("#").strip()
    slow = read_references(args.slow)
    fast = read_references(args.fast)
    generator = Generator(slow, fast)
    generator.process(source)
    if not generator.references:
        fail(f"{source} sets no port budget against the clock arrival")

    # Propagate the clocks, in a block after the last one that creates or describes a clock
    clocks = [index for index, line in enumerate(generator.lines) if line.startswith(("create_clock", "set_clock_"))]
    if not clocks:
        fail(f"{source} creates no clock")
    at = generator.lines.index("", clocks[-1]) + 1
    generator.lines[at:at] = [
        "# Propagate the clocks into the model",
        "# With an ideal clock the timer takes the model's clock tree delay off the clock pin, and the",
        "# budgets below would no longer count from the edge there.",
        "set_propagated_clock [all_clocks]",
        "",
    ]

    # Write the header with the arrivals that moved the budgets
    header = [
        f"# Generated by make views from {source} and the routed block. Do not edit.",
        f"# {title}, constraints for the top",
        "",
        "# Port delays count from the clock edge at the block's clock pin, where the Liberty model's arcs start.",
        "# The block's clock insertion is inside those arcs, so each budget of the specification is moved here",
        "# by the clock arrival at the block's reference register, at SS for -max and at FF for -min.",
        "# Setup read at TT or FF, and hold read at SS or TT, is therefore moved by the difference in arrival",
        "# between the corners, which makes input checks harder and output checks easier.",
    ]
    for clock in sorted(set(generator.references.values())):
        header.append(f"#   {clock}: SS late {slow[clock]['late']:.1f} ps, early {slow[clock]['early']:.1f} ps; "
                      f"FF late {fast[clock]['late']:.1f} ps, early {fast[clock]['early']:.1f} ps")
    if not generator.derated:
        fail(f"{source} sets no cell derate")
    text = "\n".join(header + [""] + generator.lines).rstrip() + "\n"

    # Refuse anything that is not self-contained
    for line in text.splitlines():
        if line.startswith("#"):
            continue
        for word in FORBIDDEN:
            if word in line:
                fail(f"the output still holds '{word}': {line[:60]}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"handoff_sdc: wrote {args.out}, {sum(1 for line in text.splitlines() if line and not line.startswith('#'))} commands")


if __name__ == "__main__":
    main()
