#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import re
import sys
from pathlib import Path

from gate_sim import ROOT, SIM_MODELS, CheckError, Netlist, simulate, write_cell_models

CHANNELS = 4
CORE_GROUPS = ["ready", "valid", "first", "last"]
CORE_NAMES = {"ready": "req{}_ready", "valid": "map{}_valid", "first": "map{}_first", "last": "map{}_last"}
FABRIC_NAMES = ["ahb_hreadyout", "ahb_hresp"]
CORE_ROW = re.compile(r"core (\d+) (reset|run) ([01xz]{4}) ([01xz]{4}) ([01xz]{4}) ([01xz]{4}) data (\d+)$")
FABRIC_ROW = re.compile(r"fabric (\d+) (reset|run) ([01xz]) ([01xz]) data (\d+)$")


def read_samples(path):
    """Each control output's values by domain cycle, with the reset phase."""
    if not path.exists():
        raise CheckError(f"the testbench wrote no {path}")
    outputs = {}
    phases = {"core": [], "fabric": []}
    data = {"core": [], "fabric": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        core = CORE_ROW.match(line)
        fabric = FABRIC_ROW.match(line)
        if core:
            phases["core"].append(core.group(2))
            for group, bits in zip(CORE_GROUPS, core.groups()[2:6]):
                for channel in range(CHANNELS):
                    outputs.setdefault((CORE_NAMES[group].format(channel), "core"), []).append(bits[CHANNELS - 1 - channel])
            data["core"].append(int(core.group(7)))
        elif fabric:
            phases["fabric"].append(fabric.group(2))
            for name, bit in zip(FABRIC_NAMES, fabric.groups()[2:4]):
                outputs.setdefault((name, "fabric"), []).append(bit)
            data["fabric"].append(int(fabric.group(5)))
        else:
            raise CheckError(f"{path}:{number}: can't read '{line}'")
    if not phases["core"] or not phases["fabric"] or "run" not in phases["core"] or "run" not in phases["fabric"]:
        raise CheckError(f"{path}: no samples after the release in one of the domains")
    return outputs, phases, data


def main():
    parser = argparse.ArgumentParser(description="Reset a netlist from an unknown start and look for unknown control outputs.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "reset_unknowns")
    parser.add_argument("--reset-cycles", type=int, default=16, help="core cycles in reset, the fabric reset a quarter as many")
    parser.add_argument("--idle-cycles", type=int, default=256, help="core cycles after both releases")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        # Write the cell models
        print(f"reset_unknowns: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist)
        modelled, physical = write_cell_models(netlist, work / "cells.v")
        print(f"reset_unknowns: {modelled} cell models from Liberty, {len(physical)} physical cells left empty {physical}", flush=True)

        # Reset and idle from an unknown start in functional mode
        print(f"reset_unknowns: {args.reset_cycles} core cycles in reset, then {args.idle_cycles} idle, log in {work / 'simulation.log'}", flush=True)
        files = SIM_MODELS + [work / "cells.v", args.netlist, ROOT / "checks" / "reset_unknowns_tb.sv"]
        plusargs = [f"+samples={work / 'samples.txt'}", f"+reset_cycles={args.reset_cycles}", f"+idle_cycles={args.idle_cycles}"]
        (work / "samples.txt").unlink(missing_ok=True)
        status, seconds = simulate(work, "reset_unknowns_tb", files, plusargs, work / "simulation.log", args.timeout)
        log = (work / "simulation.log").read_text()
        if status != 0 or "reset_unknowns_tb: idle for" not in log:
            tail = "\n".join(log.splitlines()[-15:])
            raise CheckError(f"simulation ended with exit code {status} after {seconds:.0f} s:\n{tail}")
        print(f"reset_unknowns: simulation took {seconds:.0f} s", flush=True)
        outputs, phases, data = read_samples(work / "samples.txt")
    except CheckError as error:
        print(f"reset_unknowns: ERROR {error}")
        print("reset_unknowns: FAIL, the check could not run")
        return 1

    # Judge each control output from its domain's second sample in reset to the end
    # The first sample follows a single rising edge, so a register whose reset value comes through another register gets one more edge.
    releases = {domain: phases[domain].index("run") for domain in phases}
    print(f"reset_unknowns: core reset released at core cycle {releases['core']}, fabric reset at fabric cycle {releases['fabric']}")
    print(f"reset_unknowns: {'output':<14} {'clock':<6} {'known from':>10} {'unknown':>8}  result")
    failed = []
    for (name, domain), values in outputs.items():
        unknown = [cycle for cycle, value in enumerate(values) if cycle >= 1 and value not in "01"]
        known_from = next((cycle for cycle in range(len(values)) if all(value in "01" for value in values[cycle:])), None)
        if unknown:
            first = unknown[0]
            where = "in reset" if phases[domain][first] == "reset" else f"{first - releases[domain]} after the release"
            verdict = f"FAIL, unknown in {len(unknown)} cycles, first {domain} cycle {first} ({where}), last {unknown[-1]}"
            failed.append(name)
        else:
            verdict = f"PASS, {values[-1]} at the end"
        print(f"reset_unknowns: {name:<14} {domain:<6} {'never' if known_from is None else known_from:>10} {len(unknown):>8}  {verdict}")

    # Report the data outputs, which may stay unknown while no beat or transfer is offered
    print(f"reset_unknowns: not counted: map{{c}}_data, {data['core'][-1]} of 256 bits unknown at the end; "
          f"ahb_hrdata, {data['fabric'][-1]} of 32 bits unknown at the end; scan_out, a test output")
    if failed:
        print(f"reset_unknowns: FAIL, {len(failed)} of {len(outputs)} control outputs unknown after reset: {', '.join(failed)}")
        return 1
    print(f"reset_unknowns: PASS, all {len(outputs)} control outputs known from the second cycle of reset to the end of the idle run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
