#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_order.py    Clock edges in the stitched scan order
# ---------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_files import Unreadable, is_scan_flop, read_lefs, read_netlist
from scan_trace import trace_chains

SAMPLER = "u_phase.toggle_sample"


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def is_sampler(name):
    return name == SAMPLER or name.startswith(SAMPLER + "$")


def is_falling(master):
    return master.startswith("SDFL")


def edge_name(edge):
    return "rising" if edge == "rise" else "falling"


def late_falling(chain):
    """(position, flop, rising flop before it) of the first falling-edge flop behind a rising-edge one."""
    for position, edge in enumerate(chain.edges):
        if edge == "fall" and "rise" in chain.edges[:position]:
            before = max(i for i in range(position) if chain.edges[i] == "rise")
            return position + 1, chain.flops[position], chain.flops[before]
    return None


def check_order(report, netlist, chains, loose):
    traced = sum(len(chain.flops) for chain in chains)
    broken = [chain for chain in chains if not chain.complete]
    report.item("scan/trace", not broken and not loose,
                f"{len(chains) - len(broken)} of {len(chains)} chains from scan_in to scan_out, {traced} flops, "
                f"{len(loose)} scan flops outside them")

    # Each chain
    for chain in chains:
        head = f"head {edge_name(chain.edges[0])} edge" if chain.flops else "no flop"
        detail = f"{len(chain.flops)} flops, {head}"
        late = late_falling(chain)
        if not chain.complete:
            detail += f", ends at {chain.end}"
        if late:
            position, flop, before = late
            detail += f", falling-edge {flop} at position {position} behind rising-edge {before}"
        report.item(f"scan/chain_{chain.index}", chain.complete and not late, detail)

    # Falling-edge flops
    place = {}
    for chain in chains:
        for position, (flop, edge) in enumerate(zip(chain.flops, chain.edges), 1):
            if edge == "fall":
                place[flop] = (chain.index, position)
    falling = sorted(name for name, (master, _) in netlist.instances.items()
                     if is_scan_flop(master) and is_falling(master))
    where = [f"{name} in chain {place[name][0]} at position {place[name][1]}" if name in place
             else f"{name} outside the chains" for name in falling]
    count = "1 falling-edge scan flop" if len(falling) == 1 else f"{len(falling)} falling-edge scan flops"
    report.item("scan/falling_edge", len(falling) == 1 and is_sampler(falling[0]),
                count + (f", {', '.join(where[:4])}" if where else ""))

    # Order within the chains
    late = [(chain.index, late_falling(chain)) for chain in chains if late_falling(chain)]
    if late:
        index, (position, flop, before) = late[0]
        detail = f"a falling-edge flop behind a rising-edge one in {len(late)} of {len(chains)} chains, " \
                 f"first in chain {index}: {flop} at position {position} behind {before}"
    else:
        detail = f"no falling-edge flop behind a rising-edge one in {len(chains)} chains"
    report.item("scan/order", not late and not broken, detail + (", some chains not traced" if broken else ""))

    # Phase sampler at the head
    sampler = [name for name in falling if is_sampler(name)]
    if not sampler:
        report.item("scan/sampler_head", False, f"no falling-edge scan flop {SAMPLER} in the netlist")
    elif sampler[0] not in place:
        report.item("scan/sampler_head", False, f"{sampler[0]} is in no chain")
    else:
        index, position = place[sampler[0]]
        report.item("scan/sampler_head", position == 1, f"{sampler[0]} at position {position} of chain {index}")


def main():
    parser = argparse.ArgumentParser(description="Check that no falling-edge scan flop follows a rising-edge one.")
    parser.add_argument("--netlist", required=True, help="placed or routed netlist")
    parser.add_argument("--chains", type=int, default=16, help="number of chains")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's cell and SRAM LEFs)")
    options = parser.parse_args()

    report = Report()
    try:
        netlist = read_netlist(options.netlist)
        chains, loose = trace_chains(netlist, read_lefs(options.lef), options.chains)
        check_order(report, netlist, chains, loose)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        report.item("scan/read", False, f"{type(error).__name__}: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
