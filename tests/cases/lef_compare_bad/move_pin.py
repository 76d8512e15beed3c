#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# move_pin.py    LEF copy with one pin moved and a wider outline
# ---------------------------------------------------------------------------

import argparse
import re
import sys

PIN = "rx_data[0]"
STEP_UM = 0.144


def shifted(value, step):
    return f"{round(float(value) + step, 4):g}"


def main():
    parser = argparse.ArgumentParser(description="Write a LEF copy with one pin shape moved east and the SIZE widened.")
    parser.add_argument("--lef", required=True, help="block LEF")
    parser.add_argument("--output", required=True, help="edited copy")
    options = parser.parse_args()

    lines = open(options.lef).read().split("\n")
    sized = moved = False
    in_pin = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"] and not sized:
            lines[number] = re.sub(r"SIZE\s+(\S+)", lambda match: f"SIZE {shifted(match[1], STEP_UM)}", line)
            sized = True
        elif words[:2] == ["PIN", PIN]:
            in_pin = True
        elif words[:2] == ["END", PIN]:
            in_pin = False
        elif in_pin and words[:1] == ["RECT"] and not moved:
            x1, y1, x2, y2 = words[1:5]
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{indent}RECT  {shifted(x1, STEP_UM)} {y1} {shifted(x2, STEP_UM)} {y2} ;"
            moved = True

    if not (sized and moved):
        print(f"edit: {'no SIZE' if not sized else 'no RECT of pin ' + PIN} in {options.lef}")
        return 1
    with open(options.output, "w") as copy:
        copy.write("\n".join(lines))
    print(f"pin {PIN} moved {STEP_UM} um east and the outline widened by {STEP_UM} um in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
