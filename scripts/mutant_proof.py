#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_proof.py    Formal model of one module against an edited copy
# ---------------------------------------------------------------------------

# The model holds two copies of one module, the original and one with a sed
# edit, driven by the same free inputs. Immediate assertions compare every
# output in every cycle, valid or not. Until the first mismatch both copies
# see the same inputs, so a proof means that the edit never changes the
# module's outputs from a zero start.

import argparse
import json
import os
import re
import subprocess
import sys

TOP = "mutant_proof_top"

# The kit's clock gate: a latch that is transparent while the clock is low,
# and an AND with the clock. Flops behind it see only the gated edges.
CLOCK_GATE = """module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
"""

# The packet buffer macro is too large to hold twice, so it stays a black
# box and its pins are compared instead.
BUFFER_SRAM = """(* blackbox *)
module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);
endmodule
"""

STUBS = {
    "ICGx1_ASAP7_75t_R": CLOCK_GATE,
    "fakeram_256x128": BUFFER_SRAM,
}

CHECK = re.compile(r"(\b\w+\s*:\s*)?\bassert\s+property\b")


def fail(message):
    sys.exit(f"mutant_proof: {message}")


def without_concurrent_checks(text):
    # Each check runs to the first semicolon outside parentheses
    while True:
        match = CHECK.search(text)
        if not match:
            return text
        depth = 0
        end = match.end()
        while end < len(text) and not (text[end] == ";" and depth == 0):
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        if end == len(text):
            fail("a concurrent check has no end")
        text = text[:match.start()] + text[end + 1:]


def ports_of(module, sources, parameters, out):
    # The elaborated ports give the widths that the parameters set
    listing = os.path.join(out, "ports.json")
    command = f"read_slang -j 1 --top {module} " + " ".join(f"-G {p}" for p in parameters) + \
              " " + " ".join(sources) + f"; write_json {listing}"
    result = subprocess.run(["yosys", "-q", "-p", command], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"could not read {module}:\n{result.stdout}{result.stderr}")
    with open(listing) as handle:
        modules = json.load(handle)["modules"]
    tops = [body for body in modules.values() if body.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"expected one top module, found {len(tops)}")
    ports = []
    for name, port in tops[0]["ports"].items():
        if port["direction"] not in ("input", "output"):
            fail(f"port {name} is {port['direction']}")
        ports.append((name, port["direction"], len(port["bits"])))
    return ports


def declaration(width):
    return f"logic [{width - 1}:0]" if width > 1 else "logic"


def instance(module, name, ports, prefix, parameters):
    overrides = ""
    if parameters:
        overrides = "#(\n" + ",\n".join(f"        .{key} ({value})" for key, value in
                                        (p.split("=", 1) for p in parameters)) + "\n    ) "
    connections = ",\n".join(f"        .{port} ({port if direction == 'input' else prefix + port})"
                             for port, direction, _ in ports)
    return f"    {module} {overrides}{name} (\n{connections}\n    );\n"


def miter(module, ports, parameters, skipped, rams):
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    for name in skipped:
        if name not in [output for output, _ in outputs]:
            fail(f"{module} has no output {name}")

    text = f"module {TOP} (\n"
    text += ",\n".join(f"    input  {declaration(width):<16} {name}" for name, width in inputs)
    text += "\n);\n\n"

    for prefix in ("original_", "edit_"):
        for name, width in outputs:
            text += f"    {declaration(width):<16} {prefix}{name};\n"
        text += "\n"

    text += instance(module, "u_original", ports, "original_", parameters) + "\n"
    text += instance(f"{module}_edit", "u_edit", ports, "edit_", parameters) + "\n"

    text += "    // Outputs in every cycle\n    always_comb begin\n"
    for name, _ in outputs:
        if name not in skipped:
            text += f"        assert (edit_{name} == original_{name});\n"
    text += "    end\n"

    if rams:
        text += "\n    // Black box SRAM pins. Equal pins give equal read data, so these\n"
        text += "    // stand in for the read data outputs: " + ", ".join(skipped) + ".\n"
        text += "    always_comb begin\n"
        for path in rams:
            original = f"u_original.{path}"
            edit = f"u_edit.{path}"
            text += f"        assert ({edit}.ce == {original}.ce);\n"
            text += f"        assert (!{original}.ce || {edit}.we == {original}.we);\n"
            text += f"        assert (!{original}.ce || {edit}.addr == {original}.addr);\n"
            text += f"        assert (!({original}.ce && {original}.we) || {edit}.wdata == {original}.wdata);\n"
        text += "    end\n"

    return text + "\nendmodule\n"


def main():
    parser = argparse.ArgumentParser(description="Write the formal model of one module against an edited copy.")
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--module", required=True, help="module under check, in rtl/MODULE.sv")
    parser.add_argument("--edit", required=True, help="sed script applied to the copy")
    parser.add_argument("--source", action="append", default=[], help="other source below the root")
    parser.add_argument("--stub", action="append", default=[], choices=sorted(STUBS), help="cell or macro stub")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE for the module")
    parser.add_argument("--sram", action="append", default=[], help="instance path of a black box SRAM wrapper")
    parser.add_argument("--skip", action="append", default=[], help="read data output the SRAM pins stand in for")
    parser.add_argument("--multiclock", action="store_true", help="derived clocks, so every edge is modelled")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    if bool(args.sram) != bool(args.skip):
        fail("--sram and --skip go together")

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Original and edited copy
    with open(os.path.join(args.root, "rtl", f"{args.module}.sv")) as handle:
        original = handle.read()
    edited = subprocess.run(["sed", "-f", os.path.abspath(args.edit)], input=original,
                            capture_output=True, text=True, check=True).stdout
    if edited == original:
        fail("the edit changed nothing")
    header = f"module {args.module} "
    if edited.count(header) != 1:
        fail(f"expected one header of {args.module}")
    edited = edited.replace(header, f"module {args.module}_edit ")

    # The design's own concurrent checks assume its environment, which free
    # inputs break, and they are no outputs, so every copy drops them.
    files = {
        "stubs.sv": "".join(STUBS[name] + "\n" for name in args.stub),
        "original.sv": without_concurrent_checks(original),
        "edit.sv": without_concurrent_checks(edited),
    }
    for source in args.source:
        with open(os.path.join(args.root, source)) as handle:
            files[os.path.basename(source)] = without_concurrent_checks(handle.read())
    for name, text in files.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)

    design = [os.path.join(out, name) for name in files if name != "edit.sv"]
    ports = ports_of(args.module, design, args.parameter, out)
    with open(os.path.join(out, "top.sv"), "w") as handle:
        handle.write(miter(args.module, ports, args.parameter, args.skip, args.sram))

    sources = design + [os.path.join(out, "edit.sv"), os.path.join(out, "top.sv")]

    # Signal correspondence first merges the registers that induction proves
    # equal in the two copies, and keeps every assertion. Without it the
    # engine reached no verdict on the counter sets in 30 minutes.
    with open(os.path.join(out, "proof.sby"), "w") as handle:
        handle.write("[options]\nmode prove\nmulticlock " + ("on" if args.multiclock else "off") + "\n\n")
        handle.write("[engines]\nabc scorr; pdr\n\n")

        # Unknown values are free in each copy. The memory becomes registers
        # first, so that every register and memory word starts at zero.
        handle.write("[script]\n")
        handle.write(f"read_slang -j 1 --top {TOP} " + " ".join(sources) + "\n")
        handle.write(f"prep -top {TOP}\n")
        handle.write("memory_map\n")
        handle.write("setundef -anyseq\n")
        handle.write("setundef -zero -init\n")


if __name__ == "__main__":
    main()
