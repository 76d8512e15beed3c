#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_flush_table.py    Chain table for the scan flush simulation
# ---------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_files import Unreadable, read_lefs, read_netlist
from scan_trace import trace_chains


def main():
    parser = argparse.ArgumentParser(description="Write each chain's flop count, head edge and inversion parity.")
    parser.add_argument("--netlist", required=True, help="placed or routed netlist")
    parser.add_argument("--chains", type=int, default=16, help="number of chains")
    parser.add_argument("--table", required=True, help="file for the index, flops, head edge and parity of each chain")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's cell and SRAM LEFs)")
    options = parser.parse_args()

    try:
        chains, _ = trace_chains(read_netlist(options.netlist), read_lefs(options.lef), options.chains)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL table: {type(error).__name__}: {error}")
        return 1
    broken = [chain for chain in chains if not chain.complete or not chain.flops]
    for chain in broken:
        print(f"FAIL table: chain {chain.index} ends at {chain.end}")
    if broken:
        return 1

    # The length that the bench expects follows from the flop count and
    # the head edge alone, never from a traced delay.
    with open(options.table, "w") as table:
        for chain in chains:
            table.write(f"{chain.index} {len(chain.flops)} {chain.edges[0]} {chain.inversions % 2}\n")

    falling = [(chain.index, position, flop) for chain in chains
               for position, (flop, edge) in enumerate(zip(chain.flops, chain.edges), 1) if edge == "fall"]
    for index, position, flop in falling:
        print(f"falling edge: {flop} at position {position} of chain {index}")
    print(f"{len(chains)} chains, {sum(len(chain.flops) for chain in chains)} flops, "
          f"{sum(chain.edges[0] == 'fall' for chain in chains)} headed by a falling-edge flop; table in {options.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
