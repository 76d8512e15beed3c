#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_targets.py    SLVT share, outline, utilization and scan chains
# ---------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_files import Unreadable, flavour, is_scan_flop, read_def, read_lefs, read_netlist
from scan_trace import read_chain_report, trace_chains

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

SLVT_SHARE_MAX      = 0.25
ASPECT_RATIO        = 2.0          # width over height, die and core
ASPECT_TOLERANCE    = 0.01
UTILIZATION_START   = 0.50
UTILIZATION_SLACK   = 0.01         # rows and sites round the core
CHAINS              = 16
CHAIN_FLOPS_MAX     = 1000


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def examples(names, count=3):
    return f", e.g. {', '.join(names[:count])}" if names else ""


# ---------------------------------------------------------------------------
# Threshold flavours
# ---------------------------------------------------------------------------

def check_flavours(report, layout, masters):
    counts = {}
    for master in layout.cells.values():
        if masters[master].is_block or masters[master].is_physical:
            continue
        kind = flavour(master)
        counts[kind] = counts.get(kind, 0) + 1
    total = sum(counts.values())
    if not total or None in counts:
        report.item("cells/slvt", False, f"{counts.get(None, 0)} cells of no known flavour among {total}")
        return
    share = counts.get("SL", 0) / total
    print(f"note: {total} standard cells without fill and taps: "
          + ", ".join(f"{kind}VT {counts.get(kind, 0)}" for kind in ("R", "L", "SL")))
    report.item("cells/slvt", share < SLVT_SHARE_MAX,
                f"{counts.get('SL', 0)} of {total} cells SLVT, {100 * share:.1f}% (under {100 * SLVT_SHARE_MAX:g}%)")


# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

def check_outline(report, layout):
    for name, (x1, y1, x2, y2) in (("die", layout.die), ("core", layout.core())):
        ratio = (x2 - x1) / (y2 - y1)
        report.item(f"outline/{name}", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                    f"{x2 - x1:.3f} x {y2 - y1:.3f} um, width over height {ratio:.4f} "
                    f"({ASPECT_RATIO:g} within {100 * ASPECT_TOLERANCE:g}%)")


def cell_area(names, masters):
    return sum(masters[master].area for master in names if not masters[master].is_physical)


def check_utilization(report, layout, masters, synthesized, target=UTILIZATION_START):
    x1, y1, x2, y2 = layout.core()
    core = (x2 - x1) * (y2 - y1)
    placed = cell_area(layout.cells.values(), masters)
    macros = sum(masters[master].area for master in layout.cells.values() if masters[master].is_block)
    print(f"note: cells and macros fill {100 * placed / core:.1f}% of the {core:.0f} um2 core "
          f"({placed - macros:.0f} um2 of cells without fill and taps, {macros:.0f} um2 of macros)")

    if synthesized is None:
        report.item("utilization/start", False, "no synthesized netlist given")
        return
    start = cell_area((master for master, _ in synthesized.instances.values()), masters)
    share = start / core
    report.item("utilization/start", abs(share - target) <= UTILIZATION_SLACK,
                f"synthesized cells and macros, {start:.0f} um2, fill {100 * share:.1f}% of the core "
                f"({100 * target:g}% within {100 * UTILIZATION_SLACK:g} points)")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

def check_chains(report, netlist, masters, listed):
    stated = [f"chain {index} states {length} and lists {len(flops)}"
              for index, (_, length, flops) in sorted(listed.items()) if length != len(flops)]
    longest = max((max(length, len(flops)) for _, length, flops in listed.values()), default=0)
    report.item("scan/report_chains", sorted(listed) == list(range(CHAINS)) and not stated,
                f"{len(listed)} chains in the chain report (target {CHAINS})" + examples(stated))
    report.item("scan/report_length", listed and longest <= CHAIN_FLOPS_MAX,
                f"longest reported chain {longest} flops (at most {CHAIN_FLOPS_MAX})")

    chains, loose = trace_chains(netlist, masters, CHAINS)
    broken = [f"chain {chain.index} ends at {chain.end}" for chain in chains if not chain.complete]
    report.item("scan/traced_chains", not broken,
                f"{CHAINS - len(broken)} of {CHAINS} chains traced from scan_in through SI to scan_out" + examples(broken, 4))
    longest = max((len(chain.flops) for chain in chains), default=0)
    report.item("scan/traced_length", longest <= CHAIN_FLOPS_MAX,
                f"longest traced chain {longest} flops (at most {CHAIN_FLOPS_MAX})")

    differ = [f"chain {chain.index}" for chain in chains if listed.get(chain.index, (None, 0, []))[2] != chain.flops]
    report.item("scan/report_as_built", not differ,
                "the chain report lists the traced flops in their order" if not differ
                else f"the chain report differs from the netlist in {', '.join(differ[:6])}")

    scan_flops = sum(1 for master, _ in netlist.instances.values() if is_scan_flop(master))
    report.item("scan/every_flop", not loose,
                f"{scan_flops - len(loose)} of {scan_flops} scan flops in chains" + examples(loose))

    print()
    print("The chains as traced in the netlist:")
    print(f"{'Chain':>5}  {'Clock':<9} {'Report':>6} {'Traced':>6} {'Shift':>5} {'Inversions':>10}  First flop")
    for chain in chains:
        clock, length, _ = listed.get(chain.index, ("-", 0, []))
        first = chain.flops[0] if chain.flops else "-"
        print(f"{chain.index:>5}  {clock:<9} {length:>6} {len(chain.flops):>6} {chain.shift_delay():>5} "
              f"{chain.inversions:>10}  {first}")
    print()


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the cell, outline, utilization and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="netlist of the same stage")
    parser.add_argument("--synth", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--chains", required=True, help="the flow's scan chain report")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's cell and SRAM LEFs)")
    parser.add_argument("--utilization", type=float, default=100 * UTILIZATION_START,
                        help=f"starting utilization in percent (default {100 * UTILIZATION_START:g})")
    options = parser.parse_args()

    report = Report()
    try:
        masters = read_lefs(options.lef)
        layout = read_def(options.def_file, masters)
        check_flavours(report, layout, masters)
        check_outline(report, layout)
        synthesized = read_netlist(options.synth) if options.synth else None
        check_utilization(report, layout, masters, synthesized, options.utilization / 100)
        netlist = read_netlist(options.netlist)
        missing = [name for name in netlist.instances if name not in layout.cells]
        report.item("netlist/matches_layout", not missing,
                    f"{len(netlist.instances)} netlist instances, {len(missing)} not in the DEF" + examples(missing))
        check_chains(report, netlist, masters, read_chain_report(options.chains))
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        report.item("read", False, f"{type(error).__name__}: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
