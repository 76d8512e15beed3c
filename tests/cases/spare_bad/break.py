#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# break.py    DEF copy with four spare cluster faults
# ---------------------------------------------------------------------------

import argparse
import re
import sys

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_\w+$")
COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$")
ROW_HEIGHT = 270                   # DEF units, 1,000 to the micron
SOFT_BLOCKAGE = re.compile(r"PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Write a DEF copy with one spare cluster moved into the corridor, "
                                                 "one removed, one spare gate output connected and one spare "
                                                 "flop moved to a gated clock net.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF with spare clusters")
    parser.add_argument("--output", required=True, help="edited copy")
    options = parser.parse_args()

    lines = open(options.def_file).read().split("\n")
    clusters = set()
    for line in lines:
        component = COMPONENT.match(line)
        spare = component and SPARE_NAME.match(component[2])
        if spare:
            clusters.add((int(spare[1]), int(spare[2])))
    clusters = sorted(clusters)
    corridors = [tuple(int(value) for value in match.groups()) for line in lines
                 for match in [SOFT_BLOCKAGE.search(line)] if match]
    if not corridors:
        print("break: no soft blockage for the corridor")
        return 1

    # Three clusters with all four neighbours, spread along the grid
    inner = [(row, column) for row, column in clusters
             if {(row - 1, column), (row + 1, column), (row, column - 1), (row, column + 1)} <= set(clusters)]
    if len(inner) < 3:
        print("break: fewer than three spare clusters with all four neighbours")
        return 1
    moved, removed, connected = (inner[len(inner) * part // 4] for part in (1, 2, 3))
    moved_prefix, removed_prefix, connected_prefix = ("spare_%d_%d_" % key for key in (moved, removed, connected))

    # Moved cluster: its cells keep their offsets, at the corridor's middle
    # and top, clear of the SRAM halos below
    corridor = corridors[0]
    places = {int(match[4]) for line in lines for match in [COMPONENT.match(line)]
              if match and match[2].startswith(moved_prefix)}
    low_y = min(places)
    shift_x = shift_y = None
    edited, removed_count = [], 0
    for line in lines:
        match = COMPONENT.match(line)
        if match and match[2].startswith(removed_prefix):
            removed_count += 1
            continue
        if match and match[2].startswith(moved_prefix):
            if shift_x is None:
                shift_x = (corridor[0] + corridor[2]) // 2 - int(match[3])
                shift_y = corridor[3] - 4 * ROW_HEIGHT - low_y
            line = f"{match[1]}{int(match[3]) + shift_x} {int(match[4]) + shift_y}{match[5]}"
        edited.append(line)

    # The removed cluster's pins leave their nets, and nets left with no pin go.
    text = "\n".join(edited)
    text = re.sub(rf"\(\s*{re.escape(removed_prefix)}\w+\s+\w+\s*\)\s*", "", text)
    emptied = len(re.findall(r"^\s*-\s+\S+\s*(?:\+\s*USE\s+\w+\s*)?;\s*$", text, re.M))
    text = re.sub(r"^\s*-\s+\S+\s*(?:\+\s*USE\s+\w+\s*)?;\s*\n", "", text, flags=re.M)
    text = re.sub(r"^(COMPONENTS\s+)(\d+)", lambda m: f"{m[1]}{int(m[2]) - removed_count}", text, count=1, flags=re.M)
    text = re.sub(r"^(NETS\s+)(\d+)", lambda m: f"{m[1]}{int(m[2]) - emptied}", text, count=1, flags=re.M)

    # The NAND output joins the cluster's own flop clock net as a second driver.
    gate = f"{connected_prefix}nand"
    flop = f"{connected_prefix}flop"
    text, count = re.subn(rf"(\(\s*{re.escape(flop)}\s+CLK\s*\))", rf"\1 ( {gate} Y )", text, count=1)
    if count != 1 or shift_x is None or removed_count == 0:
        print(f"break: {gate} or {flop} not found")
        return 1

    # The first inner cluster's flop leaves its clock net for the output net
    # of a clock gate.
    gated_flop = "spare_%d_%d_flop" % inner[0]
    text, count = re.subn(rf"\(\s*{re.escape(gated_flop)}\s+CLK\s*\)\s*", "", text, count=1)
    gated_net = re.search(r"^\s*-\s+(\S+)(?:(?!^\s*-\s).)*?\(\s*\S+\s+GCLK\s*\)", text, re.M | re.S)
    if count != 1 or not gated_net:
        print(f"break: {gated_flop} or a clock gate's output net not found")
        return 1
    text = re.sub(r"(\(\s*\S+\s+GCLK\s*\))", rf"\1 ( {gated_flop} CLK )", text, count=1)

    with open(options.output, "w") as copy:
        copy.write(text)
    print(f"{moved_prefix[:-1]} moved into the corridor, {removed_prefix[:-1]} removed with {removed_count} cells,"
          f" {gate} Y on the clock net of {flop}, {gated_flop} CLK on gated net {gated_net[1]}")
    print(f"gated flop: {gated_flop}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
