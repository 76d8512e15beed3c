#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_image.py    Picture of the ECO's layout with its new cells
# ---------------------------------------------------------------------------

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# GDS layers of the kit drawn in the picture
WIRE_LAYERS = {(20, 0): "#d4d4d4", (30, 0): "#b4b4b4"}
MARKER_LAYER = (1000, 0)
MACRO_LAYER = (1001, 0)


def read_places(def_path, wanted):
    """{name: (x, y, master)} in um for the components that are wanted,
    and the die size."""
    places = {}
    units = 1000.0
    die = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            match = pattern.match(line)
            if match:
                name, master, _, x, y = match.groups()
                name = name.replace("\\", "")
                if name in wanted or master.startswith("fakeram"):
                    places[name] = (int(x) / units, int(y) / units, master)
    return places, die


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Picture of the ECO's layout")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True, help="names of the new cells, one a line")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=720)
    arguments = parser.parse_args()

    with open(arguments.cells) as handle:
        wanted = set(line.strip().replace("\\", "") for line in handle if line.strip())
    places, die = read_places(arguments.def_path, wanted)
    missing = sorted(wanted - set(places))
    if missing:
        raise SystemExit(f"error: {len(missing)} new cells not in the DEF, such as {missing[0]}")
    sizes = macro_sizes(arguments.macro_lef)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(arguments.gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # Each new cell gets a square of 3 um, which is a few pixels at this
    # size; the SRAMs, whose GDS is empty, get their outlines.
    markers = top.shapes(layout.layer(*MARKER_LAYER))
    macros = top.shapes(layout.layer(*MACRO_LAYER))
    for name, (x, y, master) in places.items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            macros.insert(db.DBox(x, y, x + width, y + height))
        else:
            markers.insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))

    view.clear_layers()
    for (layer, datatype), color in list(WIRE_LAYERS.items()) + [(MACRO_LAYER, "#606060"), (MARKER_LAYER, "#e0201b")]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0 if (layer, datatype) == MARKER_LAYER else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(0, 0, die[0], die[1]))
    height = int(arguments.width * die[1] / die[0])
    view.save_image(arguments.output, arguments.width, height)
    print(f"{len(places) - sum(1 for entry in places.values() if entry[2].startswith('fakeram'))} new cells marked in {arguments.output}")


if __name__ == "__main__":
    main()
