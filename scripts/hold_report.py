#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_report.py    Hold buffer area by class and hold slack
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_files import Unreadable, is_scan_flop, read_def, read_lefs, read_netlist

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

HOLD_AREA_SHARE_MAX = 0.10         # of the standard-cell area
CLASSES             = ("crossing", "macro", "scan", "other")
MODES               = ("func", "shift")
CORNERS             = ("SS", "TT", "FF")
SRAM_INPUTS         = re.compile(r"^(addr_in|wd_in|we_in|ce_in|w_mask_in)(\[\d+\])?$")


class Report:
    def __init__(self, path):
        self.passed = 0
        self.failed = 0
        self.lines = []
        self.path = path

    def line(self, text=""):
        self.lines.append(text)
        print(text)

    def item(self, name, good, detail):
        self.line(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        self.line(f"{self.passed} passed, {self.failed} failed")
        if self.path:
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------

def hold_cells(layout):
    """{cell: class or None}: the flow names each hold buffer hold_CLASS_N; a hold cell without that name gets None."""
    found = {}
    for name, master in layout.cells.items():
        match = re.fullmatch(r"hold_([a-z]+)_\d+", name)
        if match:
            found[name] = match[1]
        elif re.fullmatch(r"hold\d+", name) or master.startswith("HB"):
            found[name] = None
    return found


def endpoint_class(netlist, masters, drivers, loads, cell):
    """The class of the endpoints behind a cell, through combinational cells: the first of scan, crossing, macro
    and other, which is the order in which the flow names its hold buffers."""
    served, todo, seen = set(), [cell], {cell}
    while todo:
        current = todo.pop()
        master, pins = netlist.instances[current]
        for pin, net in pins.items():
            if masters[master].pins.get(pin) != "OUTPUT":
                continue
            for load, load_pin in loads.get(net, []):
                if load == "PORT":
                    served.add("scan" if load_pin.startswith("scan_out") else "other")
                    continue
                load_master = netlist.instances[load][0]
                if masters[load_master].is_block:
                    served.add("macro" if SRAM_INPUTS.match(load_pin) else "other")
                elif is_scan_flop(load_master) and load_pin in ("SI", "SE"):
                    served.add("scan")
                elif load_master.startswith(("SDF", "DFF", "DHL", "DLL", "ICG")):
                    served.add("crossing" if "xfer_" in load else "other")
                elif load not in seen:
                    seen.add(load)
                    todo.append(load)
    for kind in ("scan", "crossing", "macro", "other"):
        if kind in served:
            return kind
    return "other"


def check_area(report, layout, masters, netlist):
    cells = hold_cells(layout)
    unnamed = [name for name, kind in cells.items() if kind is None]
    unknown = sorted({kind for kind in cells.values() if kind is not None and kind not in CLASSES})
    if unknown:
        raise Unreadable(f"hold buffers of unknown class: {', '.join(unknown)}")
    if unnamed:
        if netlist is None:
            raise Unreadable(f"{len(unnamed)} hold cells carry no class name and no netlist is given")
        drivers, loads = netlist.connectivity(masters)
        for name in unnamed:
            cells[name] = endpoint_class(netlist, masters, drivers, loads, name)

    standard = sum(masters[master].area for master in layout.cells.values()
                   if not masters[master].is_block and not masters[master].is_physical)
    count = {kind: 0 for kind in CLASSES}
    area = {kind: 0.0 for kind in CLASSES}
    by_endpoint = {kind: 0 for kind in CLASSES}
    for name, kind in cells.items():
        count[kind] += 1
        area[kind] += masters[layout.cells[name]].area
        if name in unnamed:
            by_endpoint[kind] += 1
    total = sum(area.values())

    report.line("Inserted hold buffers by class. Each class is read from the buffer's name,")
    report.line("which the flow gives by the endpoints that the buffer serves.")
    report.line()
    report.line(f"{'Class':<10} {'Buffers':>8} {'Area (um2)':>11} {'Of cell area':>13}")
    for kind in CLASSES:
        report.line(f"{kind:<10} {count[kind]:>8} {area[kind]:>11.2f} {100 * area[kind] / standard:>12.2f}%")
    report.line(f"{'total':<10} {sum(count.values()):>8} {total:>11.2f} {100 * total / standard:>12.2f}%")
    report.counts = count
    report.line()
    report.line(f"Standard-cell area without fill and taps: {standard:.2f} um2.")
    if unnamed:
        report.line(f"{len(unnamed)} hold cells without a class name were classed by the endpoints they feed: "
                    + ", ".join(f"{kind} {by_endpoint[kind]}" for kind in CLASSES) + ".")
    report.line()
    report.item("hold/area", total < HOLD_AREA_SHARE_MAX * standard,
                f"{total:.2f} um2 of hold buffers, {100 * total / standard:.2f}% of {standard:.2f} um2 "
                f"(under {100 * HOLD_AREA_SHARE_MAX:g}%)")


# ---------------------------------------------------------------------------
# Hold slack
# ---------------------------------------------------------------------------

def read_slack(path):
    values = {}
    for line in open(path):
        if line.strip():
            key, _, value = line.strip().partition(" ")
            values[key] = value
    for key in ("mode", "corner", "parasitics", "hold_slack_ps", "violating_endpoints", "worst_path",
                "crossing_hold_slack_ps", "crossing_worst_path"):
        if key not in values:
            raise Unreadable(f"{path} has no {key}")
    return values


def check_slack(report, folder):
    results = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"hold_{mode}_{corner}.txt")
            try:
                values = read_slack(path)
                results[mode, corner] = (float(values["hold_slack_ps"]), int(values["violating_endpoints"]),
                                         values["worst_path"], values["parasitics"],
                                         float(values["crossing_hold_slack_ps"]), values["crossing_worst_path"])
            except (OSError, ValueError, Unreadable) as error:
                results[mode, corner] = error

    report.line("Worst hold slack in ps, with the endpoints below zero, by mode and corner.")
    report.line()
    report.line(f"{'Mode':<6} " + " ".join(f"{corner:>14}" for corner in CORNERS))
    for mode in MODES:
        cells = []
        for corner in CORNERS:
            result = results[mode, corner]
            cells.append(f"{'-':>14}" if isinstance(result, Exception) else f"{result[0]:>8.1f} ({result[1]:>3})")
        report.line(f"{mode:<6} " + " ".join(cells))
    parasitics = sorted({result[3] for result in results.values() if not isinstance(result, Exception)})
    report.line()
    report.line(f"Parasitics: {'; '.join(parasitics) or 'none read'}.")
    report.line()

    for (mode, corner), result in results.items():
        if isinstance(result, Exception):
            report.item(f"hold/{mode}/{corner}", False, f"no measurement: {result}")
        else:
            slack, violating, path = result[:3]
            report.item(f"hold/{mode}/{corner}", slack >= 0,
                        f"worst {slack:.1f} ps, {violating} endpoints below zero, at {path}")
    return results


def crossing_flops(netlist):
    """Registers of the netlist whose names mark them as crossing registers."""
    return sorted(name for name, (master, _) in netlist.instances.items()
                  if master.startswith(("SDF", "DFF")) and re.search(r"xfer_(core|fab)_", name))


def check_exception_count(report, folder, netlist):
    """The multicycle hold of each functional session selects every crossing register of the netlist."""
    if netlist is None:
        report.item("hold/exception_registers", False, "no netlist is given to count the crossing registers in")
        return
    expected = len(crossing_flops(netlist))
    report.line(f"Crossing registers in the netlist: {expected}. Registers that the multicycle hold selects:")
    report.line()
    for corner in CORNERS:
        path = os.path.join(folder, f"hold_func_{corner}.txt")
        try:
            value = read_slack(path).get("crossing_exception_registers")
            if value is None:
                raise Unreadable(f"{path} has no crossing_exception_registers")
            if value == "none":
                raise Unreadable(f"the constraints read in {path} give no count")
            count = int(value)
        except (OSError, ValueError, Unreadable) as error:
            report.item(f"hold/exception_registers/func/{corner}", False, f"no count: {error}")
            continue
        report.item(f"hold/exception_registers/func/{corner}", count == expected and expected > 0,
                    f"{count} registers selected, {expected} crossing registers in the netlist")


def explain_empty_classes(report, count, results):
    """A class without hold buffers says why, the crossing class with the slack of its own paths."""
    for kind in CLASSES:
        if count[kind]:
            continue
        if kind != "crossing":
            report.line(f"No {kind} endpoint was under the repair margin, so the class has no buffer.")
            continue
        report.line("No crossing path needed a hold buffer. The functional constraints move the hold check of")
        report.line("each transfer back one clk_core cycle, since transfers are launched and captured on the")
        report.line("clk_core edge in the middle of the clk_fab period. Worst hold slack of the paths that start")
        report.line("or end at an xfer_ register, scan shift paths left out:")
        report.line()
        for mode in MODES:
            result = results[mode, "FF"]
            if isinstance(result, Exception):
                report.item(f"hold/crossing/{mode}/FF", False, f"no measurement: {result}")
            else:
                report.item(f"hold/crossing/{mode}/FF", result[4] >= 0,
                            f"worst {result[4]:.1f} ps at {result[5]}")
        report.line()


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold buffer area by class and hold slack at every corner and mode.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", help="netlist of the same stage, to class hold cells that carry no class name")
    parser.add_argument("--slack", required=True, help="folder of the hold_MODE_CORNER.txt results")
    parser.add_argument("--output", help="file for the report")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's cell and SRAM LEFs)")
    parser.add_argument("--exception-count", action="store_true",
                        help="hold the multicycle hold's register count at each corner to the netlist's crossing registers")
    options = parser.parse_args()

    report = Report(options.output)
    try:
        masters = read_lefs(options.lef)
        layout = read_def(options.def_file, masters)
        netlist = read_netlist(options.netlist) if options.netlist else None
        report.line(f"Hold report of {options.def_file}")
        report.line()
        check_area(report, layout, masters, netlist)
        report.line()
        results = check_slack(report, options.slack)
        report.line()
        explain_empty_classes(report, report.counts, results)
        if options.exception_count:
            check_exception_count(report, options.slack, netlist)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        report.item("read", False, f"{type(error).__name__}: {error}")
    report.close()
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
