#!/usr/bin/env python3
"""Faulty copies of the release 2.0 netlist for the gate-level checks"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from gate_sim import CheckError, Netlist
from netlist_mutants import cut_chain, remove_reset, swap_inputs
from scan_shift import read_chain_list

# Release 2.0's map_last register has a synchronous reset in synthesis, so its name differs from release 1.x's.
LAST_REGISTER = "g_channel[0].u_channel.u_map_out.map_last$_SDFF_PP0_"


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

        # Cut chain 3 halfway, since release 2.0's chains are shorter than release 1.x's
        (args.out / "cut_chain.v").write_text(cut_chain(text, chains, 3, len(chains[3]) // 2))
        (args.out / "swapped_inputs.v").write_text(swap_inputs(text, 4, 9))
        (args.out / "no_reset.v").write_text(remove_reset(text, netlist, LAST_REGISTER))
    except CheckError as error:
        print(f"gate_mutants: ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
