#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_spares.py    Metal-only patch mapped onto spare cells
# ---------------------------------------------------------------------------

import argparse
import collections
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_cones import base_name, is_clock_gate, is_register, is_tie, read_functions
from layout_files import Unreadable, open_text, read_lefs, read_netlist
from scan_trace import read_chain_report

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

HELD_INPUTS      = {"scan_en": 0, "test_mode": 0}
TEST_PINS        = ("SI", "SE")
CLOCK_PINS       = ("CLK", "clk")
SEGMENTS         = 16
SEGMENT_PATTERNS = 512
BIASES           = ("half", "half", "low", "high")   # 1/2, 1/16 and 15/16
PROOF_ROUNDS     = 40
DUPLICATE_COST   = 0.1      # a gate used with one input on two pins

# The spare kinds of a cluster and the function that each computes
SPARE_KINDS = {
    "INV":   ("inverter", ("A",)),
    "BUF":   ("buffer", ("A",)),
    "NAND2": ("nand", ("A", "B")),
    "NOR2":  ("nor", ("A", "B")),
    "AO22":  ("and_or", ("A1", "A2", "B1", "B2")),
    "AOI22": ("and_or_invert", ("A1", "A2", "B1", "B2")),
    "OA22":  ("or_and", ("A1", "A2", "B1", "B2")),
    "OAI22": ("or_and_invert", ("A1", "A2", "B1", "B2")),
}


def gate_value(kind, values, mask):
    if kind == "INV":
        return ~values[0] & mask
    if kind == "BUF":
        return values[0]
    if kind == "NAND2":
        return ~(values[0] & values[1]) & mask
    if kind == "NOR2":
        return ~(values[0] | values[1]) & mask
    a1, a2, b1, b2 = values
    if kind == "AO22":
        return (a1 & a2) | (b1 & b2)
    if kind == "AOI22":
        return ~((a1 & a2) | (b1 & b2)) & mask
    if kind == "OA22":
        return (a1 | a2) & (b1 | b2)
    return ~((a1 | a2) & (b1 | b2)) & mask


def gate_expression(kind, names):
    if kind == "INV":
        return f"~{names[0]}"
    if kind == "BUF":
        return names[0]
    if kind == "NAND2":
        return f"~({names[0]} & {names[1]})"
    if kind == "NOR2":
        return f"~({names[0]} | {names[1]})"
    a1, a2, b1, b2 = names
    inner = {"AO22": f"({a1} & {a2}) | ({b1} & {b2})", "AOI22": f"({a1} & {a2}) | ({b1} & {b2})",
             "OA22": f"({a1} | {a2}) & ({b1} | {b2})", "OAI22": f"({a1} | {a2}) & ({b1} | {b2})"}[kind]
    return f"~({inner})" if kind.endswith("I22") else f"({inner})"


# ---------------------------------------------------------------------------
# Logic of a netlist between named points
# ---------------------------------------------------------------------------

class Logic:
    """A netlist seen as gates between named points: input ports, outputs of
    registers, clock gates and macros. Registers are matched between two
    netlists by name, without the suffix that synthesis gives their type."""

    def __init__(self, path, masters, functions):
        self.path = path
        self.netlist = read_netlist(path)
        self.masters = masters
        self.drivers, self.loads = self.netlist.connectivity(masters)
        self.instances = self.netlist.instances
        self.points = {}
        self.constants = {}
        self.gates = {}
        self.registers = {}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                if port in HELD_INPUTS:
                    self.constants[port] = HELD_INPUTS[port]
                else:
                    self.points[port] = f"port:{port}"
        for name, (master, pins) in self.instances.items():
            if is_register(master):
                self.registers[base_name(name)] = name
            boundary = self.is_boundary(master)
            for pin, net in pins.items():
                if masters[master].pins.get(pin) != "OUTPUT":
                    continue
                if boundary:
                    self.points[net] = f"{base_name(name)}/{pin}"
                elif is_tie(master):
                    self.constants[net] = 1 if master.startswith("TIEHI") else 0
                else:
                    function = functions.get(master, {}).get(pin)
                    if function is None:
                        raise Unreadable(f"no Liberty function for {master} pin {pin}")
                    inputs = sorted(set(re.findall(r"\b([A-Za-z][A-Za-z0-9_]*)\b", function)))
                    code = re.sub(r"\b([A-Za-z][A-Za-z0-9_]*)\b",
                                  lambda match: f"v[{inputs.index(match.group(1))}]", function)
                    self.gates[net] = (name, master, [pins[input_pin] for input_pin in inputs],
                                       eval(f"lambda v, m: ({code}) & m"), function, inputs)

    def is_boundary(self, master):
        return is_register(master) or is_clock_gate(master) or self.masters[master].is_block

    def endpoints(self):
        """{key: net}: register, clock gate and macro inputs but clocks and
        scan pins, and output ports but the scan outputs. Spare cells are
        left out."""
        result = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_boundary(master) or name.startswith("spare_"):
                continue
            for pin, net in pins.items():
                if self.masters[master].pins.get(pin) == "OUTPUT" or pin in CLOCK_PINS or pin in TEST_PINS:
                    continue
                if is_clock_gate(master) and pin != "ENA":
                    continue
                result[f"{base_name(name)}/{pin}"] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                result[f"port:{port}"] = port
        return result

    def order(self, nets):
        """The gates behind the nets, each after its inputs."""
        done = set()
        result = []
        for root in nets:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done or net not in self.gates:
                    continue
                if expanded:
                    done.add(net)
                    result.append(net)
                    continue
                stack.append((net, True))
                for source in self.gates[net][2]:
                    if source not in done:
                        stack.append((source, False))
        return result

    def support(self, nets):
        keys = set()
        for net in self.order(nets) + list(nets):
            sources = self.gates[net][2] if net in self.gates else [net]
            for source in sources:
                if source in self.points:
                    keys.add(self.points[source])
        return keys

    def simulate(self, nets, patterns):
        """{net: value} for the nets and every net behind them."""
        values = {}

        def value(net):
            if net in values:
                return values[net]
            if net in self.constants:
                return patterns.mask if self.constants[net] else 0
            if net in self.points:
                return patterns.value(self.points[net])
            if net in ("1'b0", "1'h0"):
                return 0
            if net in ("1'b1", "1'h1"):
                return patterns.mask
            raise Unreadable(f"net {net} of {self.path} has no driver")

        for net in self.order(nets):
            _, _, sources, function, _, _ = self.gates[net]
            values[net] = function([value(source) for source in sources], patterns.mask)
        for net in nets:
            values[net] = value(net)
        return values


# ---------------------------------------------------------------------------
# Patterns
# ---------------------------------------------------------------------------

class Patterns:
    """Values of the named points: random segments, each bus with a bias of
    its own in each segment so that decodes of rare addresses are hit, and
    the counterexamples of failed proofs appended."""

    def __init__(self, seed=1):
        self.seed = seed
        self.width = SEGMENTS * SEGMENT_PATTERNS
        self.extra = []
        self.cache = {}

    @property
    def mask(self):
        return (1 << (self.width + len(self.extra))) - 1

    def random_value(self, key):
        bus = re.sub(r"\[\d+\]", "", key)
        total = 0
        for segment in range(SEGMENTS):
            chooser = random.Random(f"{self.seed}/{bus}/{segment}")
            bias = BIASES[chooser.randrange(len(BIASES))] if segment else "half"
            generator = random.Random(f"{self.seed}/{key}/{segment}")
            words = [generator.getrandbits(SEGMENT_PATTERNS) for _ in range(4)]
            if bias == "half":
                word = words[0]
            elif bias == "low":
                word = words[0] & words[1] & words[2] & words[3]
            else:
                word = words[0] | words[1] | words[2] | words[3]
            total |= word << (segment * SEGMENT_PATTERNS)
        return total

    def value(self, key):
        if key not in self.cache:
            self.cache[key] = self.random_value(key)
        total = self.cache[key]
        for index, assignment in enumerate(self.extra):
            if assignment.get(key, random.Random(f"{self.seed}/{key}/x{index}").random() < 0.5):
                total |= 1 << (self.width + index)
        return total

    def add(self, assignment):
        self.extra.append(assignment)


def count(value):
    return bin(value).count("1")


# ---------------------------------------------------------------------------
# Change set
# ---------------------------------------------------------------------------

def verilog_name(key, names):
    if key not in names:
        names[key] = f"p{len(names)}"
    return names[key]


def write_logic(logic, outputs, names, prefix, extra_gates=(), extra_points=None):
    """One module of assigns: the named points are inputs, the outputs are
    (name, net) pairs. Extra gates (kind, input nets, output net) and extra
    points (net: key) stand for a patch on top of the netlist."""
    extra_points = extra_points or {}
    patch = {output: (kind, inputs) for kind, inputs, output in extra_gates}
    lines, inputs, done = [], set(), set()

    def wire(net):
        return prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)

    stack = [net for _, net in outputs]
    while stack:
        net = stack[-1]
        if net in done:
            stack.pop()
            continue
        if net in extra_points or net in logic.points or net in logic.constants \
                or net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            done.add(net)
            stack.pop()
            continue
        if net in patch:
            sources = patch[net][1]
        elif net in logic.gates:
            sources = logic.gates[net][2]
        else:
            raise Unreadable(f"net {net} has no driver")
        waiting = [source for source in sources if source not in done]
        if waiting:
            stack.extend(waiting)
            continue
        stack.pop()
        done.add(net)

        def text(source):
            if source in extra_points:
                name = verilog_name(extra_points[source], names)
                inputs.add(name)
                return name
            if source in logic.points:
                name = verilog_name(logic.points[source], names)
                inputs.add(name)
                return name
            if source in logic.constants:
                return "1'b1" if logic.constants[source] else "1'b0"
            if source in ("1'b0", "1'h0"):
                return "1'b0"
            if source in ("1'b1", "1'h1"):
                return "1'b1"
            return wire(source)

        if net in patch:
            kind, sources = patch[net]
            expression = gate_expression(kind, [text(source) for source in sources])
        else:
            _, _, sources, _, function, pins = logic.gates[net]
            mapping = dict(zip(pins, sources))
            expression = re.sub(r"\b([A-Za-z][A-Za-z0-9_]*)\b", lambda match: text(mapping[match.group(1)]), function)
        lines.append(f"  wire {wire(net)};")
        lines.append(f"  assign {wire(net)} = {expression};")
    body = []
    for name, net in outputs:
        if net in extra_points:
            source = verilog_name(extra_points[net], names)
            inputs.add(source)
        elif net in logic.points:
            source = verilog_name(logic.points[net], names)
            inputs.add(source)
        elif net in logic.constants:
            source = "1'b1" if logic.constants[net] else "1'b0"
        else:
            source = wire(net)
        body.append(f"  assign {name} = {source};")
    return lines, body, inputs


def module_text(title, inputs, outputs, lines):
    ports = sorted(inputs) + list(outputs)
    text = [f"module {title}(" + ", ".join(ports) + ");"]
    text += [f"  input {name};" for name in sorted(inputs)]
    text += [f"  output {name};" for name in outputs]
    return "\n".join(text + lines + ["endmodule", ""])


def run_abc(work_dir, command):
    result = subprocess.run(["yosys-abc", "-c", command], cwd=work_dir, capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    return result.stdout + result.stderr


def compare(old, new, pairs, work_dir, stem):
    """Proves each (key, old net, new net) pair equal over the named points,
    or returns the keys that differ. The check names a few failing outputs
    at a time; they are taken out and it runs again."""
    remaining = list(pairs)
    differ = []
    while remaining:
        names = {}
        old_lines, old_body, old_inputs = write_logic(old, [(f"e{i}", net) for i, (_, net, _) in enumerate(remaining)], names, "a_")
        new_lines, new_body, new_inputs = write_logic(new, [(f"e{i}", net) for i, (_, _, net) in enumerate(remaining)], names, "b_")
        inputs = old_inputs | new_inputs
        outputs = [f"e{i}" for i in range(len(remaining))]
        with open(os.path.join(work_dir, f"{stem}_old.v"), "w") as handle:
            handle.write(module_text("logic", inputs, outputs, old_lines + old_body))
        with open(os.path.join(work_dir, f"{stem}_new.v"), "w") as handle:
            handle.write(module_text("logic", inputs, outputs, new_lines + new_body))
        log = run_abc(work_dir, f"cec -T 600 {stem}_old.v {stem}_new.v")
        with open(os.path.join(work_dir, f"{stem}_cec.log"), "w") as handle:
            handle.write(log)
        if "Networks are equivalent" in log:
            return differ
        failing = set()
        match = re.search(r"Verification failed for at least \d+ outputs?:\s+([^\n]*)", log)
        if match:
            failing.update(name for name in match.group(1).split() if name in outputs)
        match = re.search(r"Output (\S+): Value in Network1", log)
        if match and match.group(1) in outputs:
            failing.add(match.group(1))
        if "NOT EQUIVALENT" not in log or not failing:
            raise Unreadable(f"the equivalence check gave no verdict, see {work_dir}/{stem}_cec.log")
        keys = {remaining[int(name[1:])][0] for name in failing}
        differ.extend(sorted(keys))
        remaining = [entry for entry in remaining if entry[0] not in keys]
    return differ


def change_set(old, new, patterns, work_dir):
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    added = sorted(set(new_ends) - set(old_ends))
    for key in added:
        if key.split("/")[0] not in new.registers or not key.endswith("/D"):
            raise Unreadable(f"new endpoint {key} is not the data input of a register")
    common = sorted(set(old_ends) & set(new_ends))
    old_values = old.simulate([old_ends[key] for key in common], patterns)
    new_values = new.simulate([new_ends[key] for key in common], patterns)
    changed = [key for key in common if old_values[old_ends[key]] != new_values[new_ends[key]]]
    same = [(key, old_ends[key], new_ends[key]) for key in common if key not in changed]
    missed = compare(old, new, same, work_dir, "unchanged")
    return sorted(changed + missed), added, len(common), missed


# ---------------------------------------------------------------------------
# Cover and factoring
# ---------------------------------------------------------------------------

class Literal:
    """A signal that the patch may take as it stands: a net of the routed
    layout (any of the nets with that value), a port that needs a buffer,
    the new flop's output or a term built by the patch."""

    def __init__(self, value, kind, nets, label):
        self.value = value
        self.kind = kind
        self.nets = nets
        self.label = label


def cover(on, off, literals, mask):
    """Cubes of literals (literal, phase) that hold every point of on and
    none of off, built greedily: each literal added keeps the most
    uncovered points of on for each point of off that it keeps. Literals
    that a finished cube does not need are dropped, and so are cubes that
    the others cover."""
    def value_of(literal, phase):
        return literal.value if phase else ~literal.value & mask

    def cube_value(cube):
        value = mask
        for literal, phase in cube:
            value &= value_of(literal, phase)
        return value

    cubes = []
    remaining = on
    while remaining:
        cube, value_now = [], mask
        while value_now & off:
            best, best_score = None, None
            off_now = count(value_now & off)
            for literal in literals:
                for phase in (1, 0):
                    value = value_now & value_of(literal, phase)
                    kept_on = count(value & remaining)
                    if not kept_on:
                        continue
                    kept_off = count(value & off)
                    if kept_off == off_now:
                        continue
                    score = (kept_on / (kept_off + 1), kept_on, phase)
                    if best_score is None or score > best_score:
                        best, best_score = (literal, phase), score
            if best is None:
                raise Unreadable("no literal separates the remaining points of the cover")
            cube.append(best)
            value_now &= value_of(*best)
        for entry in list(cube):
            trial = [other for other in cube if other is not entry]
            if trial and not cube_value(trial) & off:
                cube = trial
        if not cube:
            raise Unreadable("a term of the cover is constant 1")
        cubes.append(cube)
        remaining &= ~cube_value(cube)
    for cube in list(cubes):
        others = [other for other in cubes if other is not cube]
        covered = 0
        for other in others:
            covered |= cube_value(other)
        if others and not on & ~covered:
            cubes = others
    return cubes


def factor(cubes):
    """An AND/OR tree of the cubes, taking out the literal that most cubes
    share, again and again."""
    cubes = [tuple(sorted(set(cube), key=lambda entry: (entry[0].label, entry[1]))) for cube in cubes]
    if any(not cube for cube in cubes):
        return ("one",)
    if len(cubes) == 1:
        cube = cubes[0]
        return cube_tree(cube)
    tally = collections.Counter(entry for cube in cubes for entry in cube)
    entry, times = max(tally.items(), key=lambda item: (item[1], item[0][0].label, item[0][1]))
    if times < 2:
        return ("or", tuple(cube_tree(cube) for cube in cubes))
    inside = [tuple(other for other in cube if other != entry) for cube in cubes if entry in cube]
    outside = [cube for cube in cubes if entry not in cube]
    inner = factor(inside)
    node = ("lit", entry[0], entry[1]) if inner == ("one",) else ("and", (("lit", entry[0], entry[1]), inner))
    if outside:
        return ("or", (node, factor(outside)))
    return node


def cube_tree(cube):
    if len(cube) == 1:
        return ("lit", cube[0][0], cube[0][1])
    return ("and", tuple(("lit", literal, phase) for literal, phase in cube))


def binary(node):
    """The same tree with two children at each AND and OR."""
    if node[0] == "lit":
        return node
    children = [binary(child) for child in node[1]]
    while len(children) > 2:
        paired = []
        for index in range(0, len(children) - 1, 2):
            paired.append((node[0], (children[index], children[index + 1])))
        if len(children) % 2:
            paired.append(children[-1])
        children = paired
    if len(children) == 1:
        return children[0]
    return (node[0], tuple(children))


# ---------------------------------------------------------------------------
# Mapping onto the spare kinds
# ---------------------------------------------------------------------------

class Mapper:
    """Covers a two-input AND/OR tree with the spare kinds at the least gate
    count. Each node can be made in either phase. A node is an AND or an OR
    of its children in some phase, and so takes an OA22 or AO22 (pins in
    pairs), an AOI22 or OAI22 (the pairs' complements) or a NOR2 or NAND2.
    A child of the other kind fills a pair with its own children; any other
    child takes both pins of a pair, which gives AND2, OR2 and the 21
    forms."""

    def __init__(self, available, complements):
        self.available = available      # (literal, phase) that exist as nets
        self.complements = complements  # literal -> literal of its complement
        self.memo = {}

    def cost(self, kind, duplicated=False):
        return 1 + (DUPLICATE_COST if duplicated else 0)

    def best(self, node, phase):
        key = (id(node), phase)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = (float("inf"), None)
        same = self.options(node, phase)
        self.memo[key] = min(same, key=lambda entry: entry[0]) if same else (float("inf"), None)
        other = self.options(node, 1 - phase)
        if other:
            cost, recipe = min(other, key=lambda entry: entry[0])
            if cost + self.cost("INV") < self.memo[key][0]:
                self.memo[key] = (cost + self.cost("INV"), ("INV", [recipe]))
        return self.memo[key]

    @staticmethod
    def form(node, phase):
        """'and' or 'or': what the node is in the phase, and the phase its
        children take in that form."""
        if node[0] == "and":
            return ("and", 1) if phase else ("or", 0)
        return ("or", 1) if phase else ("and", 0)

    def groups(self, child, phase, gate_form):
        """Ways to fill a pin pair with the child in the phase: its own two
        children where it has the other form, or the child on both pins."""
        result = [(self.best(child, phase), self.best(child, phase), True)]
        if child[0] != "lit":
            form, grand_phase = self.form(child, phase)
            if form != gate_form:
                first, second = child[1]
                result.append((self.best(first, grand_phase), self.best(second, grand_phase), False))
        return result

    def options(self, node, phase):
        if node[0] == "lit":
            _, literal, literal_phase = node
            wanted = literal_phase if phase else 1 - literal_phase
            if (literal, wanted) in self.available:
                return [(0, ("net", literal, wanted))]
            if not wanted and literal in self.complements:
                return [(0, ("net", self.complements[literal], 1))]
            return []
        form, child_phase = self.form(node, phase)
        left, right = node[1]
        plain, inverting, two = ("OA22", "AOI22", "NOR2") if form == "and" else ("AO22", "OAI22", "NAND2")
        result = []
        for kind, taken in ((plain, child_phase), (inverting, 1 - child_phase)):
            # the inverting kind takes each pair's complement, which has the
            # dual form, so the pair's phase flips with it
            for group_l in self.groups(left, taken, form if kind == plain else ("or" if form == "and" else "and")):
                for group_r in self.groups(right, taken, form if kind == plain else ("or" if form == "and" else "and")):
                    cost = group_l[0][0] + group_r[0][0] + (0 if group_l[2] else group_l[1][0]) \
                        + (0 if group_r[2] else group_r[1][0])
                    cost += self.cost(kind, group_l[2] or group_r[2])
                    result.append((cost, (kind, [group_l[0][1], group_l[1][1], group_r[0][1], group_r[1][1]])))
        (cost_l, make_l), (cost_r, make_r) = self.best(left, 1 - child_phase), self.best(right, 1 - child_phase)
        result.append((cost_l + cost_r + self.cost(two), (two, [make_l, make_r])))
        return [entry for entry in result if entry[0] != float("inf") and entry[1] is not None
                and all(item is not None for item in entry[1][1])]


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

class Patch:
    """The patch gates, each a spare kind with its input sources, shared
    where two recipes make the same gate."""

    def __init__(self):
        self.gates = []              # [kind, [sources]]
        self.index = {}

    def source(self, recipe, literal_source):
        if recipe[0] == "net":
            return literal_source(recipe[1], recipe[2], self)
        kind, inputs = recipe
        sources = tuple(self.source(item, literal_source) for item in inputs)
        key = (kind, sources)
        if key not in self.index:
            self.gates.append([kind, list(sources)])
            self.index[key] = ("gate", len(self.gates) - 1)
        return self.index[key]


def plan_patch(old, new, changed, added, patterns, unread_ports):
    """Terms, endpoint trees and the mapped patch, over the current patterns."""
    mask = patterns.mask
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    targets = changed + added
    new_values = new.simulate([new_ends[key] for key in targets], patterns)

    # Divisors: nets of the layout whose support lies in that of the change
    support = new.support([new_ends[key] for key in targets]) | old.support([old_ends[key] for key in changed])
    eligible = {}
    for net in old.order(list(old.gates)):
        _, master, sources, _, _, _ = old.gates[net]
        if all(source in eligible or (source in old.points and old.points[source] in support)
               or source in old.constants for source in sources):
            eligible[net] = True
    for net, key in old.points.items():
        if key in support and not key.startswith("port:"):
            eligible[net] = True
    nets = [net for net in eligible if not net.startswith("spare_")]
    old_values = old.simulate(nets + [old_ends[key] for key in changed], patterns)
    literals_by_value = {}
    for net in nets:
        value = old_values[net]
        if value in (0, mask):
            continue
        literal = literals_by_value.get(value)
        if literal is None:
            literal = Literal(value, "net", [], net)
            literals_by_value[value] = literal
        literal.nets.append(net)
    literals = list(literals_by_value.values())
    available = {(literal, 1) for literal in literals}
    complements = {}
    for literal in literals:
        complement = literals_by_value.get(~literal.value & mask)
        if complement is not None:
            complements[literal] = complement
    # Ports that the layout reads through a port buffer are reached by that
    # buffer's net, which is among the nets above. An unread port needs one.
    for port in unread_ports:
        key = f"port:{port}"
        if key in support:
            literal = Literal(patterns.value(key), "port", [port], port)
            literals.append(literal)
            available.add((literal, 1))
    for key in added:
        register = key.split("/")[0]
        output_key = f"{register}/QN"
        if output_key in support:
            literal = Literal(patterns.value(output_key), "flop", [], output_key)
            literals.append(literal)
            available.add((literal, 1))

    # Requirements of each changed endpoint on a term T: new = old | T, or
    # new = old & ~T. Endpoints whose requirements agree share one term.
    plans = {}
    requirements = []
    for key in changed:
        old_value = old_values[old_ends[key]]
        new_value = new_values[new_ends[key]]
        rise = new_value & ~old_value & mask
        fall = old_value & ~new_value & mask
        if new_value in literals_by_value:
            plans[key] = ("same", literals_by_value[new_value])
        elif not fall:
            requirements.append([key, "or", rise, ~new_value & mask])
        elif not rise:
            requirements.append([key, "and_not", fall, new_value])
        else:
            plans[key] = ("full", None)
    groups = []
    for requirement in sorted(requirements, key=lambda entry: -count(entry[2])):
        for group in groups:
            on = group["on"] | requirement[2]
            off = group["off"] | requirement[3]
            if not on & off:
                group["on"], group["off"] = on, off
                group["keys"].append(requirement[0])
                break
        else:
            groups.append({"on": requirement[2], "off": requirement[3], "keys": [requirement[0]]})
    for requirement in requirements:
        plans[requirement[0]] = (requirement[1], None)

    # A term that can also stay inside the new value of a register built
    # whole (the new flop's) is kept inside it, so that that register can
    # take the term as one of its cubes.
    whole = [new_values[new_ends[key]] for key in added] + \
            [new_values[new_ends[key]] for key in changed if plans[key][0] == "full"]
    for group in groups:
        for value in whole:
            if not group["on"] & ~value & mask:
                group["off"] |= ~value & mask

    terms = []
    for index, group in enumerate(groups):
        cubes = cover(group["on"], group["off"], literals, mask)
        tree = binary(factor(cubes))
        value = mask if tree == ("one",) else tree_value(tree, mask)
        term = Literal(value, "term", [], f"term{index}")
        term.tree = tree
        term.keys = group["keys"]
        terms.append(term)
        literals.append(term)
        for key in group["keys"]:
            plans[key] = (plans[key][0], term)

    trees = {}
    for key in changed:
        how, term = plans[key]
        endpoint = Literal(old_values[old_ends[key]], "net", [old_ends[key]], f"old:{key}")
        if how == "same":
            trees[key] = ("lit", term, 1)
        elif how == "or":
            trees[key] = ("or", (("lit", endpoint, 1), ("lit", term, 1)))
        elif how == "and_not":
            trees[key] = ("and", (("lit", endpoint, 1), ("lit", term, 0)))
        else:
            new_value = new_values[new_ends[key]]
            trees[key] = binary(factor(cover(new_value, ~new_value & mask, literals, mask)))
        available.add((endpoint, 1))
    for key in added:
        new_value = new_values[new_ends[key]]
        trees[key] = binary(factor(cover(new_value, ~new_value & mask, literals, mask)))

    # Each term is made once, in its cheaper phase, and then stands as an
    # available net for the endpoints and for later terms.
    patch = Patch()
    made = {}

    def literal_source(literal, phase, patch):
        if literal.kind == "term":
            return made[(literal, phase)]
        return ("literal", literal, phase)

    for term in terms:
        mapper = Mapper(available, complements)
        costs = {phase: mapper.best(term.tree, phase) for phase in (1, 0)}
        phase = 1 if costs[1][0] <= costs[0][0] else 0
        if costs[phase][1] is None:
            raise Unreadable(f"no mapping for {term.label}")
        made[(term, phase)] = patch.source(costs[phase][1], literal_source)
        available.add((term, phase))
    outputs = {}
    for key, tree in trees.items():
        mapper = Mapper(available, complements)
        cost, recipe = mapper.best(tree, 1)
        if recipe is None:
            raise Unreadable(f"no mapping for {key}")
        outputs[key] = patch.source(recipe, literal_source)

    # The mapped gates must give the new values on every pattern before any
    # proof is tried: a difference here is a fault of the mapping.
    values = []
    for kind, sources in patch.gates:
        values.append(gate_value(kind, [values[source[1]] if source[0] == "gate" else source[1].value
                                        for source in sources], mask))
    for key, source in outputs.items():
        value = values[source[1]] if source[0] == "gate" else source[1].value
        if value != new_values[new_ends[key]]:
            raise Unreadable(f"the mapped patch differs from the new netlist at {key} on the patterns")
    return patch, outputs, terms, trees, literals_by_value, new_values, old_values


def tree_value(tree, mask):
    if tree[0] == "lit":
        return tree[1].value if tree[2] else ~tree[1].value & mask
    values = [tree_value(child, mask) for child in tree[1]]
    result = mask if tree[0] == "and" else 0
    for value in values:
        result = result & value if tree[0] == "and" else result | value
    return result


# ---------------------------------------------------------------------------
# Layout places
# ---------------------------------------------------------------------------

def read_places(path):
    """{cell: (x, y)} and {pin: (x, y)} in um from a DEF."""
    cells, pins = {}, {}
    scale = 1000.0
    section = None
    statement = ""
    with open_text(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("PINS "):
                    section = "PINS"
                elif line.startswith("NETS "):
                    break
                continue
            if line.startswith("END "):
                section = None
                continue
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and index + 3 < len(words):
                    place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                    if section == "COMPONENTS":
                        cells[name] = place
                    else:
                        pins[name] = place
    return cells, pins


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    points = list(points)
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

def read_spares(path):
    """{cell: (kind, master, (x, y), tree, clock net)} from the spare list
    of the spare check. The list has a State column after the orientation
    (free or used); a spare that is already used is left out."""
    spares = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["Cell", "Master", "x", "(um)", "y"] or "State" not in header:
            raise Unreadable(f"{path}: the first line is not the spare list's header with its State column")
        for line in handle:
            words = line.split()
            if len(words) < 6 or not words[0].startswith("spare_"):
                raise Unreadable(f"{path}: unread line: {line.rstrip()}")
            match = re.match(r"spare_(\d+)_(\d+)_(\w+)$", words[0])
            if not match or words[5] not in ("free", "used"):
                raise Unreadable(f"{path}: unread line: {line.rstrip()}")
            if words[5] == "used":
                continue
            spares[words[0]] = (match.group(3), words[1], (float(words[2]), float(words[3])),
                                words[6] if len(words) > 6 else "", words[7] if len(words) > 7 else "")
    if not spares:
        raise Unreadable(f"{path} lists no free spare cell")
    return spares


def free_spare(old, cell, tie):
    """Every input on the tie net and, for a gate, the output open. A spare
    flop's output drives the next flop of its chain."""
    master, pins = old.instances[cell]
    for pin, net in pins.items():
        direction = old.masters[master].pins.get(pin)
        if direction == "OUTPUT":
            if old.loads.get(net) and not is_register(master):
                return False
        elif pin not in CLOCK_PINS and pin not in TEST_PINS and net != tie:
            return False
    return True


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Metal-only patch of a routed layout mapped onto its spare cells")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--layout-def", required=True, help="DEF of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--spares", required=True, help="spare list of the routed layout")
    parser.add_argument("--chains", required=True, help="scan chain report of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--flop-tree", default="clk_fab", help="tree of the changed registers")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--changes", required=True, help="Tcl change file for the layout")
    parser.add_argument("--netlist", required=True, help="patched netlist for the equivalence check")
    parser.add_argument("--registers", required=True,
                        help="sed script that gives each spare flop taken the name of its new register")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    masters = read_lefs(arguments.lef)
    functions = read_functions(arguments.liberty)
    old = Logic(arguments.layout, masters, functions)
    new = Logic(arguments.new, masters, functions)
    patterns = Patterns()

    # Change set
    changed, added, compared, missed = change_set(old, new, patterns, arguments.work)
    print(f"change set: {len(changed)} of {compared} endpoints changed, {len(added)} new: "
          + " ".join(changed + added), flush=True)
    if not changed and not added:
        raise Unreadable("the two netlists agree: nothing to patch")

    # Unread input ports of the layout
    unread = [port for port, direction in old.netlist.ports.items()
              if direction == "input" and not old.loads.get(port) and port not in HELD_INPUTS]

    # Map, prove over the named points, and add each counterexample
    for round_index in range(PROOF_ROUNDS):
        patch, outputs, terms, trees, literals_by_value, new_values, old_values = plan_patch(
            old, new, changed, added, patterns, unread)
        verdict, assignment = prove(old, new, patch, outputs, changed, added, arguments.work)
        kinds = collections.Counter(kind for kind, _ in patch.gates)
        print(f"round {round_index}: {len(patch.gates)} gates ({dict(sorted(kinds.items()))}), "
              f"{patterns.width + len(patterns.extra)} patterns, proof {verdict}", flush=True)
        if verdict == "equal":
            break
        # The counterexample and its neighbours one named point away
        patterns.add(assignment)
        for key in sorted(assignment):
            patterns.add(dict(assignment, **{key: not assignment[key]}))
    else:
        raise Unreadable(f"the patch did not prove equal in {PROOF_ROUNDS} rounds")

    # Places
    cells, pins = read_places(arguments.layout_def)
    spares = read_spares(arguments.spares)
    chains = read_chain_report(arguments.chains)
    plan = assign(old, patch, outputs, changed, added, cells, pins, spares, chains, arguments.flop_tree)

    write_changes(arguments.changes, old, patch, outputs, changed, added, plan)
    write_netlist(arguments.layout, arguments.netlist, old, patch, outputs, changed, added, plan)
    write_register_names(arguments.registers, new, added, plan)
    write_report(arguments, old, changed, added, compared, missed, patch, terms, plan, patterns, cells, spares)


# ---------------------------------------------------------------------------
# Proof of the patch
# ---------------------------------------------------------------------------

def patch_nets(old, patch, outputs):
    """Gates of the patch as (kind, input nets, output net) over the layout's
    nets, with a literal taken on its first net (the proof does not care
    which of the equal nets feeds a gate)."""
    def net_of(source):
        if source[0] == "gate":
            return f"patch_gate_{source[1]}"
        literal = source[1]
        return "patch_flop_output" if literal.kind == "flop" else literal.nets[0]

    gates = [(kind, [net_of(source) for source in sources], f"patch_gate_{index}")
             for index, (kind, sources) in enumerate(patch.gates)]
    return gates, {key: net_of(source) for key, source in outputs.items()}


def prove(old, new, patch, outputs, changed, added, work_dir):
    """Combinational proof of each changed endpoint, patched layout against
    the new netlist, with the new register's output as a named point. On a
    difference the counterexample's values of the named points come back."""
    gates, ends = patch_nets(old, patch, outputs)
    new_ends = new.endpoints()
    extra_points = {"patch_flop_output": f"{added[0].split('/')[0]}/QN"} if added else {}
    names = {}
    keys = changed + added
    old_lines, old_body, old_inputs = write_logic(old, [(f"e{i}", ends[key]) for i, key in enumerate(keys)],
                                                  names, "a_", gates, extra_points)
    new_lines, new_body, new_inputs = write_logic(new, [(f"e{i}", new_ends[key]) for i, key in enumerate(keys)],
                                                  names, "b_")
    inputs = old_inputs | new_inputs
    difference = " | ".join(f"(a_e{i} ^ b_e{i})" for i in range(len(keys)))
    body = [line.replace("assign e", "assign a_e") for line in old_body] + \
           [line.replace("assign e", "assign b_e") for line in new_body]
    wires = [f"  wire a_e{i}, b_e{i};" for i in range(len(keys))]
    lines = wires + old_lines + new_lines + body + [f"  assign differ = {difference};"]
    with open(os.path.join(work_dir, "patch_miter.v"), "w") as handle:
        handle.write(module_text("miter", inputs, ["differ"], lines))
    path = os.path.join(work_dir, "patch_cex.txt")
    if os.path.exists(path):
        os.remove(path)
    log = run_abc(work_dir, "read_verilog patch_miter.v; strash; sat; write_cex -n patch_cex.txt")
    with open(os.path.join(work_dir, "patch_proof.log"), "w") as handle:
        handle.write(log)
    if re.search(r"\bUNSATISFIABLE\b", log):
        return "equal", None
    if not re.search(r"\bSATISFIABLE\b", log) or not os.path.exists(path):
        raise Unreadable(f"the proof of the patch gave no verdict, see {work_dir}/patch_proof.log")
    by_name = {value: key for key, value in names.items()}
    assignment = {}
    with open(path) as handle:
        for line in handle:
            for name, value in re.findall(r"(p\d+)\s*=\s*([01])", line):
                if name in by_name:
                    assignment[by_name[name]] = value == "1"
    os.remove(path)
    if not assignment:
        raise Unreadable(f"the counterexample of the patch could not be read, see {work_dir}/patch_proof.log")
    return "different", assignment


# ---------------------------------------------------------------------------
# Spare assignment
# ---------------------------------------------------------------------------

def assign(old, patch, outputs, changed, added, cells, pins, spares, chains, flop_tree):
    """Each gate of the patch goes to the nearest free spare of its kind,
    the new register to the nearest spare flop of its tree's ungated net
    that stands in a chain of that tree. Gates that drive endpoints come
    first, each placed toward its loads and the nets it taps."""
    tie_of = {}
    for cell in spares:
        tie_of[cell] = re.match(r"(spare_\d+_\d+)_", cell).group(1) + "_low"
    free = {cell for cell in spares if cell in old.instances and free_spare(old, cell, tie_of[cell])}
    old_ends = old.endpoints()
    endpoint_cell = {}
    for key in changed:
        register = key.split("/")[0]
        endpoint_cell[key] = old.registers.get(register, register)
    anchor = mean(cells[cell] for cell in endpoint_cell.values() if cell in cells)

    # New register
    chain_of = {}
    for index, (clock, _, flops) in chains.items():
        for position, flop in enumerate(flops):
            chain_of[flop] = (index, clock, position)
    plan = {"gates": {}, "flop": None, "taps": {}, "buffers": {}}
    if added:
        candidates = [cell for cell in free if spares[cell][0] == "flop" and spares[cell][3] == flop_tree
                      and cell in chain_of and chain_of[cell][1] == flop_tree]
        if not candidates:
            raise Unreadable(f"no free spare flop on the {flop_tree} tree in a {flop_tree} chain")
        flop = min(candidates, key=lambda cell: (distance(spares[cell][2], anchor), cell))
        plan["flop"] = flop
        plan["flop_chain"] = chain_of[flop]
        free.discard(flop)

    # Loads of each gate: endpoints and other gates
    loads = collections.defaultdict(list)
    for key, source in outputs.items():
        if source[0] == "gate":
            loads[source[1]].append(("end", key))
    for index, (kind, sources) in enumerate(patch.gates):
        for source in sources:
            if source[0] == "gate":
                loads[source[1]].append(("gate", index))
    order = []
    seen = set()

    def visit(index):
        if index in seen:
            return
        seen.add(index)
        order.append(index)
        for _, sources in [patch.gates[index]]:
            for source in sources:
                if source[0] == "gate":
                    visit(source[1])

    for key in changed + added:
        if outputs[key][0] == "gate":
            visit(outputs[key][1])
    for index in range(len(patch.gates)):
        visit(index)

    def place_of_load(load):
        if load[0] == "end":
            if load[1] in added:
                return spares[plan["flop"]][2]
            return cells.get(endpoint_cell[load[1]], anchor)
        if load[1] in plan["gates"]:
            return spares[plan["gates"][load[1]]][2]
        return None

    def literal_place(literal, near):
        """The nearest point of a literal's nets to a place: a pin of the
        net, or the port's pin."""
        if literal.kind == "flop":
            return spares[plan["flop"]][2], None
        if literal.kind == "port":
            return pins.get(literal.nets[0], near), literal.nets[0]
        best = None
        for net in literal.nets:
            ends = [old.drivers.get(net)] + old.loads.get(net, [])
            for end in ends:
                if end is None:
                    continue
                place = pins.get(end[1]) if end[0] == "PORT" else cells.get(end[0])
                if place is not None and (best is None or distance(place, near) < best[0]):
                    best = (distance(place, near), place, net)
        if best is None:
            return near, literal.nets[0]
        return best[1], best[2]

    kind_name = {kind: entry[0] for kind, entry in SPARE_KINDS.items()}
    for index in order:
        kind, sources = patch.gates[index]
        load_places = [place for place in (place_of_load(load) for load in loads[index]) if place is not None]
        near = mean(load_places) if load_places else anchor
        input_places = []
        for source in sources:
            if source[0] == "literal":
                input_places.append(literal_place(source[1], near)[0])
        target = mean(load_places + input_places) if load_places or input_places else anchor
        wanted = kind_name[kind]
        candidates = [cell for cell in free if spares[cell][0] == wanted
                      or (wanted == "inverter" and spares[cell][0].startswith("inverter"))]
        if not candidates:
            raise Unreadable(f"no free spare {wanted} left")
        cell = min(candidates, key=lambda name: (distance(spares[name][2], target), name))
        plan["gates"][index] = cell
        free.discard(cell)

    # Taps: each literal input takes the net of its value nearest the gate,
    # and an unread port a port buffer from the cluster nearest its pin.
    for index, (kind, sources) in enumerate(patch.gates):
        place = spares[plan["gates"][index]][2]
        for pin_index, source in enumerate(sources):
            if source[0] != "literal":
                continue
            literal = source[1]
            if literal.kind == "port":
                port = literal.nets[0]
                if port not in plan["buffers"]:
                    pin_place = pins.get(port)
                    candidates = [cell for cell in free if spares[cell][0] == "buffer"]
                    cell = min(candidates, key=lambda name: (distance(spares[name][2], pin_place), name))
                    free.discard(cell)
                    plan["buffers"][port] = cell
            elif literal.kind == "net":
                plan["taps"][(index, pin_index)] = literal_place(literal, place)[1]
    plan["tie_of"] = tie_of
    return plan


# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

def connections(old, patch, outputs, changed, added, plan):
    """Every pin that the patch connects: (cell, pin, net kind, net name).
    Net kinds are 'net' for a net of the layout, 'new' for a net the patch
    creates, and 'port' for an input port's own net."""
    result = []
    new_nets = {}

    def new_net(key):
        if key not in new_nets:
            new_nets[key] = f"spare_patch_net_{len(new_nets) + 1}"
        return new_nets[key]

    def literal_net(literal, tap_key):
        if literal.kind == "flop":
            net = old.instances[plan["flop"]][1]["QN"]
            return ("net", net, None)
        if literal.kind == "port":
            return ("new", new_net(("port", literal.nets[0])), plan["buffers"][literal.nets[0]])
        return ("net", plan["taps"].get(tap_key, literal.nets[0]), None)

    buffers_done = set()
    for index, (kind, sources) in enumerate(patch.gates):
        cell = plan["gates"][index]
        pin_names = SPARE_KINDS[kind][1]
        for pin_index, (pin, source) in enumerate(zip(pin_names, sources)):
            if source[0] == "gate":
                result.append((cell, pin, "new", new_net(("gate", source[1]))))
                continue
            literal = source[1]
            net_kind, net, _ = literal_net(literal, (index, pin_index))
            result.append((cell, pin, net_kind, net))
            if literal.kind == "port" and literal.nets[0] not in buffers_done:
                buffers_done.add(literal.nets[0])
                buffer = plan["buffers"][literal.nets[0]]
                result.append((buffer, "A", "port", literal.nets[0]))
                result.append((buffer, "Y", "new", new_net(("port", literal.nets[0]))))
        result.append((cell, "Y", "new", new_net(("gate", index))))
    for key in changed + added:
        register = key.split("/")[0]
        cell = plan["flop"] if key in added else old.registers.get(register, register)
        source = outputs[key]
        if source[0] == "gate":
            result.append((cell, "D", "new", new_net(("gate", source[1]))))
        else:
            net_kind, net, _ = literal_net(source[1], ("end", key))
            result.append((cell, "D", net_kind, net))
    return result


def write_changes(path, old, patch, outputs, changed, added, plan):
    lines = ["# Change set written by scripts/eco_spares.py", ""]
    used = sorted(set(plan["gates"].values()) | set(plan["buffers"].values()) | ({plan["flop"]} if plan["flop"] else set()))
    for cell in used:
        lines.append(f"spare_take {cell} {plan['tie_of'][cell]}")
    lines.append("")
    for cell, pin, kind, net in connections(old, patch, outputs, changed, added, plan):
        lines.append(f"spare_connect {{{cell}}} {pin} {kind} {{{net}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_netlist(layout_path, output_path, old, patch, outputs, changed, added, plan):
    """The layout's netlist with the patch's connections, for the
    equivalence check before the layout is touched."""
    edits = {}
    new_nets = set()
    for cell, pin, kind, net in connections(old, patch, outputs, changed, added, plan):
        edits[(cell, pin)] = net
        if kind == "new":
            new_nets.add(net)
    header = re.compile(r"^ (\S+) (\\\S+|\S+)\s+\(")
    connection = re.compile(r"\.([A-Za-z0-9_]+)\(([^()]*)\)")
    current = None
    pending = set(edits)
    output = []
    declared = False
    with open(layout_path) as handle:
        for line in handle:
            if not declared and line.startswith(" wire "):
                for net in sorted(new_nets):
                    output.append(f" wire {net};\n")
                declared = True
            match = header.match(line)
            if match and match.group(1) not in ("input", "output", "wire", "inout"):
                current = match.group(2).lstrip("\\")
            if current is not None:
                def replace(found):
                    key = (current, found.group(1))
                    if key in edits:
                        pending.discard(key)
                        net = edits[key]
                        text = net if re.fullmatch(r"[A-Za-z0-9_]+(\[\d+\])?", net) else f"\\{net} "
                        return f".{found.group(1)}({text})"
                    return found.group(0)
                line = connection.sub(replace, line)
                # an open output pin is listed empty or not at all
                if line.rstrip().endswith(");"):
                    missing = [key for key in pending if key[0] == current]
                    if missing:
                        added_text = "".join(f",\n    .{pin}({edits[(cell, pin)]})" for cell, pin in sorted(missing))
                        line = line.rstrip()[:-2] + added_text + ");\n"
                        for key in missing:
                            pending.discard(key)
                    current = None
            output.append(line)
    if pending:
        raise Unreadable(f"patched netlist: pins not found: {sorted(pending)[:5]}")
    with open(output_path, "w") as handle:
        handle.write("".join(output))


def write_register_names(path, new, added, plan):
    """The equivalence check pairs registers by name, and does not find the
    spare flop's partner by its behaviour, so the netlist copy that it reads
    names the flop as the new register."""
    lines = ["# Spare flops named as their new registers, for the equivalence check"]
    for key in added:
        register = new.registers[key.split("/")[0]]
        escaped = register.replace("\\", "\\\\").replace("/", "\\/").replace("&", "\\&")
        lines.append(f"s/ {plan['flop']} (/ \\\\{escaped} (/")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_report(arguments, old, changed, added, compared, missed, patch, terms, plan, patterns, cells, spares):
    rule = "-" * 78
    kinds = collections.Counter(kind for kind, _ in patch.gates)
    used_buffers = [cell for key, cell in plan["buffers"].items() if not isinstance(key, tuple)]
    used_inverters = [cell for key, cell in plan["buffers"].items() if isinstance(key, tuple)]
    kinds_all = collections.Counter(kinds)
    kinds_all["BUF"] += len(used_buffers)
    kinds_all["INV"] += len(used_inverters)
    total = sum(kinds_all.values())
    lines = [rule, "Metal-only patch on spare cells", rule, "",
             f"Routed netlist     {arguments.layout}",
             f"Changed netlist    {arguments.new}", "",
             f"Endpoints compared {compared}",
             f"Changed            {len(changed)}" + (f" ({len(missed)} found by the proof alone)" if missed else ""),
             f"New registers      {len(added)}",
             f"Patterns           {patterns.width} random, {len(patterns.extra)} from counterexamples",
             f"Spare gates used   {total}, and {1 if plan['flop'] else 0} spare flop", ""]
    lines.append("Gates by kind:")
    for kind in SPARE_KINDS:
        lines.append(f"  {kind:<6} {kinds_all.get(kind, 0):3d}")
    lines += ["", "Changed endpoints:"] + [f"  {key}" for key in changed]
    lines += ["", "New registers:"] + [f"  {key}  on {plan['flop']}, chain {plan['flop_chain'][0]} "
                                       f"({plan['flop_chain'][1]}), position {plan['flop_chain'][2]}"
                                       for key in added]
    lines += ["", "Shared terms:"] + [f"  {term.label}: endpoints {' '.join(term.keys)}" for term in terms]
    lines += ["", "Spares used, with their sites (um):"]
    used = []
    for index, cell in sorted(plan["gates"].items()):
        used.append((cell, patch.gates[index][0]))
    for key, cell in plan["buffers"].items():
        used.append((cell, "INV" if isinstance(key, tuple) else "BUF (port buffer of " + key + ")"))
    if plan["flop"]:
        used.append((plan["flop"], "scan flop"))
    for cell, role in sorted(used):
        x, y = spares[cell][2]
        lines.append(f"  {cell:<28} {spares[cell][1]:<22} {x:8.3f} {y:8.3f}  {role}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[7:]))


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
