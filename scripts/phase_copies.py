#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# phase_copies.py    Phase enable copies against the checker's list
# ---------------------------------------------------------------------------

# The RTL is elaborated together with the checker's bind statements, with
# the checker's body removed, so that the names in its list resolve exactly
# as in the simulator. Each bit of the list must be the output of a
# register named like the phase enable, and every such register must be in
# the list. The name pattern is that of the multicycle hold's query.

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

ITEM = "phase/copies"

# Register cells before technology mapping
REGISTER_TYPES = "t:$*dff* t:$*dlatch* t:$sr t:$ff"

# Cells that only pass a bit on, from port connections and assignments
BUFFER_TYPES = ("$buf", "$pos")

# Wire that the stub gives each checker instance, carrying its list
LISTED_WIRE = "phase_copies_listed"


class Unusable(Exception):
    pass


def report(good, detail):
    print(f"{'PASS' if good else 'FAIL'} {ITEM}: {detail}")


def listed_files(path, skip_includes):
    if not os.path.isfile(path):
        raise Unusable(f"{path} is missing")
    files = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("-f"):
                if skip_includes:
                    continue
                raise Unusable(f"{path} includes another list ({line})")
            if not os.path.isfile(line):
                raise Unusable(f"{line}, listed in {path}, is missing")
            files.append(line)
    if not files:
        raise Unusable(f"{path} lists no file")
    return files


# ---------------------------------------------------------------------------
# Checker stub
# ---------------------------------------------------------------------------

def without_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def checker_stub(checker, module, port, path):
    """The checker file with its module cut down to the header."""
    if not os.path.isfile(checker):
        raise Unusable(f"{checker} is missing")
    with open(checker) as handle:
        text = without_comments(handle.read())

    header = re.search(rf"\bmodule\s+{module}\b.*?\)\s*;", text, flags=re.S)
    if not header:
        raise Unusable(f"{checker} has no module {module}")
    end = re.compile(r"\bendmodule\b").search(text, header.end())
    if not end:
        raise Unusable(f"module {module} in {checker} has no end")
    if not re.search(rf"\b{port}\b", header.group(0)):
        raise Unusable(f"module {module} in {checker} has no port {port}")
    if not re.search(rf"\bbind\s+[\w.]+\s+{module}\b", text[end.end():]):
        raise Unusable(f"{checker} binds no {module}")

    body = f"\n    (* keep *) logic [$bits({port})-1:0] {LISTED_WIRE};\n" \
           f"    assign {LISTED_WIRE} = {port};\n\n"
    with open(path, "w") as handle:
        handle.write(text[:header.end()] + body + text[end.start():])


# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

def elaborate(sources, top, work):
    listing = os.path.join(work, "registers.json")
    log = os.path.join(work, "elaborate.log")
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang -j 1 --top {top} {' '.join(sources)}\n")
        handle.write(f"hierarchy -top {top}\n")
        handle.write("proc\n")
        handle.write(f"select -set registers {REGISTER_TYPES}\n")
        handle.write(f"select -set lists w:*.{LISTED_WIRE}\n")
        handle.write(f"select -set sources @lists %ci*:{':'.join('+' + kind + '[A,Y]' for kind in BUFFER_TYPES)} w:* %i\n")
        handle.write(f"select @registers @registers %co:+[Q] w:* %i %u @sources %u t:$mem* %u "
                     f"{' '.join('t:' + kind for kind in BUFFER_TYPES)} %u\n")
        handle.write(f"write_json -selected {listing}\n")
    for stale in (listing, log):
        if os.path.exists(stale):
            os.remove(stale)

    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(listing):
        lines = (result.stdout + result.stderr).splitlines()
        if os.path.isfile(log):
            with open(log) as handle:
                lines = handle.read().splitlines() + lines
        errors = [line.strip() for line in lines if re.search(r"\berror:", line, flags=re.I)]
        raise Unusable(f"the RTL and the checker's binds do not elaborate ({log}): " + " | ".join(errors[:4]))

    with open(listing) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        raise Unusable(f"the elaborated design has no {top}")
    return modules[top]


def bit_names(name, net):
    width = len(net["bits"])
    if width == 1:
        return [name]
    offset = net.get("offset", 0)
    if net.get("upto", 0):
        return [f"{name}[{offset + width - 1 - index}]" for index in range(width)]
    return [f"{name}[{offset + index}]" for index in range(width)]


def wire_names(design):
    """The shortest wire name of each bit."""
    names = {}
    for name, net in design["netnames"].items():
        if net.get("hide_name") or name.endswith(LISTED_WIRE):
            continue
        for bit, bit_name in zip(net["bits"], bit_names(name, net)):
            names.setdefault(bit, []).append(bit_name)
    return {bit: min(known, key=lambda text: (len(text), text)) for bit, known in names.items()}


def registers_of(design, names):
    """Register output bits, each named by the wire on its register's Q."""
    registers = {}
    for cell_name, cell in design["cells"].items():
        if cell["type"].startswith("$mem") or cell["type"] in BUFFER_TYPES:
            continue
        for bit in cell["connections"].get("Q", []):
            if isinstance(bit, str):
                continue
            registers[bit] = names.get(bit, cell_name)
    return registers


def buffered(design):
    """Each bit that a buffer drives, with the bit at its input."""
    sources = {}
    for cell in design["cells"].values():
        if cell["type"] in BUFFER_TYPES:
            inputs = cell["connections"]["A"]
            outputs = cell["connections"]["Y"]
            if len(inputs) == len(outputs):
                sources.update(zip(outputs, inputs))
    return sources


def source_of(bit, sources):
    seen = set()
    while bit in sources and bit not in seen:
        seen.add(bit)
        bit = sources[bit]
    return bit


def memories_of(design):
    found = set()
    for cell in design["cells"].values():
        if cell["type"].startswith("$mem"):
            found.add(cell["parameters"].get("MEMID", "?").lstrip("\\"))
    return found


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def compare(design, names, registers, pattern, rtl_list):
    def matches(name):
        return fnmatch.fnmatchcase(name, f"*{pattern}*")

    failures = []

    named = {bit: name for bit, name in registers.items() if matches(name)}
    if not named:
        failures.append(f"no register named *{pattern}* in the RTL of {rtl_list}")

    for memory in sorted(memories_of(design)):
        if matches(memory):
            failures.append(f"{memory} is a memory, whose words the check cannot name")

    lists = {name[:-len(LISTED_WIRE) - 1]: net for name, net in design["netnames"].items()
             if name.endswith("." + LISTED_WIRE)}
    if not lists:
        failures.append("no checker instance is bound into the design")

    sources = buffered(design)
    listed = {}
    for instance in sorted(lists):
        for copy, bit in enumerate(lists[instance]["bits"]):
            bit = source_of(bit, sources)
            where = f"copy {copy} of {instance}"
            if isinstance(bit, str):
                failures.append(f"{where} is the constant {bit}, not a register")
            elif bit not in registers:
                failures.append(f"{where}, {names.get(bit, 'an unnamed bit')}, is not the output of a register")
            elif not matches(registers[bit]):
                failures.append(f"{where} is the register {registers[bit]}, whose name the multicycle hold "
                                f"does not select (*{pattern}*)")
            elif bit in listed:
                failures.append(f"{where} repeats {listed[bit]}, the register {registers[bit]}")
            else:
                listed[bit] = where

    for bit, name in sorted(named.items(), key=lambda item: item[1]):
        if bit not in listed:
            failures.append(f"the register {name} is missing from the checker's list")

    for failure in failures:
        report(False, failure)
    if not failures:
        count = f"{len(named)} register bit" + ("s" if len(named) != 1 else "")
        report(True, f"{count} named *{pattern}* in {rtl_list}, "
                     f"{', '.join(sorted(named.values()))}, each listed once by "
                     f"{', '.join(sorted(lists))}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Hold the phase checker's list of enable copies to the RTL's registers.")
    parser.add_argument("--rtl-list", required=True, help="file list of the RTL under check")
    parser.add_argument("--models", required=True, help="file list of the cell and SRAM models; its -f lines are skipped")
    parser.add_argument("--checker", required=True, help="checker file with the bind statements")
    parser.add_argument("--work", required=True, help="folder for the stub, script, log and listing")
    parser.add_argument("--top", default="frm_top")
    parser.add_argument("--module", default="frm_phase_checker", help="checker module")
    parser.add_argument("--port", default="phase_copy", help="checker port that takes the list")
    parser.add_argument("--pattern", default="core_phase", help="name of the enable and its copies")
    options = parser.parse_args()

    try:
        os.makedirs(options.work, exist_ok=True)
        stub = os.path.join(options.work, "checker_stub.sv")
        checker_stub(options.checker, options.module, options.port, stub)
        sources = listed_files(options.models, True) + listed_files(options.rtl_list, False) + [stub]
        design = elaborate(sources, options.top, options.work)
        names = wire_names(design)
        good = compare(design, names, registers_of(design, names), options.pattern, options.rtl_list)
    except Unusable as error:
        report(False, str(error))
        good = False
    except (OSError, ValueError, KeyError) as error:
        report(False, f"{type(error).__name__}: {error}")
        good = False
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
