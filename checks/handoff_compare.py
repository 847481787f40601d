#!/usr/bin/env python3
# Hand-off constraint check and model read-back comparison

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
GROUPS = {
    "func": [("request", "core_clk"), ("map", "core_clk"), ("ahb", "fabric_clk")],
    "shift": [("scan_core", "core_clk"), ("scan_fabric", "fabric_clk")],
}
WARNING = re.compile(r"^(\[WARNING [A-Z]+-\d+\]|Warning:)")
SLACK = re.compile(r"^handoff_slack: (\w+) +(input|output) +\d+ ports setup (-?[\d.]+) hold (-?[\d.]+)$")


class Failure(Exception):
    pass


def sections(path):
    """Split a model session's log into its marked sections."""
    if not Path(path).exists():
        raise Failure(f"{path} is missing")
    lines = Path(path).read_text(errors="replace").splitlines()
    marks = {
        "read": ("handoff_model: reading ", "handoff_model: read "),
        "timing": ("handoff_model: timing", "handoff_model: timed"),
        "check": ("handoff_model: checking", "handoff_model: checked"),
    }
    found = {}
    for name, (start, end) in marks.items():
        starts = [index for index, line in enumerate(lines) if line.startswith(start)]
        ends = [index for index, line in enumerate(lines) if line.startswith(end)]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            raise Failure(f"{path}: the {name} section is missing or broken")
        found[name] = lines[starts[0] + 1:ends[0]]
    if not any(line == "handoff_model: done" for line in lines):
        raise Failure(f"{path}: the session did not finish")
    found["all"] = lines
    return found


def warnings(lines):
    return [line for line in lines if WARNING.match(line)]


def judge_sdc(log):
    """Fail on any warning while the constraints are read, and on any port or endpoint left unconstrained."""
    parts = sections(log)
    header = next((line for line in parts["all"] if line.startswith("handoff_model: mode ")), "")
    read = warnings(parts["read"])
    found = warnings(parts["check"])
    timing = warnings(parts["timing"])
    for line in read:
        print(f"handoff_sdc: while reading: {line}")
    for index, line in enumerate(parts["check"]):
        if WARNING.match(line):
            print(f"handoff_sdc: check_setup: {line}")
        elif line.startswith("  ") and index and (WARNING.match(parts["check"][index - 1]) or parts["check"][index - 1].startswith("  ")):
            print(f"handoff_sdc:   {line.strip()}")
    for line in timing:
        print(f"handoff_sdc: note, timing update: {line}")
    verdict = "FAIL" if read or found else "PASS"
    print(f"handoff_sdc: {header.removeprefix('handoff_model: ')}")
    print(f"handoff_sdc: {len(read)} warnings while reading, {len(found)} from check_setup, "
          f"{len(timing)} in the timing update: {verdict}")
    return verdict == "PASS"


def slacks(path):
    table = {}
    if not Path(path).exists():
        raise Failure(f"{path} is missing")
    text = Path(path).read_text(errors="replace")
    if "done" not in text.splitlines()[-1]:
        raise Failure(f"{path}: the session did not finish")
    for line in text.splitlines():
        if not line.startswith("handoff_slack:"):
            continue
        match = SLACK.match(line)
        if not match:
            raise Failure(f"{path}: cannot read '{line}'")
        group, direction, setup, hold = match.groups()
        table[group, direction] = (float(setup), float(hold))
    return table


def references(path):
    table = {}
    if not Path(path).exists():
        raise Failure(f"{path} is missing")
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        try:
            table[fields[0]] = {"early": float(fields[2]), "late": float(fields[3])}
        except (IndexError, ValueError):
            raise Failure(f"{path}: cannot read '{line}'")
    return table


def shifts(direction, clock, corner, arrivals):
    """How far the SS and FF references move each check from one made at this corner; positive is pessimistic."""
    here, slow, fast = arrivals[corner][clock], arrivals["SS"][clock], arrivals["FF"][clock]
    if direction == "input":
        return slow["late"] - here["late"], here["early"] - fast["early"]
    return here["early"] - slow["early"], fast["late"] - here["late"]


def compare(work, views, out):
    arrivals = {corner: references(Path(views) / f"clock_reference_{corner}.txt") for corner in CORNERS}
    rows = []
    notes = []
    for mode, groups in GROUPS.items():
        for corner in CORNERS:
            model_log = Path(work) / f"model_{mode}_{corner}.log"
            model = slacks(model_log)
            routed = slacks(Path(work) / f"routed_{mode}_{corner}.log")
            parts = sections(model_log)
            counts = [len(warnings(parts[name])) for name in ("read", "timing", "check")]
            codes = sorted({line.split("]")[0].strip("[") for line in warnings(parts["timing"])})
            notes.append(f"{mode} {corner}: {counts[0]} warnings while reading, {counts[1]} in the timing update"
                         f"{' (' + ', '.join(codes) + ')' if codes else ''}, {counts[2]} from check_setup")
            for group, clock in groups:
                for direction in ("input", "output"):
                    for name, table in (("model", model), ("routed", routed)):
                        if (group, direction) not in table:
                            raise Failure(f"{mode} {corner}: the {name} session has no {group} {direction}")
                    setup_shift, hold_shift = shifts(direction, clock, corner, arrivals)
                    (model_setup, model_hold), (routed_setup, routed_hold) = model[group, direction], routed[group, direction]
                    rows.append([mode, corner, group, direction,
                                 model_setup, routed_setup, setup_shift, model_setup - routed_setup + setup_shift,
                                 model_hold, routed_hold, hold_shift, model_hold - routed_hold + hold_shift])

    # Write the table
    heads = ["Mode", "Corner", "Ports", "Dir", "Setup model", "Setup routed", "Setup shift", "Setup residual",
             "Hold model", "Hold routed", "Hold shift", "Hold residual"]
    cells = [[str(value) if isinstance(value, str) else f"{value:.1f}" for value in row] for row in rows]
    widths = [max(len(head), *(len(row[index]) for row in cells)) for index, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    lines += ["  ".join(cell.rjust(width) if index > 3 else cell.ljust(width) for index, (cell, width) in enumerate(zip(row, widths)))
              for row in cells]
    lines.append(rule)
    text = "\n".join([
        "Slack in ps of the timing model under the hand-off constraints, and of the routed block under its own.",
        "Shift is how much the hand-off constraints, made at SS for setup and at FF for hold, make the check",
        "harder than references taken at this corner would. Residual is model - routed + shift.",
        "",
        *lines,
        "",
        "Timer warnings of the model sessions:",
        *[f"  {note}" for note in notes],
    ]) + "\n"
    Path(out).write_text(text)
    print(text, end="")
    print(f"handoff_compare: wrote {out}, {len(rows)} rows, largest residual "
          f"{max(abs(row[7]) for row in rows):.1f} ps setup, {max(abs(row[11]) for row in rows):.1f} ps hold")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("sdc", help="judge a model session's reading of the hand-off constraints")
    check.add_argument("--log", required=True)
    table = commands.add_parser("compare", help="compare model and routed slack per port group")
    table.add_argument("--work", required=True, help="folder of the session logs")
    table.add_argument("--views", required=True, help="folder of the clock reference files")
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "sdc":
            sys.exit(0 if judge_sdc(args.log) else 1)
        compare(args.work, args.views, args.out)
    except Failure as failure:
        print(f"handoff_{args.command}: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
