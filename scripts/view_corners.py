#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_corners.py    Order of the delays in the Liberty views by corner
# ---------------------------------------------------------------------------

# A timing view written with several corners loaded takes the slow corner's
# clock-to-output delays into the fast view, which hides hold misses in the
# parent. Each view is written in a session of its own, and this check
# shows that it worked: every delay arc of the block must be faster at FF
# than at TT, and faster at TT than at SS, by its largest table value.

import argparse
import re
import sys

CORNERS = ("SS", "TT", "FF")
TREE_ARCS = ("min_clock_tree_path", "max_clock_tree_path")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def fail(message):
    print(f"FAIL views/corners: {message}")
    sys.exit(1)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def arcs(path):
    """Largest cell_rise and cell_fall value of each delay arc, by pin,
    related pin, timing type and table"""
    try:
        words = tokens(open(path).read())
    except OSError as error:
        fail(f"{path}: {error}")
    found = {}
    stack = []
    timing = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            group = stack.pop()
            if group[0] == "timing":
                # The clock tree's insertion arcs of a clock pin have no
                # related pin.
                if timing["related"] is None and timing["type"] in TREE_ARCS:
                    timing["related"] = timing["pin"]
                if timing["pin"] is None or timing["related"] is None:
                    fail(f"{path}: a timing group has no pin or related_pin")
                for table, value in timing["tables"].items():
                    key = (timing["pin"], timing["related"], timing["type"], table)
                    found[key] = max(found.get(key, value), value)
                timing = None
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1] == "(":
            close = words.index(")", index + 2)
            arguments = [item.strip('"') for item in words[index + 2:close] if item != ","]
            after = words[close + 1] if close + 1 < len(words) else ";"
            if after == "{":
                stack.append((word, arguments))
                if word == "timing":
                    pins = [group[1][0] for group in stack if group[0] in ("pin", "bus") and group[1]]
                    timing = {"pin": pins[-1] if pins else None, "related": None,
                              "type": "combinational", "tables": {}}
                index = close + 2
                continue
            if word == "values" and timing is not None and stack[-1][0] in ("cell_rise", "cell_fall"):
                numbers = []
                for item in arguments:
                    for number in item.split(","):
                        if number.strip():
                            try:
                                numbers.append(float(number))
                            except ValueError:
                                fail(f"{path}: value '{number}' is not a number")
                if not numbers:
                    fail(f"{path}: an empty table in {stack[-1][0]}")
                table = stack[-1][0]
                timing["tables"][table] = max(timing["tables"].get(table, numbers[0]), max(numbers))
            index = close + 2 if after == ";" else close + 1
            continue
        if index + 1 < len(words) and words[index + 1] == ":":
            value = words[index + 2].strip('"') if index + 2 < len(words) else ""
            if timing is not None and word == "related_pin":
                timing["related"] = value
            elif timing is not None and word == "timing_type":
                timing["type"] = value
            index += 3
            if index < len(words) and words[index] == ";":
                index += 1
            continue
        index += 1
    if stack:
        fail(f"{path}: unbalanced braces")
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the order of the views' delays by corner.")
    for corner in CORNERS:
        parser.add_argument(f"--{corner.lower()}", required=True, metavar="LIB")
    options = parser.parse_args()

    views = {corner: arcs(getattr(options, corner.lower())) for corner in CORNERS}
    for corner in CORNERS:
        if not views[corner]:
            fail(f"the {corner} view has no delay arc")
    keys = set(views["SS"])
    for corner in CORNERS[1:]:
        if set(views[corner]) != keys:
            missing = sorted(keys ^ set(views[corner]))[:3]
            fail(f"the SS and {corner} views have different arcs, such as {missing}")

    wrong = []
    for key in sorted(keys):
        slow, typical, fast = (views[corner][key] for corner in CORNERS)
        if not fast < typical < slow:
            wrong.append((key, slow, typical, fast))
    edges = [key for key in keys if key[2] in ("rising_edge", "falling_edge")]
    trees = [key for key in keys if key[2] in TREE_ARCS]
    for key, slow, typical, fast in wrong[:10]:
        pin, related, kind, table = key
        print(f"FAIL views/corners: {pin} from {related} ({kind}, {table}): "
              f"SS {slow:.4g}, TT {typical:.4g}, FF {fast:.4g}")
    if wrong:
        fail(f"{len(wrong)} of {len(keys)} delay tables are not faster at FF than at TT and at TT than at SS")
    ratio = max(views["FF"][key] / views["SS"][key] for key in keys if views["SS"][key] > 0)
    print(f"PASS views/corners: {len(keys)} delay tables ({len(edges)} clock to output, "
          f"{len(trees)} clock insertion, {len(keys) - len(edges) - len(trees)} other), "
          f"each faster at FF than at TT and at TT than at SS; largest FF/SS ratio {ratio:.2f}")


if __name__ == "__main__":
    main()
