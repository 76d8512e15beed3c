#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_check.py    Spare cell clusters against the plan
# ---------------------------------------------------------------------------

import argparse
import os
import re
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_files import Unreadable, open_text, read_lefs
from scan_trace import read_chain_report

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# The plan puts 1% of the standard-cell area into spares. The share is read
# against the cells of the DEF, which grow by about a fifth from placement
# to routing, and the count moves in whole grid rows and columns, so 0.7 to
# 1.5% is accepted. 1.5% would still add under half a point of utilization.
SHARE_PCT           = (0.7, 1.5)
HALO_UM             = 2.0          # row cuts around each SRAM
GRID_TOLERANCE_UM   = 3.0          # cluster center from its grid point
WINDOW_UM           = (4.0, 0.81)  # half width and height of a grid point's window
FLOPS_PER_CLUSTER   = (1, 2)
CHAIN_FLOPS_MAX     = 1000
CLOCK_PORTS         = ("clk_core", "clk_fab")
TREE_STEPS          = 64           # cells from a spare flop back to its tree's root

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
GATE_KINDS = {
    "inverter": re.compile(r"INV"),
    "buffer":   re.compile(r"BUF"),
    "nand":     re.compile(r"NAND"),
    "nor":      re.compile(r"NOR"),
    "and_or":   re.compile(r"AOI?\d"),
    "or_and":   re.compile(r"OAI?\d"),
}


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.rows = []
        self.cells = {}
        self.blockages = []
        self.pin_nets = {}
        self.nets = {}


def statements(lines, end):
    """DEF statements of one section, as word lists, up to END <section>."""
    words = []
    for line in lines:
        if line.startswith(end):
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path, masters):
    """Rows, components with place, blockages, and every net with its ends."""
    layout = Layout()
    scale = None
    with open_text(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("ROW "):
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", line)
                if not match or scale is None:
                    raise Unreadable(f"unparsed ROW: {line.strip()}")
                site, x, y, across, step = match.groups()
                height = masters[site].height if site in masters else 0.27
                x, y = int(x) / scale, int(y) / scale
                layout.rows.append((x, y, x + int(across) * int(step) / scale, y + height))
            elif line.startswith("COMPONENTS "):
                for words in statements(lines, "END COMPONENTS"):
                    name, master = words[1].replace("\\", ""), words[2]
                    place = status = orient = None
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "COVER"):
                            status = word
                            place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                            orient = words[index + 5]
                    layout.cells[name] = (master, status, place, orient)
            elif line.startswith("BLOCKAGES "):
                for words in statements(lines, "END BLOCKAGES"):
                    if "PLACEMENT" in words and "RECT" in words:
                        numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                        layout.blockages.append(tuple(numbers[-4:]))
            elif line.startswith("NETS "):
                for words in statements(lines, "END NETS"):
                    name = words[1].replace("\\", "")
                    ends, index = [], 2
                    while index + 3 < len(words) and words[index] == "(":
                        ends.append((words[index + 1].replace("\\", ""), words[index + 2]))
                        index += 4
                    layout.nets[name] = ends
                    for end in ends:
                        layout.pin_nets[end] = name
    if scale is None or not layout.rows or not layout.cells:
        raise Unreadable(f"{path} has no UNITS, ROW or COMPONENTS")
    unknown = sorted({cell[0] for cell in layout.cells.values()} - masters.keys())
    if unknown:
        raise Unreadable(f"masters with no LEF: {', '.join(unknown[:5])}")
    return layout


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_box(layout, masters, name):
    master, _, place, _ = layout.cells[name]
    if place is None:
        return None
    return (place[0], place[1], place[0] + masters[master].width, place[1] + masters[master].height)


def keepouts(layout, masters):
    """Corridor, channels and halos, each as a list of boxes, from the SRAMs and rows."""
    core_top = max(row[3] for row in layout.rows)
    macros = sorted(box for name in layout.cells
                    if masters[layout.cells[name][0]].is_block
                    for box in [cell_box(layout, masters, name)] if box)
    if not macros:
        raise Unreadable("no SRAM placed")
    halos = [(x1 - HALO_UM, y1 - HALO_UM, x2 + HALO_UM, y2 + HALO_UM) for x1, y1, x2, y2 in macros]

    # Channels are the gaps between neighbouring SRAMs, from the halo under
    # the lower of the two up to the core's top.
    channels = []
    for west, east in zip(macros, macros[1:]):
        if west[1] < east[3] and east[1] < west[3]:
            channels.append((west[2], max(west[1], east[1]) - HALO_UM, east[0], core_top))

    # The corridor runs above the row, from the lowest SRAM top to the core's.
    corridor = [(min(box[0] for box in macros) - HALO_UM, min(box[3] for box in macros),
                 max(box[2] for box in macros) + HALO_UM, core_top)]
    return {"corridor": corridor, "channel": channels, "halo": halos, "blockage": layout.blockages}


def window_allowed(layout, zones, box):
    """True when whole rows cover the window and no keep-out touches it."""
    if any(overlaps(box, zone) for boxes in zones.values() for zone in boxes):
        return False
    inside = [row for row in layout.rows if row[1] >= box[1] - 1e-6 and row[3] <= box[3] + 1e-6]
    levels = defaultdict(list)
    for row in inside:
        levels[round(row[1], 3)].append(row)
    if not levels:
        return False
    return all(any(row[0] <= box[0] + 1e-6 and box[2] <= row[2] + 1e-6 for row in rows)
               for rows in levels.values())


def fit_axis(points):
    """Origin and pitch of x = origin + index * pitch, from the median of each index."""
    by_index = defaultdict(list)
    for index, value in points:
        by_index[index].append(value)
    medians = [(index, statistics.median(values)) for index, values in sorted(by_index.items())]
    if len(medians) < 2:
        raise Unreadable("the clusters span fewer than two grid lines in one direction")
    count = len(medians)
    mean_index = sum(index for index, _ in medians) / count
    mean_value = sum(value for _, value in medians) / count
    pitch = (sum((index - mean_index) * (value - mean_value) for index, value in medians)
             / sum((index - mean_index) ** 2 for index, _ in medians))
    return mean_value - pitch * mean_index, pitch


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} spare/{name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def listed(names, limit=4):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def kind_of(master):
    if master.startswith("TIE"):
        return "tie"
    if master.startswith("SDF"):
        return "flop"
    for kind, pattern in GATE_KINDS.items():
        if pattern.match(master):
            return kind
    return "other"


def check_clusters(report, layout, masters, clusters):
    incomplete = []
    for key, names in clusters.items():
        kinds = [kind_of(layout.cells[name][0]) for name in names]
        flops = kinds.count("flop")
        missing = [kind for kind in ("tie", *GATE_KINDS) if kind not in kinds]
        if missing or not FLOPS_PER_CLUSTER[0] <= flops <= FLOPS_PER_CLUSTER[1] or "other" in kinds:
            incomplete.append("spare_%d_%d" % key)
    cells = sum(len(names) for names in clusters.values())
    report.item("clusters", bool(clusters) and not incomplete,
                f"{len(clusters)} clusters of {cells} cells"
                + (f", without the whole recipe: {listed(incomplete)}" if incomplete else
                   ", each with tie, inverter, buffer, NAND, NOR, AO, OA and its flops"))


def check_area(report, layout, masters, spares):
    spare_area = sum(masters[layout.cells[name][0]].area for name in spares)
    cell_area = sum(masters[master].area for name, (master, _, _, _) in layout.cells.items()
                    if name not in spares and not masters[master].is_block and not masters[master].is_physical)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    report.item("area", SHARE_PCT[0] <= share <= SHARE_PCT[1],
                f"{spare_area:.1f} um2 of spares, {share:.2f}% of {cell_area:.1f} um2 of standard cells"
                f" (plan 1%, accepted {SHARE_PCT[0]} to {SHARE_PCT[1]}%)")


def check_zones(report, layout, masters, spares, zones):
    for zone in ("corridor", "channel", "halo", "blockage"):
        inside = [name for name in spares
                  if any(overlaps(cell_box(layout, masters, name), box) for box in zones[zone])]
        report.item(zone, not inside,
                    f"{len(inside)} spare cells in {zone} areas" + (f": {listed(inside)}" if inside else
                    f" ({len(zones[zone])} areas)"))


def check_spread(report, layout, masters, clusters, zones):
    centers = {}
    for key, names in clusters.items():
        boxes = [cell_box(layout, masters, name) for name in names]
        centers[key] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    x0, pitch_x = fit_axis([(key[1], center[0]) for key, center in centers.items()])
    y0, pitch_y = fit_axis([(key[0], center[1]) for key, center in centers.items()])

    off_grid = ["spare_%d_%d" % key for key, (x, y) in centers.items()
                if max(abs(x - x0 - key[1] * pitch_x), abs(y - y0 - key[0] * pitch_y)) > GRID_TOLERANCE_UM]
    worst = max(max(abs(x - x0 - key[1] * pitch_x), abs(y - y0 - key[0] * pitch_y))
                for key, (x, y) in centers.items())
    report.item("grid", not off_grid,
                f"pitch {pitch_x:.3f} x {pitch_y:.3f} um, {len(clusters)} clusters within"
                f" {worst:.2f} um of their grid points (tolerance {GRID_TOLERANCE_UM} um)"
                + (f", off the grid: {listed(off_grid)}" if off_grid else ""))

    # Every grid point whose window lies wholly in the allowed rows must
    # carry its cluster.
    core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))
    columns = range(int((core[0] - x0) // pitch_x), int((core[2] - x0) // pitch_x) + 1)
    rows = range(int((core[1] - y0) // pitch_y), int((core[3] - y0) // pitch_y) + 1)
    expected = set()
    for row in rows:
        for column in columns:
            x, y = x0 + column * pitch_x, y0 + row * pitch_y
            window = (x - WINDOW_UM[0], y - WINDOW_UM[1], x + WINDOW_UM[0], y + WINDOW_UM[1])
            if window_allowed(layout, zones, window):
                expected.add((row, column))
    on_grid = {key for key in centers if "spare_%d_%d" % key not in off_grid}
    missing = ["spare_%d_%d" % key for key in expected - on_grid]

    # The largest gap is the widest step between neighbouring clusters along
    # a grid row or column.
    gap = 0.0
    for axis, pitch in ((0, pitch_y), (1, pitch_x)):
        lines = defaultdict(list)
        for key in on_grid:
            lines[key[1 - axis]].append(key[axis])
        for indices in lines.values():
            indices.sort()
            gap = max([gap] + [(b - a) * pitch for a, b in zip(indices, indices[1:])])
    report.item("coverage", not missing,
                f"{len(expected & on_grid)} of {len(expected)} allowed grid points carry a cluster,"
                f" largest gap {gap:.1f} um" + (f", empty: {listed(missing)}" if missing else ""))


def tied(layout, masters, name, pin):
    net = layout.pin_nets.get((name, pin))
    if net is None:
        return False
    return any(masters[layout.cells[cell][0]].kind.startswith(("CORE TIELOW", "CORE TIEHIGH"))
               for cell, _ in layout.nets[net] if cell in layout.cells)


def check_connections(report, layout, masters, spares):
    open_inputs, driving, untied_data, unclocked, loose = [], [], [], [], []
    for name in spares:
        master = masters[layout.cells[name][0]]
        kind = kind_of(master.name)
        for pin, direction in master.pins.items():
            if pin in ("VDD", "VSS"):
                continue
            net = layout.pin_nets.get((name, pin))
            if kind == "flop":
                if pin == "D" and not tied(layout, masters, name, pin):
                    untied_data.append(name)
                elif pin == "CLK" and (net is None or len(layout.nets[net]) < 2):
                    unclocked.append(name)
            elif kind != "tie" and direction == "INPUT" and not tied(layout, masters, name, pin):
                open_inputs.append(f"{name}/{pin}")
            elif kind != "tie" and direction == "OUTPUT" and net is not None and len(layout.nets[net]) > 1:
                driving.append(f"{name}/{pin}")
            elif kind == "tie" and direction == "OUTPUT" and net is None:
                loose.append(name)
    gates = [name for name in spares if kind_of(layout.cells[name][0]) not in ("flop", "tie")]
    flops = [name for name in spares if kind_of(layout.cells[name][0]) == "flop"]
    report.item("gate_inputs", not open_inputs and not loose,
                f"{len(open_inputs)} inputs of {len(gates)} spare gates not on a tie cell"
                + (f": {listed(open_inputs + loose)}" if open_inputs or loose else ""))
    report.item("gate_outputs", not driving,
                f"{len(driving)} outputs of {len(gates)} spare gates connected"
                + (f": {listed(driving)}" if driving else ""))
    report.item("flop_data", not untied_data,
                f"{len(untied_data)} of {len(flops)} spare flops with D not on a tie cell"
                + (f": {listed(untied_data)}" if untied_data else ""))
    report.item("flop_clock", not unclocked,
                f"{len(unclocked)} of {len(flops)} spare flops with an open clock pin"
                + (f": {listed(unclocked)}" if unclocked else ""))


CLOCK_REPEATER = re.compile(r"(BUF|INV|HB)")


def clock_root(layout, masters, net):
    """(root, gate, ports, fault) of a clock net, traced back through buffers and inverters.

    root is the first cell that is no buffer or inverter (or PIN for a port),
    gate the clock gate met on the way (None if none), ports the clock ports
    that reach the root's inputs, and fault what stopped the trace, if anything.
    """
    seen = []
    for _ in range(TREE_STEPS):
        if net in seen:
            return None, None, [], f"clock net {net} loops"
        seen.append(net)
        ends = layout.nets.get(net)
        if ends is None:
            raise Unreadable(f"clock net {net} is not in the NETS section")
        drivers = [(cell, pin) for cell, pin in ends
                   if cell in layout.cells and masters[layout.cells[cell][0]].pins.get(pin) == "OUTPUT"]
        ports = [pin for cell, pin in ends if cell == "PIN"]
        if not drivers:
            if ports:
                return "PIN", None, ports, None
            return None, None, [], f"clock net {net} has no driver"
        if len(drivers) > 1:
            return None, None, [], f"clock net {net} has {len(drivers)} drivers"
        cell, _ = drivers[0]
        master = masters[layout.cells[cell][0]]
        if master.name.startswith("ICG"):
            return cell, cell, [], None
        if CLOCK_REPEATER.match(master.name):
            inputs = [pin for pin, direction in master.pins.items() if direction == "INPUT"]
            if len(inputs) != 1 or (cell, inputs[0]) not in layout.pin_nets:
                return None, None, [], f"clock repeater {cell} has no single connected input"
            net = layout.pin_nets[(cell, inputs[0])]
            continue
        ports = sorted({port for pin, direction in master.pins.items() if direction == "INPUT"
                        for port in [pin_port(layout, masters, cell, pin)] if port})
        return cell, None, ports, None
    return None, None, [], f"clock net {seen[0]} passes over {TREE_STEPS} repeaters"


def pin_port(layout, masters, cell, pin):
    """The port that reaches a cell's pin, through port buffers if any."""
    net = layout.pin_nets.get((cell, pin))
    for _ in range(TREE_STEPS):
        ends = layout.nets.get(net, [])
        ports = [name for end_cell, name in ends if end_cell == "PIN"]
        if ports:
            return ports[0]
        drivers = [end_cell for end_cell, end_pin in ends
                   if end_cell in layout.cells and masters[layout.cells[end_cell][0]].pins.get(end_pin) == "OUTPUT"]
        if len(drivers) != 1 or not CLOCK_REPEATER.match(layout.cells[drivers[0]][0]):
            return None
        master = masters[layout.cells[drivers[0]][0]]
        inputs = [name for name, direction in master.pins.items() if direction == "INPUT"]
        if len(inputs) != 1:
            return None
        net = layout.pin_nets.get((drivers[0], inputs[0]))
    return None


def flop_trees(layout, masters, spares):
    """{spare flop: (clock net, root cell, gate, clock port, fault)}"""
    trees = {}
    for name in spares:
        if kind_of(layout.cells[name][0]) != "flop":
            continue
        net = layout.pin_nets.get((name, "CLK"))
        if net is None:
            trees[name] = (None, None, None, None, "no clock net")
            continue
        root, gate, ports, fault = clock_root(layout, masters, net)
        clocks = [port for port in ports if port in CLOCK_PORTS]
        if not fault and not gate and len(clocks) != 1:
            fault = f"root {root} reached by {len(clocks)} functional clock ports"
        trees[name] = (net, root, gate, clocks[0] if len(clocks) == 1 and not gate else None, fault)
    return trees


def check_trees(report, trees):
    """Each spare flop on the ungated net of a functional tree: no clock gate on the way."""
    gated = [f"{name} (behind {gate})" for name, (_, _, gate, _, _) in trees.items() if gate]
    faulty = [f"{name} ({fault})" for name, (_, _, _, _, fault) in trees.items() if fault]
    counts = defaultdict(int)
    roots = set()
    for _, root, _, clock, fault in trees.values():
        if clock and not fault:
            counts[clock] += 1
            roots.add(root)
    good = sum(counts.values())
    report.item("flop_tree", bool(trees) and good == len(trees),
                f"{good} of {len(trees)} spare flops on the ungated net of their tree"
                f" ({', '.join(f'{clock} {counts[clock]}' for clock in CLOCK_PORTS)};"
                f" roots {listed(roots)})"
                + (f", behind a clock gate: {listed(gated)}" if gated else "")
                + (f", not traced to a functional clock: {listed(faulty)}" if faulty else ""))


def read_used(path, spares):
    """{spare cell: its cluster's tie net} from a change set's spare_take lines."""
    used = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "spare_take":
                if len(words) != 3:
                    raise Unreadable(f"unparsed line of {path}: {line.strip()}")
                used[words[1]] = words[2]
    if not used:
        raise Unreadable(f"{path} names no spare cell taken")
    unknown = sorted(set(used) - spares)
    if unknown:
        raise Unreadable(f"cells taken that are not spares of the layout: {listed(unknown)}")
    return used


def check_used(report, layout, masters, used):
    """Spare cells that a metal-only change took: off the tie net, every
    input driven, every output read."""
    faults = []
    for name, tie_net in used.items():
        master = masters[layout.cells[name][0]]
        kind = kind_of(master.name)
        for pin, direction in master.pins.items():
            if pin in ("VDD", "VSS"):
                continue
            net = layout.pin_nets.get((name, pin))
            if net == tie_net or (net and tied(layout, masters, name, pin)):
                faults.append(f"{name}/{pin} still on a tie net")
            elif direction == "INPUT" and (net is None or len(layout.nets[net]) < 2):
                faults.append(f"{name}/{pin} open")
            elif direction == "OUTPUT" and kind != "flop" and (net is None or len(layout.nets[net]) < 2):
                faults.append(f"{name}/{pin} drives nothing")
    counts = defaultdict(lambda: [0, 0])
    for name in layout.cells:
        if SPARE_NAME.match(name) and kind_of(layout.cells[name][0]) != "tie":
            kind = re.match(r"([A-Z0-9]+?)x", layout.cells[name][0])[1]
            counts[kind][0 if name in used else 1] += 1
    summary = ", ".join(f"{kind} {taken}/{taken + left}" for kind, (taken, left) in sorted(counts.items()))
    report.item("used", not faults,
                f"{len(used)} spare cells taken by the change, used/all by kind: {summary}"
                + (f", faults: {listed(faults)}" if faults else ""))


def check_fixed(report, layout, spares):
    loose = [name for name in spares if layout.cells[name][1] != "FIXED"]
    report.item("fixed", not loose,
                f"{len(spares) - len(loose)} of {len(spares)} spare cells FIXED"
                + (f", not: {listed(loose)}" if loose else ""))


def check_chains(report, layout, masters, spares, path):
    if not path:
        report.item("chains", False, "no chain report given (--chains)")
        return
    chains = read_chain_report(path)
    owner = {flop: index for index, (_, _, flops) in chains.items() for flop in flops}
    flops = [name for name in spares if kind_of(layout.cells[name][0]) == "flop"]
    off = [name for name in flops if name not in owner or (name, "SI") not in layout.pin_nets]
    longest = max(len(flops_of) for _, _, flops_of in chains.values())
    report.item("chains", not off and longest <= CHAIN_FLOPS_MAX,
                f"{len(flops) - len(off)} of {len(flops)} spare flops on {len({owner[name] for name in flops if name in owner})}"
                f" chains, longest chain {longest} flops (at most {CHAIN_FLOPS_MAX})"
                + (f", off the chains: {listed(off)}" if off else ""))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def write_list(path, layout, spares, trees, used):
    """One line for each spare cell, by cluster, with its lower-left corner,
    whether a change took it, and for each flop its tree, clock net and that
    tree's root."""
    def order(name):
        row, column, kind = SPARE_NAME.match(name).groups()
        return int(row), int(column), kind

    with open(path, "w") as handle:
        handle.write(f"{'Cell':<26} {'Master':<22} {'x (um)':>9} {'y (um)':>9} {'Orient':<6}"
                     f" {'State':<6} {'Tree':<9} {'Clock net':<28} Tree root\n")
        for name in sorted(spares, key=order):
            master, _, (x, y), orient = layout.cells[name]
            net, root, gate, clock, fault = trees.get(name, ("", "", None, "", None))
            root = f"gated by {gate}" if gate else (fault or root or "")
            state = "used" if name in used else "free"
            handle.write(f"{name:<26} {master:<22} {x:9.3f} {y:9.3f} {orient:<6}"
                         f" {state:<6} {clock or '':<9} {net or '':<28} {root}\n")


def main():
    parser = argparse.ArgumentParser(description="Count the spare cell clusters of a placed or routed DEF and hold them to the plan.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--chains", help="the flow's scan chain report")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's)")
    parser.add_argument("--list", help="file to write every spare cell into, with its master, site, and a flop's tree and clock net")
    parser.add_argument("--used", help="change set of a metal-only change: its spare_take lines name the spare cells it took")
    options = parser.parse_args()

    report = Report()
    try:
        masters = read_lefs(options.lef)
        layout = read_def(options.def_file, masters)
        spares = {name for name in layout.cells if SPARE_NAME.match(name)}
        clusters = defaultdict(list)
        for name in spares:
            match = SPARE_NAME.match(name)
            clusters[(int(match[1]), int(match[2]))].append(name)
        unplaced = [name for name in spares if layout.cells[name][2] is None]
        if unplaced:
            raise Unreadable(f"spare cells without a place: {listed(unplaced)}")
        check_clusters(report, layout, masters, clusters)
        if clusters:
            zones = keepouts(layout, masters)
            check_area(report, layout, masters, spares)
            check_spread(report, layout, masters, clusters, zones)
            check_zones(report, layout, masters, spares, zones)
            check_fixed(report, layout, spares)
            used = read_used(options.used, spares) if options.used else {}
            check_connections(report, layout, masters, spares - set(used))
            if used:
                check_used(report, layout, masters, used)
            trees = flop_trees(layout, masters, spares)
            check_trees(report, trees)
            check_chains(report, layout, masters, spares, options.chains)
            if options.list:
                write_list(options.list, layout, spares, trees, used)
    except (Unreadable, OSError, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
        report.item("read", False, f"{type(error).__name__}: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
