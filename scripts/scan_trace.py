#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_trace.py    Scan chains traced through a netlist
# ---------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_files import Unreadable, is_inverter, is_repeater, is_scan_flop, read_lefs, read_netlist


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.edges = []
        self.inversions = 0
        self.end = None

    @property
    def complete(self):
        return self.end == f"scan_out[{self.index}]"

    def shift_delay(self):
        """scan_clk cycles from scan_in to scan_out, with scan_in set a quarter cycle after the rising edge
        and scan_out read just before the next one: a falling-edge flop takes the bit half a cycle later."""
        time = 0.25
        for edge in self.edges:
            if edge == "rise":
                time = math.floor(time) + 1
            else:
                time = math.floor(time - 0.5) + 1.5
        return math.floor(time)


def next_scan_inputs(netlist, drivers, loads, net):
    """{(cell, pin): inversions} of the scan inputs and scan outputs that a net reaches through repeaters."""
    reached = {}
    todo, seen = [(net, 0)], set()
    while todo:
        net, inversions = todo.pop()
        if (net, inversions) in seen:
            continue
        seen.add((net, inversions))
        for cell, pin in loads.get(net, []):
            if cell == "PORT":
                if pin.startswith("scan_out["):
                    reached.setdefault((cell, pin), set()).add(inversions)
                continue
            master, pins = netlist.instances[cell]
            if is_scan_flop(master) and pin == "SI":
                reached.setdefault((cell, pin), set()).add(inversions)
            elif is_repeater(master) and "Y" in pins:
                todo.append((pins["Y"], inversions + is_inverter(master)))
            elif scan_enabled_gate(netlist, drivers, master, pins, pin):
                todo.append((pins["Y"], inversions))
    return reached


def scan_enabled_gate(netlist, drivers, master, pins, pin):
    """True for a two-input AND whose other input is scan_en through repeaters, not inverted."""
    if not master.startswith("AND2") or pin not in ("A", "B") or "Y" not in pins:
        return False
    net, inversions = pins.get("B" if pin == "A" else "A"), 0
    while net is not None:
        cell, out = drivers.get(net, (None, None))
        if cell == "PORT":
            return out == "scan_en" and inversions % 2 == 0
        if cell is None:
            return False
        driver_master, driver_pins = netlist.instances[cell]
        if not is_repeater(driver_master):
            return False
        inversions += is_inverter(driver_master)
        net = driver_pins.get("A")
    return False


def trace_chains(netlist, masters, count):
    """Each chain from scan_in[i] through SI and QN to scan_out[i], with its inversions."""
    drivers, loads = netlist.connectivity(masters)
    chains, owner = [], {}
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = f"scan_in[{index}]"
        if drivers.get(net) != ("PORT", net):
            chain.end = f"no port {net}"
            continue
        while True:
            reached = next_scan_inputs(netlist, drivers, loads, net)
            if len(reached) != 1:
                after = chain.flops[-1] if chain.flops else net
                names = ", ".join(f"{cell}/{pin}" for cell, pin in list(reached)[:3])
                chain.end = f"{len(reached)} scan inputs after {after}" + (f" ({names})" if names else "")
                break
            (cell, pin), inversions = next(iter(reached.items()))
            if len(inversions) != 1:
                chain.end = f"both polarities at {cell}/{pin}"
                break
            chain.inversions += inversions.pop()
            if cell == "PORT":
                chain.end = pin
                break
            if cell in owner:
                chain.end = f"{cell}, already in chain {owner[cell]}"
                break
            owner[cell] = index
            master, pins = netlist.instances[cell]
            chain.flops.append(cell)
            chain.edges.append("fall" if master.startswith("SDFL") else "rise")
            # The ASAP7 scan flops have only QN, which inverts the captured bit.
            chain.inversions += 1
            net = pins.get("QN") or pins.get("Q")
            if net is None:
                chain.end = f"{cell} drives no net"
                break
    scan_flops = [name for name, (master, _) in netlist.instances.items() if is_scan_flop(master)]
    loose = [name for name in scan_flops if name not in owner]
    return chains, loose


def read_chain_report(path):
    """{chain: (clock, stated length, [flops])} from the flow's scan chain report."""
    chains, current = {}, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"chain report: {error}")
    for line in lines:
        match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
        if match:
            current = [match[2], int(match[3]), []]
            chains[int(match[1])] = current
        elif current is not None and line.startswith("  ") and line.strip():
            name = line.strip().replace("\\", "")
            if not re.fullmatch(r"scan_(in|out)\[\d+\]", name):
                current[2].append(name)
    if not chains:
        raise Unreadable(f"{path} lists no chain")
    return {index: tuple(entry) for index, entry in chains.items()}


# ---------------------------------------------------------------------------
# Chain table for the shift simulation
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their table.")
    parser.add_argument("--netlist", required=True, help="placed or routed netlist")
    parser.add_argument("--chains", type=int, default=16, help="number of chains")
    parser.add_argument("--table", required=True, help="file for the index, flops, shift cycles and parity of each chain")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's cell and SRAM LEFs)")
    options = parser.parse_args()

    try:
        chains, loose = trace_chains(read_netlist(options.netlist), read_lefs(options.lef), options.chains)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL trace: {type(error).__name__}: {error}")
        return 1
    broken = [chain for chain in chains if not chain.complete]
    for chain in broken:
        print(f"FAIL trace: chain {chain.index} ends at {chain.end}")
    if broken:
        return 1
    with open(options.table, "w") as table:
        for chain in chains:
            table.write(f"{chain.index} {len(chain.flops)} {chain.shift_delay()} {chain.inversions % 2}\n")
    print(f"{len(chains)} chains traced, {sum(len(chain.flops) for chain in chains)} flops, "
          f"{len(loose)} scan flops outside them; table in {options.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
