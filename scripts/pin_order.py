#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_order.py    Pin order of the block from its DEF
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="List the block's pins from west to east.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not units or not section:
        sys.exit(f"FAIL pins: {options.def_file} has no units or no PINS section")
    scale = float(units[1])

    pins = []
    for entry in section[1].split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if not layer or not place or not direction:
            sys.exit(f"FAIL pins: pin {name[1]} has no layer, place or direction")
        pins.append((int(place[1]), int(place[2]), name[1], layer[1], direction[1]))

    with open(options.output, "w") as handle:
        handle.write(f"{'Order':>5}  {'Pin':<20} {'Direction':<9} {'Layer':<5} {'x (um)':>9} {'y (um)':>8}\n")
        for order, (x, y, name, layer, direction) in enumerate(sorted(pins), 1):
            handle.write(f"{order:>5}  {name:<20} {direction:<9} {layer:<5} {x / scale:>9.3f} {y / scale:>8.3f}\n")
    print(f"{len(pins)} pins listed in {options.output}")


if __name__ == "__main__":
    main()
