#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# region_density.py    Cell density and units by floorplan region
# ---------------------------------------------------------------------------

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import LEFS, PLATFORM, Unreadable, cell_box, core_box, read_def, read_lefs  # noqa: E402
from unit_size import UNITS  # noqa: E402

HALO_UM = 2.0

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

def regions_of(layout, masters):
    """[(name, (x1, y1, x2, y2))] from the SRAM row, first match wins."""
    data, descriptor = [], None
    for name, (master, _, _, _) in layout["cells"].items():
        if master == "fakeram_256x128":
            data.append(cell_box(layout, masters, name))
        elif master == "fakeram_256x64":
            descriptor = cell_box(layout, masters, name)
    if len(data) != 8 or descriptor is None:
        raise Unreadable(f"expected 8 data SRAMs and a descriptor SRAM, found {len(data)} and {int(descriptor is not None)}")
    data.sort()
    x1, y1, x2, y2 = core_box(layout)
    row_bottom = min(box[1] for box in data) - HALO_UM
    row_top = max(box[3] for box in data)
    west_edge = descriptor[0] - HALO_UM
    pocket_edge = data[0][0] - HALO_UM
    middle = (data[3][2] + data[4][0]) / 2

    regions = [("corridor", (west_edge, row_top, x2, y2)),
               ("west", (x1, y1, west_edge, y2)),
               ("pocket", (west_edge, y1, pocket_edge, descriptor[1] - HALO_UM))]
    for pair in range(4):
        west, east = data[2 * pair], data[2 * pair + 1]
        regions.append((f"channel {pair}", (west[2], row_bottom, east[0], row_top)))
    regions += [("band west", (pocket_edge, y1, middle, row_bottom)),
                ("band east", (middle, y1, x2, row_bottom))]
    return regions


def unit_of(name):
    best, length = "unnamed", 0
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if (name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "[")) and len(prefix) > length:
                best, length = unit, len(prefix)
    return best


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cell density and units of each floorplan region of a placed DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's)")
    options = parser.parse_args()

    try:
        masters = read_lefs(options.lef or [os.path.join(PLATFORM, lef) for lef in LEFS])
        layout = read_def(options.def_file)
        regions = regions_of(layout, masters)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL read: {type(error).__name__}: {error}")
        return 1

    area = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    unplaced = 0
    for name, (master, place, _, _) in layout["cells"].items():
        kind = masters[master]["class"]
        if kind.startswith("BLOCK") or master.startswith(("FILLER", "DECAP")):
            continue
        if place is None:
            unplaced += 1
            continue
        x1, y1, x2, y2 = cell_box(layout, masters, name)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        region = next((label for label, (a, b, c, d) in regions if a <= x < c and b <= y < d), "elsewhere")
        size = (x2 - x1) * (y2 - y1)
        area[region] += size
        by_unit[region][unit_of(name)] += size

    # Density is taken over the rows of the region, which end at the SRAMs'
    # halos.
    rows = layout["rows"]
    row_height = min(abs(b[2] - a[2]) for a, b in zip(rows, rows[1:]) if b[2] != a[2])

    def row_area(box):
        x1, y1, x2, y2 = box
        total = 0.0
        for _, x, y, width in rows:
            if y1 <= y + row_height / 2 < y2:
                total += max(0.0, min(x + width, x2) - max(x, x1)) * row_height
        return total

    print(f"{'Region':<11} {'x1':>7} {'y1':>7} {'x2':>7} {'y2':>7} {'Rows':>7} {'Cells':>7} {'Density':>8}  Largest units (um2)")
    for label, box in regions + [("elsewhere", None)]:
        if label == "elsewhere" and not area[label]:
            continue
        x1, y1, x2, y2 = box or (None, None, None, None)
        size = row_area(box) if box else 0.0
        units = sorted(by_unit[label].items(), key=lambda item: -item[1])[:5]
        text = ", ".join(f"{unit} {value:.0f}" for unit, value in units)
        bounds = f"{x1:7.1f} {y1:7.1f} {x2:7.1f} {y2:7.1f}" if x1 is not None else " " * 31
        density = f"{100 * area[label] / size:7.1f}%" if size else " " * 8
        print(f"{label:<11} {bounds} {size:7.0f} {area[label]:7.0f} {density}  {text}")
    if unplaced:
        print(f"FAIL read: {unplaced} cells have no placement")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
