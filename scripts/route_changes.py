#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# route_changes.py    Nets whose wiring differs between two DEFs
# ---------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_files import Unreadable, open_text


def net_wiring(path):
    """{net: (digest of its pins, digest of its wiring)} from the NETS
    section. Special nets are left out."""
    nets = {}
    inside = False
    statement = []
    with open_text(path) as lines:
        for line in lines:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            rest = words[2] if len(words) > 2 else ""
            split = rest.find("+ ")
            pins = rest if split < 0 else rest[:split]
            wiring = "" if split < 0 else rest[split:]
            nets[name] = (hashlib.sha1(" ".join(sorted(pins.split(") ("))).encode()).hexdigest(),
                          hashlib.sha1(wiring.encode()).hexdigest())
    if not nets:
        raise Unreadable(f"{path} has no NETS section")
    return nets


def patch_nets(path):
    """The nets that the patch routed again, from its report."""
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("Nets routed again:"):
                inside = True
                continue
            if inside:
                if not line.strip():
                    break
                names.add(line.strip().replace("\\", ""))
    if not names:
        raise Unreadable(f"{path} lists no net routed again")
    return names


def main():
    parser = argparse.ArgumentParser(description="Nets whose wiring differs between two DEFs")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--patch", required=True, help="report of the patch, with the nets it routed again")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    before = net_wiring(arguments.before)
    after = net_wiring(arguments.after)
    routed = patch_nets(arguments.patch)
    new = sorted(set(after) - set(before))
    gone = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    repinned = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    others = [name for name in changed if name not in routed]

    rule = "-" * 78
    lines = [rule, "Nets whose wiring changed", rule, "",
             f"Before     {arguments.before}",
             f"After      {arguments.after}", "",
             f"Nets before and after          {len(before)}, {len(after)}",
             f"New nets                       {len(new)}",
             f"Nets gone                      {len(gone)}",
             f"Nets with other pins           {len(repinned)}",
             f"Nets routed again by the patch {len(routed)}",
             f"Nets whose wiring changed      {len(changed) + len(new)}",
             f"  of them moved by the router, not in the patch  {len(others)}", ""]
    lines += ["Nets moved by the router:"] + [f"  {name}" for name in others] + [""]
    lines += ["New nets:"] + [f"  {name}" for name in new] + [""]
    lines += ["Nets gone:"] + [f"  {name}" for name in gone] + [""]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[7:14]))


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
