#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_size.py    Synthesized cells, flops and area by unit
# ---------------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

# Instance-name prefixes of each unit, matched longest first
UNITS = [
    ("Lane decode",                  ["u_decode"]),
    ("CRC-24",                       ["u_crc"]),
    ("Compaction",                   ["u_compact"]),
    ("Packer control, descriptors",  ["u_packer"]),
    ("Packer slices (8)",            ["u_packer.g_slice"]),
    ("Reader",                       ["u_reader"]),
    ("Gearbox",                      ["u_gearbox"]),
    ("Statistics",                   ["u_stats"]),
    ("AHB-Lite",                     ["u_ahb"]),
    ("Clock, reset and test logic",  ["u_core_clock_mux", "u_fab_clock_mux", "u_core_reset",
                                      "u_fab_reset", "u_core_reset_fab", "u_fab_reset_core",
                                      "u_phase"]),
]

# Output ports of each unit, for logic that ends at a port
PORT_UNITS = [
    ("fab_",     "Gearbox"),
    ("ahb_",     "AHB-Lite"),
    ("scan_out", "Clock, reset and test logic"),
]

SHARED   = "Logic shared by two or more units"
NO_LOAD  = "Logic that drives no unit"

# Instance names that layout gives the cells it adds, and tie cells by master
LAYOUT_KINDS = [
    ("hold buffers",                 r"hold_(scan|macro|crossing|other)_\d+|port_hold.*"),
    ("repair buffers and inverters", r"rebuffer\d+|load_slew\d+|split\d+"),
    ("repair remapped logic",        r"remap\d+"),
    ("clock tree buffers",           r"clkbuf_.*|sram_clock_buffer\d*|clk_(core|fab)_balance_\d+|falling_clock_delay\d*"),
    ("port buffers",                 r"input\d+|output\d+"),
    ("scan input buffers and output gates", r"scan_in_buffer_\d+|scan_out_gate_\d+"),
    ("tie cells",                    r"TIE(HI|LO)x\d+_.*"),
]


class Failure(Exception):
    pass


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

class LibCell:
    def __init__(self):
        self.area = None
        self.pins = {}
        self.is_flop = False
        self.is_macro = False


def read_liberty(paths):
    """{cell: LibCell} with area, pin and bus directions and an ff group."""
    cells = {}
    for path in paths:
        depth = 0
        cell = pin = None
        with open_text(path) as lines:
            in_comment = False
            for line in lines:
                text = line
                if in_comment:
                    if "*/" not in text:
                        continue
                    text = text.split("*/", 1)[1]
                    in_comment = False
                text = re.sub(r"/\*.*?\*/", "", text)
                if "/*" in text:
                    text, in_comment = text.split("/*", 1)[0], True
                text = re.sub(r'"[^"]*"', '""', text) if depth > 2 else text
                words = text.strip()

                if depth == 1:
                    match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', words)
                    if match:
                        cell = cells.setdefault(match[1], LibCell())
                elif depth == 2 and cell is not None:
                    match = re.match(r"area\s*:\s*([-+0-9.eE]+)", words)
                    if match:
                        cell.area = float(match[1])
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', words)
                    if match:
                        pin = match[2]
                    if re.match(r"ff\s*\(", words):
                        cell.is_flop = True
                    if re.match(r"memory\s*\(", words):
                        cell.is_macro = True
                elif depth == 3 and cell is not None and pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)', words)
                    if match:
                        cell.pins[pin] = match[1]

                depth += text.count("{") - text.count("}")
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
        if depth != 0:
            raise Failure(f"{path}: unbalanced braces at its end")
    if not cells:
        raise Failure("no Liberty cell read")
    return cells


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

NAME        = r"(?:\\\S+(?=\s|$)|[A-Za-z_][\w$]*)"
NET         = r"(?:\\\S+(?=\s|$)|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"
DECLARATION = re.compile(rf"(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?{NAME}\s*(,\s*{NAME}\s*)*", re.S)
INSTANCE    = re.compile(rf"([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)", re.S)
CONNECTION  = re.compile(rf"\.(\w+)\s*\(\s*({NET}|\{{\s*{NET}\s*(?:,\s*{NET}\s*)*\}})?\s*\)\s*,?\s*", re.S)


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path, unparsed):
    """[(name, master, {pin: [nets]})] of the one module; unparsed statements go to the list given."""
    with open_text(path) as handle:
        text = handle.read()

    # Comments become blanks of the same lines, so line numbers hold.
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: re.sub(r"[^\n]", " ", match[0]), text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)

    instances = []
    modules = 0
    line = 1
    for statement in text.split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = statement.strip()
        if not body:
            continue
        if body.startswith("module "):
            modules += 1
            continue
        if DECLARATION.fullmatch(body):
            continue
        match = INSTANCE.fullmatch(body)
        if match:
            connections = match[3]
            pins = {}
            for found in CONNECTION.finditer(connections):
                nets = found[2] or ""
                pins[found[1]] = [plain(net) for net in nets.strip("{} \n").split(",") if net.strip()]
            rest = CONNECTION.sub("", connections).strip()
            if not rest:
                instances.append((plain(match[2]), match[1], pins))
                continue
        unparsed.append(f"line {start}: {' '.join(body.split())[:90]}")
    if modules != 1:
        unparsed.append(f"{modules} modules in {path}, where one is read")
    return instances


# ---------------------------------------------------------------------------
# Units by name and by fan-out
# ---------------------------------------------------------------------------

def unit_of_name(name, prefixes):
    for prefix, unit in prefixes:
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return unit
    return None


def unit_of_port(net):
    for prefix, unit in PORT_UNITS:
        if net.startswith(prefix):
            return unit
    return None


def assign_units(instances, cells):
    """{name: unit}: by prefix, else by the units of the named cells and ports that its fan-out reaches."""
    prefixes = sorted(((prefix, unit) for unit, names in UNITS for prefix in names),
                      key=lambda entry: -len(entry[0]))
    loads = defaultdict(list)
    outputs = {}
    named = {}
    for name, master, pins in instances:
        named[name] = unit_of_name(name, prefixes)
        outputs[name] = []
        for pin, nets in pins.items():
            for net in nets:
                if cells[master].pins[pin] == "output":
                    outputs[name].append(net)
                else:
                    loads[net].append(name)

    # Reached units of each unnamed cell, in one pass over the fan-out cones
    reached = {}
    for first in (name for name in named if named[name] is None):
        stack = [(first, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            if not expanded:
                stack.append((name, True))
                stack.extend((load, False) for net in outputs[name] for load in loads[net]
                             if named[load] is None and load not in reached)
                continue
            units = set()
            for net in outputs[name]:
                port = unit_of_port(net)
                if port:
                    units.add(port)
                for load in loads[net]:
                    if named[load] is not None:
                        units.add(named[load])
                    elif load in reached:
                        units |= reached[load]
                    else:
                        raise Failure(f"combinational loop through {name}")
            reached[name] = frozenset(units)

    assigned = {}
    for name, unit in named.items():
        if unit is not None:
            assigned[name] = unit
        elif len(reached[name]) == 1:
            assigned[name] = next(iter(reached[name]))
        else:
            assigned[name] = SHARED if reached[name] else NO_LOAD
    return assigned, named


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        cells = [str(value).ljust(width) if index == 0 else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(values, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def unit_table(instances, cells, assigned, named):
    order = [unit for unit, _ in UNITS] + [SHARED, NO_LOAD]
    count, unnamed, flops, area = Counter(), Counter(), Counter(), Counter()
    for name, master, _ in instances:
        if cells[master].is_macro:
            continue
        unit = assigned[name]
        count[unit] += 1
        unnamed[unit] += named[name] is None
        flops[unit] += cells[master].is_flop
        area[unit] += cells[master].area

    rows = [[unit, f"{count[unit]:,}", f"{unnamed[unit]:,}", f"{flops[unit]:,}", f"{area[unit]:,.1f}"]
            for unit in order if count[unit] or unit != NO_LOAD]
    rows.append(["Total", f"{sum(count.values()):,}", f"{sum(unnamed.values()):,}",
                 f"{sum(flops.values()):,}", f"{sum(area.values()):,.1f}"])
    header = ["Unit", "Cells", "Without prefix", "Flops", "Area (um2)"]
    return rst_table(header, rows)


def macro_line(instances, cells):
    macros = Counter(master for _, master, _ in instances if cells[master].is_macro)
    area = sum(cells[master].area * number for master, number in macros.items())
    listed = ", ".join(f"{number} {master}" for master, number in sorted(macros.items()))
    return f"Macros, not in the table: {listed}, {area:,.1f} um2 in Liberty"


def layout_table(synthesized, layout, cells):
    """Cells of the layout netlist that synthesis did not write, by kind of name."""
    before = {name for name, master, _ in synthesized if not cells[master].is_macro}
    after = {name: master for name, master, _ in layout if not cells[master].is_macro}
    count, area = Counter(), Counter()
    for name, master in after.items():
        if name in before:
            continue
        kind = next((kind for kind, pattern in LAYOUT_KINDS
                     if re.fullmatch(pattern, master if kind == "tie cells" else name)),
                    "other cells added in layout")
        count[kind] += 1
        area[kind] += cells[master].area
    removed = [name for name in before if name not in after]
    rows = [[kind, f"{count[kind]:,}", f"{area[kind]:,.1f}"]
            for kind in [kind for kind, _ in LAYOUT_KINDS] + ["other cells added in layout"] if count[kind]]
    rows.append(["synthesized cells removed or replaced", f"-{len(removed):,}", ""])
    rows.append(["Change from synthesis", f"{len(after) - len(before):+,}", ""])
    return rst_table(["Cells added in layout", "Cells", "Area (um2)"], rows)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count synthesized cells, flops and area by unit.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, flat")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the synthesis corner")
    parser.add_argument("--layout", help="routed netlist of the same design, for the cells added in layout")
    parser.add_argument("--output", help="file for the tables")
    options = parser.parse_args()

    failures = []
    try:
        cells = read_liberty(options.liberty)
        netlists = [("synthesized", options.netlist)] + ([("layout", options.layout)] if options.layout else [])
        read = {}
        for role, path in netlists:
            unparsed = []
            read[role] = read_netlist(path, unparsed)
            failures += [f"netlist/unparsed: {path} {entry}" for entry in unparsed]
            if not read[role]:
                failures.append(f"netlist/empty: {path} holds no instance")
            for name, master, pins in read[role]:
                if master not in cells:
                    failures.append(f"liberty/missing: {master} of {name} has no Liberty cell")
                elif cells[master].area is None:
                    failures.append(f"liberty/area: {master} has no area")
                else:
                    failures += [f"liberty/pin: {master} has no direction for pin {pin} ({name})"
                                 for pin in pins if pin not in cells[master].pins]
        if failures:
            raise Failure(f"{len(failures)} faults in the input")

        assigned, named = assign_units(read["synthesized"], cells)
        text = unit_table(read["synthesized"], cells, assigned, named)
        text += "\n\n" + macro_line(read["synthesized"], cells) + "\n"
        if "layout" in read:
            text += "\n" + layout_table(read["synthesized"], read["layout"], cells) + "\n"
    except Failure as error:
        for failure in failures[:50]:
            print(f"FAIL {failure}")
        print(f"FAIL unit_size: {error}")
        return 1

    print(text)
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
