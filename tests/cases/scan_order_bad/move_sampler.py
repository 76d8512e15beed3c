#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# move_sampler.py    Netlist copy with the phase sampler second in its chain
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from layout_files import Unreadable, read_lefs, read_netlist
from scan_order import is_sampler
from scan_trace import trace_chains

# An escaped net name keeps the blank that ends it.
SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def instance_lines(lines, names):
    """{instance: [line numbers of its statement]} for the named instances."""
    found, current = {}, None
    for number, line in enumerate(lines):
        if current is None:
            words = line.split()
            if len(words) >= 2 and words[1].lstrip("\\") in names:
                current = words[1].lstrip("\\")
                found[current] = []
        if current is not None:
            found[current].append(number)
            if ";" in line:
                current = None
    return found


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy in which the phase sampler follows "
                                                 "the first rising-edge flop of its chain.")
    parser.add_argument("--netlist", required=True, help="placed or routed netlist")
    parser.add_argument("--output", required=True, help="edited copy")
    options = parser.parse_args()

    try:
        chains, _ = trace_chains(read_netlist(options.netlist), read_lefs(), 16)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"move: {type(error).__name__}: {error}")
        return 1
    owner = [chain for chain in chains if chain.flops and is_sampler(chain.flops[0])]
    if len(owner) != 1 or len(owner[0].flops) < 3:
        print("move: no chain of three or more flops headed by the phase sampler")
        return 1
    chain = owner[0]
    sampler, successor, after = chain.flops[:3]

    # Scan input of each of the three
    lines = open(options.netlist).read().split("\n")
    statements = instance_lines(lines, {sampler, successor, after})
    inputs = {}
    for name in (sampler, successor, after):
        hits = [(number, match) for number in statements.get(name, [])
                for match in SCAN_INPUT.finditer(lines[number])]
        if len(hits) != 1:
            print(f"move: {len(hits)} SI connections found for {name}")
            return 1
        inputs[name] = hits[0]

    # The successor takes the chain's input, the sampler the successor's
    # output and the flop after them the sampler's output.
    rewired = {successor: inputs[sampler][1][1], sampler: inputs[after][1][1], after: inputs[successor][1][1]}
    for name, net in rewired.items():
        number, match = inputs[name]
        lines[number] = lines[number][:match.start()] + f".SI({net})" + lines[number][match.end():]

    with open(options.output, "w") as copy:
        copy.write("\n".join(lines))
    print(f"{sampler} moved behind {successor} in chain {chain.index}, ahead of {after}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
