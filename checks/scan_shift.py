#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import random
import re
import sys
from pathlib import Path

from gate_sim import ROOT, SIM_MODELS, CheckError, Netlist, simulate, write_cell_models

CHAINS = 16
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV|assign$)")
SCAN_FLOP = re.compile(r"^SDFH")
MIN_COMPARED = 64


def read_chain_list(path):
    """The flow's chain list: 'chain N LENGTH NAME...' with Tcl-quoted names."""
    if not path.exists():
        raise CheckError(f"no chain list {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"chain (\d+) (\d+) (.*)$", line)
        if not match:
            raise CheckError(f"{path}:{number}: can't read the line")
        names = [re.sub(r"\\(.)", r"\1", braced or bare) for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", match.group(3))]
        if len(names) != int(match.group(2)):
            raise CheckError(f"{path}:{number}: {len(names)} names for a length of {match.group(2)}")
        chains[int(match.group(1))] = names
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def trace_chains(netlist):
    """Follow each chain from its scan input through buffers, inverters and scan flops."""
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    traced = {}
    for chain in range(CHAINS):
        flops = []
        net = f"scan_in[{chain}]"
        problem = None
        seen = set()
        while problem is None:
            frontier = [net]
            found = []
            outputs = []
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current.startswith("scan_out["):
                    outputs.append(current)
                for instance, pin in loads.get(current, []):
                    master, pins = netlist.instances[instance]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(instance)
                    elif PASS_THROUGH.match(master) and pin == "A" and pins.get("Y"):
                        frontier.append(pins["Y"])
            if len(found) + len(outputs) > 1:
                problem = f"branches after {len(flops)} flops at net {net}"
            elif outputs and outputs[0] != f"scan_out[{chain}]":
                problem = f"reaches {outputs[0]} after {len(flops)} flops"
            elif outputs:
                break
            elif not found:
                problem = f"stops after {len(flops)} flops at net {net}"
            else:
                instance = found[0]
                flops.append(instance)
                net = netlist.instances[instance][1].get("QN")
                if not net:
                    problem = f"{instance} drives nothing"
        traced[chain] = {"flops": flops, "problem": problem}
    return traced


def write_patterns(path, chains, cycles):
    """A pseudo-random bit stream for each chain, distinct between chains."""
    streams = [random.Random(chain).getrandbits(cycles) for chain in range(chains)]
    with open(path, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(streams[chain] >> cycle & 1) for chain in reversed(range(chains))) + "\n")
    return streams


def read_observed(path, cycles):
    if not path.exists():
        raise CheckError(f"the testbench wrote no {path}")
    rows = path.read_text().split()
    if len(rows) != cycles or any(not re.fullmatch(r"[01xXzZ]{%d}" % CHAINS, row) for row in rows):
        raise CheckError(f"{path}: {len(rows)} rows, {cycles} expected, or a row of another form")
    return [[row[CHAINS - 1 - chain].lower() for row in rows] for chain in range(CHAINS)]


def explain(value, chain, streams, flushed, cycles):
    """The first scan input, delay and polarity that give the output from the flush on, the chain's own input first."""
    full = (1 << cycles) - 1
    for source in [chain] + [other for other in range(CHAINS) if other != chain]:
        for inverts in (0, 1):
            for delay in range(flushed, cycles - MIN_COMPARED + 1):
                expected = ((streams[source] << delay) ^ (full if inverts else 0)) & full
                if (value ^ expected) >> delay == 0:
                    return source, delay, inverts
    return None


def judge(chain, length, streams, observed, traced, listed):
    """Measure one chain's shift and hold it to the list."""
    output = observed[chain]
    cycles = len(output)
    unknown = [cycle for cycle, bit in enumerate(output) if bit not in "01"]
    flushed = unknown[-1] + 1 if unknown else 0
    result = {"shifted": None, "inverts": None, "errors": []}
    if traced["problem"]:
        result["errors"].append(f"trace {traced['problem']}")
    elif traced["flops"] != listed:
        differ = next((index for index, (a, b) in enumerate(zip(traced["flops"], listed)) if a != b), min(len(listed), len(traced["flops"])))
        result["errors"].append(f"netlist order leaves the list at flop {differ}")
    if flushed > cycles - MIN_COMPARED:
        result["errors"].append(f"unknown at scan_out[{chain}] until cycle {flushed} of {cycles}")
        return result

    # Find the scan input, delay and polarity that explain every known output bit
    full = (1 << cycles) - 1
    value = sum(int(output[cycle]) << cycle for cycle in range(flushed, cycles))
    found = explain(value, chain, streams, flushed, cycles)
    if not found:
        window = max(length, flushed)
        wrong = bin(((value ^ ((streams[chain] << length) ^ (full if length % 2 else 0))) & full) >> window).count("1")
        result["errors"].append(f"no scan input explains the output; at the listed length {wrong} of {cycles - window} bits are wrong")
        return result
    source, delay, inverts = found
    result.update(shifted=delay, inverts=inverts)
    if source != chain:
        result["errors"].append(f"carries scan_in[{source}]")
    if delay != length:
        result["errors"].append(f"shifts {delay} cycles, listed {length}")
    if inverts != length % 2:
        result["errors"].append(f"{'inverts' if inverts else 'keeps polarity'}, where a length of {length} {'inverts' if length % 2 else 'keeps it'}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist in the simulator.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=Path, help="chain list of the flow, by default scan_chains.txt beside the netlist")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    parser.add_argument("--margin", type=int, default=256, help="cycles shifted beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if args.margin < MIN_COMPARED:
        parser.error(f"a margin under {MIN_COMPARED} cycles leaves too few bits to compare")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    chain_list = args.chains or args.netlist.parent / "scan_chains.txt"

    try:
        # Read the list and trace the chains in the netlist
        print(f"scan_shift: chain list {chain_list}", flush=True)
        listed = read_chain_list(chain_list)
        print(f"scan_shift: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist)
        traced = trace_chains(netlist)

        # Write the cell models and the patterns
        modelled, physical = write_cell_models(netlist, work / "cells.v")
        print(f"scan_shift: {modelled} cell models from Liberty, {len(physical)} physical cells left empty {physical}", flush=True)
        cycles = max(len(names) for names in listed.values()) + args.margin
        streams = write_patterns(work / "patterns.txt", CHAINS, cycles)

        # Shift with test_mode and scan_en high
        print(f"scan_shift: shifting {cycles} cycles at 100 MHz, log in {work / 'simulation.log'}", flush=True)
        files = SIM_MODELS + [work / "cells.v", args.netlist, ROOT / "checks" / "scan_shift_tb.sv"]
        plusargs = [f"+patterns={work / 'patterns.txt'}", f"+observed={work / 'observed.txt'}", f"+cycles={cycles}"]
        (work / "observed.txt").unlink(missing_ok=True)
        status, seconds = simulate(work, "scan_shift_tb", files, plusargs, work / "simulation.log", args.timeout)
        log = (work / "simulation.log").read_text()
        if status != 0 or "scan_shift_tb: shifted" not in log:
            tail = "\n".join(log.splitlines()[-15:])
            raise CheckError(f"simulation ended with exit code {status} after {seconds:.0f} s:\n{tail}")
        print(f"scan_shift: simulation took {seconds:.0f} s", flush=True)
        observed = read_observed(work / "observed.txt", cycles)
    except CheckError as error:
        print(f"scan_shift: ERROR {error}")
        print(f"0 passed, {CHAINS} failed")
        return 1

    # Report each chain
    passed = 0
    print(f"scan_shift: {'chain':>5} {'listed':>7} {'traced':>7} {'shifted':>8} {'inverts':>8}  result")
    for chain in range(CHAINS):
        length = len(listed[chain])
        result = judge(chain, length, streams, observed, traced[chain], listed[chain])
        shifted = "-" if result["shifted"] is None else str(result["shifted"])
        inverts = "-" if result["inverts"] is None else ("yes" if result["inverts"] else "no")
        verdict = "PASS" if not result["errors"] else "FAIL, " + "; ".join(result["errors"])
        print(f"scan_shift: {chain:>5} {length:>7} {len(traced[chain]['flops']):>7} {shifted:>8} {inverts:>8}  {verdict}")
        passed += not result["errors"]
    print(f"{passed} passed, {CHAINS - passed} failed")
    return 0 if passed == CHAINS else 1


if __name__ == "__main__":
    sys.exit(main())
