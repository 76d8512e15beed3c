#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# break.py    DEF copy with a used spare input back on its tie
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a DEF copy in which the first gate that a metal-only "
                                                 "change took has one input back on its cluster's tie net.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF after the change")
    parser.add_argument("--changes", required=True, help="the change set, with its spare_take lines")
    parser.add_argument("--output", required=True, help="edited copy")
    options = parser.parse_args()

    taken = [line.split()[1:3] for line in open(options.changes) if line.startswith("spare_take ")]
    gates = [(cell, tie) for cell, tie in taken if not cell.endswith(("_flop", "_buffer"))]
    if not gates:
        print("break: the change set takes no spare gate")
        return 1
    cell, tie = gates[0]
    text = open(options.def_file).read()

    # The gate's A1 or A pin leaves its net and joins the tie net.
    for pin in ("A1", "A"):
        end = re.compile(rf"\(\s*{re.escape(cell)}\s+{pin}\s*\)\s*")
        text, count = end.subn("", text, count=1)
        if count:
            break
    else:
        print(f"break: {cell} has no A1 or A pin in the nets")
        return 1
    text, count = re.subn(rf"(^\s*-\s+{re.escape(tie)}\s)", rf"\1 ( {cell} {pin} ) ", text, count=1, flags=re.M)
    if count != 1:
        print(f"break: tie net {tie} not found")
        return 1

    with open(options.output, "w") as copy:
        copy.write(text)
    print(f"{cell}/{pin} moved onto {tie}")
    print(f"broken cell: {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
