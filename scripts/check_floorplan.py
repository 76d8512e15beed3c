#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py    Floorplan, pin, macro and scan targets
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

UTILIZATION_PCT     = 50
ASPECT_RATIO        = 2.0          # core width over height
ASPECT_TOLERANCE    = 0.03
UTILIZATION_TOLERANCE = 2.0      # points, for a fixed outline
PIN_LAYERS          = ("M5", "M7")
ROUTING_LAYERS      = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
DATA_SRAM           = "fakeram_256x128"
DESCRIPTOR_SRAM     = "fakeram_256x64"
DATA_SRAMS          = 8
CHANNEL_UM          = (6.0, 20.0)  # between the two SRAMs of a mirrored pair
NORTH_EDGE_UM       = 6.0          # from an SRAM's top edge to the core's
CHAINS              = 16
CHAIN_FLOPS_MAX     = 1000

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
]


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------

def bits(name, first, last):
    return [f"{name}[{i}]" for i in range(first, last + 1)]


def pin_order():
    order = ["rx_valid"]
    for lane in range(8):
        order += bits("rx_data", 64 * lane, 64 * lane + 63)
        order.append(f"rx_ctrl[{lane}]")

    order += ["clk_core", "clk_fab", "rst_core_n", "rst_fab_n"]

    order.append("fab_ready")
    for segment in range(16):
        order += bits("fab_data", 64 * segment, 64 * segment + 63)
        order += [f"fab_{name}[{segment}]" for name in ("valid", "sop", "eop", "err")]
        order += bits("fab_empty", 3 * segment, 3 * segment + 2)
        order += bits("fab_chan", 8 * segment, 8 * segment + 7)

    order.append("ahb_hsel")
    order += bits("ahb_haddr", 0, 11)
    order += bits("ahb_htrans", 0, 1)
    order.append("ahb_hwrite")
    order += bits("ahb_hsize", 0, 2)
    order += bits("ahb_hburst", 0, 2)
    order += bits("ahb_hprot", 0, 3)
    order += ["ahb_hmastlock", "ahb_hready"]
    order += bits("ahb_hwdata", 0, 31)
    order += bits("ahb_hrdata", 0, 31)
    order += ["ahb_hreadyout", "ahb_hresp"]

    order += ["scan_clk", "test_mode", "scan_en"]
    order += bits("scan_in", 0, 15)
    order += bits("scan_out", 0, 15)
    return order


# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

def read_config(path):
    """Make variables as written: NAME = VALUE, with export, override and continued lines."""
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match[1]] = match[2].strip()
    return settings


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lefs(paths):
    """{master: {"class", "size", "pins": {pin: (direction, [rects])}}}."""
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable(f"LEF {path} is missing")
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"class": "", "size": (0.0, 0.0), "pins": {}})
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = [None, []]
                master["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin[0] = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin[1].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in master["pins"]:
                    pin = None
                elif words[1] in masters:
                    master = None
    return masters


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def sections(text):
    """{SECTION: [statement words]} for the sections that end in END SECTION."""
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
        found[name] = [statement.split() for statement in match[1].split(";") if statement.strip()] if match else None
    return found


def transform(rect, orient, width, height):
    """A rectangle of a master, in the master's placed frame."""
    x1, y1, x2, y2 = rect
    corners = {
        "N":  lambda x, y: (x, y),
        "FN": lambda x, y: (width - x, y),
        "S":  lambda x, y: (width - x, height - y),
        "FS": lambda x, y: (x, height - y),
    }
    if orient not in corners:
        return None
    ax, ay = corners[orient](x1, y1)
    bx, by = corners[orient](x2, y2)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_def(path):
    if not os.path.exists(path):
        raise Unreadable(f"DEF {path} is missing")
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units[1])
    layout = {"die": tuple(int(value) / scale for value in die.groups())}

    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise Unreadable(f"{path} has no ROW")
    layout["rows"] = [(site, int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
                      for site, x, y, count, _, step, _ in rows]

    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if parts[name] is None:
            raise Unreadable(f"{path} has no {name} section")

    layout["cells"] = {}
    for words in parts["COMPONENTS"]:
        if words[0] != "-":
            raise Unreadable(f"unparsed component: {' '.join(words[:6])}")
        name, master = words[1].replace("\\", ""), words[2]
        place, orient, halo = None, None, None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[i + 2]) / scale, int(words[i + 3]) / scale)
                orient = words[i + 5]
            elif word == "HALO":
                offset = i + 2 if words[i + 1] == "SOFT" else i + 1
                halo = tuple(int(value) / scale for value in words[offset:offset + 4])
        layout["cells"][name] = (master, place, orient, halo)

    layout["pins"] = {}
    for words in parts["PINS"]:
        name = words[1].replace("\\", "")
        layers, place, orient, direction = [], None, "N", None
        for i, word in enumerate(words):
            if word == "DIRECTION":
                direction = words[i + 1]
            elif word == "LAYER":
                rect = [int(words[j]) / scale for j in (i + 3, i + 4, i + 7, i + 8)]
                layers.append((words[i + 1], rect))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[i + 2]) / scale, int(words[i + 3]) / scale)
                orient = words[i + 5]
        layout["pins"][name] = (layers, place, orient, direction)

    layout["nets"], layout["routed_layers"] = {}, set()
    for words in parts["NETS"]:
        name = words[1].replace("\\", "")
        ends, i = [], 2
        while i < len(words) and words[i] == "(":
            ends.append((words[i + 1].replace("\\", ""), words[i + 2]))
            i += 4
        layout["nets"][name] = ends
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and j + 1 < len(words):
                layout["routed_layers"].add(words[j + 1])
    return layout


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def core_box(layout):
    rows = layout["rows"]
    height = rows[0][2] if len(rows) == 1 else min(abs(b[2] - a[2]) for a, b in zip(rows, rows[1:]) if b[2] != a[2])
    return (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] for row in rows), max(row[2] for row in rows) + height)


def cell_box(layout, masters, name):
    master, place, orient, _ = layout["cells"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[0], place[1], place[0] + width, place[1] + height


def netlist_area(path, masters):
    """Cell and macro area of a gate-level netlist, from the LEF sizes."""
    if not path or not os.path.exists(path):
        raise Unreadable(f"netlist {path} is missing, and a fixed outline is judged against it")
    area, count = 0.0, 0
    for match in re.finditer(r"^\s*(\S+)\s+(?:\\\S+|\S+)\s*\(", open(path).read(), re.M):
        master = masters.get(match[1])
        if master:
            width, height = master["size"]
            area += width * height
            count += 1
    if not count:
        raise Unreadable(f"{path} holds no cell of the libraries")
    return area


def check_utilization(report, layout, masters, settings, netlist=None, target=UTILIZATION_PCT):
    fixed = settings.get("CORE_AREA", "").split()
    x1, y1, x2, y2 = core_box(layout)
    if fixed:
        want = [float(value) for value in fixed]
        area = netlist_area(netlist, masters)
        share = 100 * area / ((want[2] - want[0]) * (want[3] - want[1]))
        matches = all(abs(a - b) <= 0.3 for a, b in zip(want, (x1, y1, x2, y2)))
        report.item("utilization/setting", matches and abs(share - target) <= UTILIZATION_TOLERANCE,
                    f"CORE_AREA = {' '.join(fixed)}, rows {'match' if matches else 'differ'}; "
                    f"synthesized cells and macros {area:.0f} um2, {share:.1f}% of it (target {target:g})")
    else:
        value = settings.get("CORE_UTILIZATION")
        report.item("utilization/setting", value is not None and float(value) == target,
                    f"CORE_UTILIZATION = {value} (target {target:g})")

    x1, y1, x2, y2 = core_box(layout)
    ratio = (x2 - x1) / (y2 - y1)
    report.item("utilization/outline", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                f"core {x2 - x1:.2f} x {y2 - y1:.2f} um, width over height {ratio:.3f} (target {ASPECT_RATIO:g})")

    area = 0.0
    for name, (master, _, _, _) in layout["cells"].items():
        kind = masters[master]["class"]
        if "SPACER" in kind or "DECAP" in kind or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = masters[master]["size"]
        area += width * height
    print(f"note: placed utilization {100 * area / ((x2 - x1) * (y2 - y1)):.1f}% of the core, taps and macros included")


def macros_of(layout, masters):
    return {name: cell for name, cell in layout["cells"].items() if masters[cell[0]]["class"].startswith("BLOCK")}


def check_keepouts(report, layout, masters, settings):
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    setting = [float(value) for value in halo] if len(halo) == 2 else None
    report.item("keepouts/setting", bool(setting) and min(setting) > 0, f"MACRO_PLACE_HALO = {' '.join(halo) or 'unset'}")
    if not setting:
        return

    macros = macros_of(layout, masters)
    grown = {}
    for name, (_, _, _, own) in macros.items():
        x1, y1, x2, y2 = cell_box(layout, masters, name)
        left, bottom, right, top = own if own else (setting[0], setting[1], setting[0], setting[1])
        grown[name] = (x1 - left, y1 - bottom, x2 + right, y2 + top)

    inside = []
    for name, (master, place, _, _) in layout["cells"].items():
        if name in macros or place is None or master.startswith(("FILLER", "DECAP")):
            continue
        x1, y1, x2, y2 = cell_box(layout, masters, name)
        for macro, (a1, b1, a2, b2) in grown.items():
            if x1 < a2 and x2 > a1 and y1 < b2 and y2 > b1:
                inside.append(f"{name} at {macro}")
    report.item("keepouts/cells", not inside,
                f"{len(inside)} cells inside a macro keep-out" + (f", e.g. {', '.join(inside[:3])}" if inside else ""))


def check_pins(report, layout):
    order = pin_order()
    pins = layout["pins"]
    missing = [name for name in order if name not in pins]
    extra = [name for name in pins if name not in set(order) and not re.match(r"(VDD|VSS)", name)]
    report.item("pins/ports", not missing and not extra,
                f"{len(order)} ports expected, {len(missing)} missing, {len(extra)} unknown"
                + (f", e.g. {', '.join((missing + extra)[:3])}" if missing or extra else ""))

    south, layers, places = [], [], []
    die_y = layout["die"][1]
    for index, name in enumerate(name for name in order if name in pins):
        shapes, place, orient, _ = pins[name]
        if not shapes or place is None:
            south.append(f"{name} unplaced")
            continue
        layer, rect = shapes[0]
        box = transform(rect, orient, 0, 0)
        if box is None or abs(place[1] + box[1] - die_y) > 1e-6:
            south.append(name)
        if layer != PIN_LAYERS[index % 2]:
            layers.append(f"{name} on {layer}")
        places.append((name, place[0]))

    report.item("pins/south_edge", not south, f"{len(south)} pins off the south edge" + (f", e.g. {', '.join(south[:3])}" if south else ""))
    report.item("pins/layers", not layers,
                f"{len(layers)} pins break the M5, M7 alternation" + (f", e.g. {', '.join(layers[:3])}" if layers else ""))
    swapped = [f"{a} and {b}" for (a, x), (b, y) in zip(places, places[1:]) if y <= x]
    report.item("pins/order", not swapped and not missing,
                f"{len(swapped)} neighbors out of order from the west" + (f", e.g. {', '.join(swapped[:3])}" if swapped else ""))


def pins_face(masters, master, orient):
    """The side that the master's signal pins face once placed: west or east."""
    width, height = masters[master]["size"]
    xs = []
    for direction, rects in masters[master]["pins"].values():
        for rect in rects:
            box = transform(rect, orient, width, height)
            if box:
                xs.append((box[0] + box[2]) / 2)
    if not xs:
        return None
    middle = sum(xs) / len(xs)
    return "west" if middle < width / 2 else "east"


def check_macros(report, layout, masters):
    macros = macros_of(layout, masters)
    data = sorted((name for name, cell in macros.items() if cell[0] == DATA_SRAM), key=lambda name: macros[name][1][0])
    descriptor = [name for name, cell in macros.items() if cell[0] == DESCRIPTOR_SRAM]
    report.item("macros/count", len(data) == DATA_SRAMS and len(descriptor) == 1 and len(macros) == DATA_SRAMS + 1,
                f"{len(data)} {DATA_SRAM}, {len(descriptor)} {DESCRIPTOR_SRAM}, {len(macros)} macros in all")

    upright = [f"{name} {cell[2]}" for name, cell in macros.items() if cell[2] not in ("N", "FN")]
    report.item("macros/upright", not upright, "every macro N or FN" if not upright else f"turned: {', '.join(upright)}")

    top = core_box(layout)[3]
    low = [name for name in macros if top - cell_box(layout, masters, name)[3] > NORTH_EDGE_UM]
    report.item("macros/north_row", not low, f"{len(low)} macros more than {NORTH_EDGE_UM:g} um below the core's north edge"
                + (f": {', '.join(low)}" if low else ""))

    faults = []
    for left, right in zip(data[0::2], data[1::2]):
        facing = (pins_face(masters, DATA_SRAM, macros[left][2]), pins_face(masters, DATA_SRAM, macros[right][2]))
        channel = cell_box(layout, masters, right)[0] - cell_box(layout, masters, left)[2]
        if facing != ("east", "west"):
            faults.append(f"{left} and {right} face {facing[0]} and {facing[1]}")
        elif not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
            faults.append(f"{left} and {right} share a {channel:.2f} um channel")
    report.item("macros/mirrored_pairs", len(data) == DATA_SRAMS and not faults,
                f"{len(data) // 2} pairs with pins facing a channel of {CHANNEL_UM[0]:g} to {CHANNEL_UM[1]:g} um"
                + (f"; {'; '.join(faults)}" if faults else ""))

    if descriptor and data:
        west = cell_box(layout, masters, descriptor[0])[2] <= min(cell_box(layout, masters, name)[0] for name in data)
        report.item("macros/descriptor_west", west, f"{descriptor[0]} {'closes' if west else 'does not close'} the row at its west end")


# ---------------------------------------------------------------------------
# Scan chains and clock trees
# ---------------------------------------------------------------------------

def is_scan_flop(master):
    return master.startswith("SDF")


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def is_repeater(master):
    return master.startswith(("BUF", "INV", "HB", "CKINV"))


def connectivity(layout, masters):
    """Drivers and loads of each net, and the nets of each cell's pins."""
    driver, loads, pins_of = {}, defaultdict(list), defaultdict(dict)
    for net, ends in layout["nets"].items():
        for cell, pin in ends:
            if cell == "PIN":
                # An input port drives its net, and an output port loads it.
                way = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(layout["pins"].get(pin, [None] * 4)[3])
            elif cell in layout["cells"]:
                master = layout["cells"][cell][0]
                way = masters[master]["pins"].get(pin, [None])[0]
                pins_of[cell][pin] = net
            else:
                raise Unreadable(f"net {net} names {cell}, which is no component")
            if way == "OUTPUT":
                driver[net] = (cell, pin)
            elif way == "INPUT":
                loads[net].append((cell, pin))
    return driver, loads, pins_of


def ports_behind(layout, driver, pins_of, cell):
    """The clock ports that reach a cell's inputs through buffers, as labels for its tree."""
    found = []
    for pin, net in pins_of[cell].items():
        while net is not None and driver.get(net, ("", ""))[0] != cell:
            head, out = driver.get(net, (None, None))
            if head == "PIN":
                if out.startswith(("clk_", "scan_clk")):
                    found.append(out)
                break
            if head is None or not is_repeater(layout["cells"][head][0]):
                break
            net = pins_of[head].get("A")
    return sorted(set(found))


def clock_root(layout, driver, pins_of, cell, cache):
    """The port or the cell at the head of the flop's clock tree, past buffers, inverters and clock gates."""
    net = pins_of[cell].get("CLK")
    seen = []
    while net is not None:
        if net in cache:
            root = cache[net]
            break
        seen.append(net)
        source = driver.get(net)
        if source is None:
            root = f"undriven net {net}"
            break
        head, pin = source
        if head == "PIN":
            root = pin
            break
        master = layout["cells"][head][0]
        if is_repeater(master):
            net = pins_of[head].get("A")
        elif master.startswith("ICG"):
            net = pins_of[head].get("CLK")
        else:
            root = f"{head} ({', '.join(ports_behind(layout, driver, pins_of, head)) or 'no port'})"
            break
    else:
        root = "no clock net"
    for one in seen:
        cache[one] = root
    return root


def follow(layout, driver, loads, pins_of, net):
    """The scan inputs and scan outputs that a net reaches through buffers and inverters."""
    reached, todo, seen = [], [net], set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in loads.get(net, []):
            if cell == "PIN":
                if pin.startswith("scan_out"):
                    reached.append(("PIN", pin))
            elif is_scan_flop(layout["cells"][cell][0]) and pin == "SI":
                reached.append((cell, pin))
            elif is_repeater(layout["cells"][cell][0]):
                output = pins_of[cell].get("Y")
                if output:
                    todo.append(output)
            elif scan_enabled_gate(layout, driver, pins_of, cell, pin):
                output = pins_of[cell].get("Y")
                if output:
                    todo.append(output)
    return reached


def scan_enabled_gate(layout, driver, pins_of, cell, pin):
    """True for a two-input AND whose other input is scan_en, through buffers: the gate on a scan output."""
    if not layout["cells"][cell][0].startswith("AND2"):
        return False
    other = {"A": "B", "B": "A"}.get(pin)
    net, inverted = pins_of[cell].get(other), False
    while net is not None:
        head, out = driver.get(net, (None, None))
        if head == "PIN":
            return out == "scan_en" and not inverted
        if head is None or not is_repeater(layout["cells"][head][0]):
            return False
        inverted ^= layout["cells"][head][0].startswith(("INV", "CKINV"))
        net = pins_of[head].get("A")
    return False


def read_chain_report(path):
    """{chain: (clock, [flops])} from the flow's chain report, scan ports left out."""
    chains, current = {}, None
    for line in open(path):
        match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
        if match:
            current = chains.setdefault(int(match[1]), (match[2], []))
        elif current is not None and line.startswith("  ") and line.strip():
            name = line.strip().replace("\\", "")
            if not re.fullmatch(r"scan_(in|out)\[\d+\]", name):
                current[1].append(name)
    if not chains:
        raise Unreadable(f"{path} lists no chain")
    return chains


def check_chains(report, layout, masters, report_path=None):
    driver, loads, pins_of = connectivity(layout, masters)
    flops = [name for name, cell in layout["cells"].items() if is_scan_flop(cell[0])]
    plain = [name for name, cell in layout["cells"].items() if is_flop(cell[0]) and not is_scan_flop(cell[0])]
    cache, chains, faults, stitched = {}, [], [], set()

    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = next((net for net, ends in layout["nets"].items() if ("PIN", port) in ends), None)
        if net is None:
            faults.append(f"{port} drives nothing")
            continue
        chain, end = [], None
        while True:
            reached = follow(layout, driver, loads, pins_of, net)
            if len(reached) != 1:
                end = f"{len(reached)} branches after {chain[-1] if chain else port}"
                break
            cell, pin = reached[0]
            if cell == "PIN":
                end = pin
                break
            if cell in stitched:
                end = f"a loop at {cell}"
                break
            chain.append(cell)
            stitched.add(cell)
            net = pins_of[cell].get("QN") or pins_of[cell].get("Q")
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        chains.append((index, chain))

    report.item("scan/chains", not faults and len(chains) == CHAINS,
                f"{len(chains)} chains traced from scan_in to scan_out" + (f"; {'; '.join(faults[:4])}" if faults else ""))

    longest = max((len(chain) for _, chain in chains), default=0)
    report.item("scan/length", chains and longest <= CHAIN_FLOPS_MAX,
                f"longest chain {longest} flops (at most {CHAIN_FLOPS_MAX})")

    mixed, trees = [], defaultdict(int)
    for index, chain in chains:
        roots = {clock_root(layout, driver, pins_of, cell, cache) for cell in chain}
        for root in roots:
            trees[root] += 1
        if len(roots) != 1:
            mixed.append(f"chain {index} spans {', '.join(sorted(roots))}")
    report.item("scan/one_tree", chains and not mixed,
                f"chains per clock tree: {', '.join(f'{root} {count}' for root, count in sorted(trees.items()))}"
                + (f"; {'; '.join(mixed[:4])}" if mixed else ""))

    if report_path:
        listed = read_chain_report(report_path)
        differ = [f"chain {index}" for index, chain in chains if listed.get(index, (None, []))[1] != chain]
        differ += [f"chain {index} (not traced)" for index in listed if index not in dict(chains)]
        report.item("scan/report", not differ,
                    f"{len(listed)} chains in {report_path}" + (f"; differ from the layout: {', '.join(differ[:4])}" if differ else ", as traced"))

    loose = [name for name in flops if name not in stitched]
    report.item("scan/every_flop", not loose,
                f"{len(stitched)} of {len(flops)} scan flops in chains" + (f", e.g. {', '.join(loose[:3])}" if loose else ""))
    print(f"note: {len(plain)} flops without scan stay out of the chains")


def check_layers(report, layout, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    good = high == ROUTING_LAYERS[-1] and low in ROUTING_LAYERS[:2]
    report.item("layers/setting", good, f"MIN_ROUTING_LAYER = {low}, MAX_ROUTING_LAYER = {high} (signals on M1 to M7)")
    above = sorted(layer for layer in layout["routed_layers"] if re.fullmatch(r"M\d+", layer) and layer not in ROUTING_LAYERS)
    if layout["routed_layers"]:
        report.item("layers/wires", not above, "signal wires only on M1 to M7" if not above else f"signal wires on {', '.join(above)}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--config", required=True, action="append",
                        help="the flow's config.mk, and after it any file whose settings replace its own")
    parser.add_argument("--netlist", help="the synthesized netlist, whose area a fixed outline must suit")
    parser.add_argument("--chains", help="the flow's scan chain report, held to the chains traced in the DEF")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's)")
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT,
                        help=f"starting utilization in percent (default {UTILIZATION_PCT})")
    options = parser.parse_args()

    report = Report()
    try:
        settings = {}
        for path in options.config:
            settings.update(read_config(path))
        masters = read_lefs(options.lef or [os.path.join(PLATFORM, lef) for lef in LEFS])
        layout = read_def(options.def_file)
        unknown = sorted({cell[0] for cell in layout["cells"].values()} - masters.keys())
        if unknown:
            raise Unreadable(f"masters with no LEF: {', '.join(unknown[:5])}")
        check_utilization(report, layout, masters, settings, options.netlist, options.utilization)
        check_keepouts(report, layout, masters, settings)
        check_pins(report, layout)
        check_macros(report, layout, masters)
        check_chains(report, layout, masters, options.chains)
        check_layers(report, layout, settings)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        report.item("read", False, f"{type(error).__name__}: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
