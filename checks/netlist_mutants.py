#!/usr/bin/env python3
"""Faulty netlist copies for the gate-level checks"""

import argparse
import re
import sys
from pathlib import Path

from gate_sim import CheckError, Netlist
from scan_shift import PASS_THROUGH, read_chain_list

RESET_SYNCHRONIZERS = ["u_core_reset_sync", "u_core_port_reset_sync", "u_fabric_reset_sync"]
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
INVERTING = re.compile(r"^(INV|CKINV)")


def instance_span(text, name):
    """Start and end of one instance statement in the netlist text."""
    written = "\\" + name + " " if re.search(r"[^\w]", name) else name
    match = re.search(r"^\s*\w+\s+" + re.escape(written) + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        raise CheckError(f"no instance {name} in the netlist text")
    return match.start(), match.end()


def connect(text, name, pin, net):
    """Connect one pin of one instance to another net, or leave it open with an empty net."""
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, f".{pin}({net})", text[start:end])
    if count != 1:
        raise CheckError(f"{name} has {count} pins {pin}")
    return text[:start] + statement + text[end:]


def cut_chain(text, chains, chain, position):
    flop = chains[chain][position]
    print(f"netlist_mutants: cut_chain leaves SI of {flop}, flop {position} of chain {chain}, open")
    return connect(text, flop, "SI", "")


def swap_inputs(text, first, second):
    print(f"netlist_mutants: swapped_inputs swaps scan_in[{first}] and scan_in[{second}] at their loads")
    names = {f"scan_in[{first}]": f"scan_in[{second}]", f"scan_in[{second}]": f"scan_in[{first}]"}
    text, count = re.subn(r"\(\s*(scan_in\[(?:%d|%d)\])\s*\)" % (first, second), lambda match: f"({names[match.group(1)]})", text)
    if count < 2:
        raise CheckError(f"found {count} loads of scan_in[{first}] and scan_in[{second}]")
    return text


def reset_tree(netlist):
    """Nets of the synchronized resets, each with the value it has out of reset.
    The tree runs from each synchronizer's second stage through one bypass gate, then buffers and inverters."""
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    missing = [sync for sync in RESET_SYNCHRONIZERS if f"{sync}.u_second" not in netlist.instances]
    if missing:
        raise CheckError(f"no second stage of {missing}")
    released = {}
    frontier = [(netlist.instances[f"{sync}.u_second"][1]["QN"], 1, False) for sync in RESET_SYNCHRONIZERS]
    while frontier:
        net, value, crossed = frontier.pop()
        if net in released:
            continue
        released[net] = value
        for name, pin in loads.get(net, []):
            master, pins = netlist.instances[name]
            if PASS_THROUGH.match(master):
                frontier.append((pins["Y"], value ^ bool(INVERTING.match(master)), crossed))
            elif not crossed and pins.get("Y"):
                frontier.append((pins["Y"], value, True))
    return released


def remove_reset(text, netlist, flop):
    """Tie each reset input in the flop's data cone to its released value."""
    released = reset_tree(netlist)
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    if flop not in netlist.instances:
        raise CheckError(f"no register {flop}")
    tied = []
    frontier = [(netlist.instances[flop][1]["D"], 0)]
    while frontier:
        net, depth = frontier.pop()
        name = drivers.get(net)
        if name is None or depth > 6 or netlist.instances[name][0].startswith(("SDF", "DFF")):
            continue
        for pin, source in netlist.instances[name][1].items():
            if pin in OUTPUT_PINS:
                continue
            if source in released:
                tied.append((name, pin, released[source]))
            else:
                frontier.append((source, depth + 1))
    if not tied:
        raise CheckError(f"no reset input found in the data cone of {flop}")
    for name, pin, value in tied:
        text = connect(text, name, pin, f"1'b{value}")
    print(f"netlist_mutants: no_reset ties {len(tied)} reset inputs of {flop} to their released value "
          f"({', '.join(f'{name}.{pin}' for name, pin, _ in tied)})")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write netlist copies, each with one fault that a gate-level check must find.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        text = args.netlist.read_text()
        netlist = Netlist(args.netlist)
        chains = read_chain_list(args.chains)
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "cut_chain.v").write_text(cut_chain(text, chains, 3, 1000))
        (args.out / "swapped_inputs.v").write_text(swap_inputs(text, 4, 9))
        register = "g_channel[0].u_channel.u_map_out.map_last$_DFF_P_"
        (args.out / "no_reset.v").write_text(remove_reset(text, netlist, register))
    except CheckError as error:
        print(f"netlist_mutants: ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
