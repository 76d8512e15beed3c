#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cones.py    Change set of a functional ECO
# ---------------------------------------------------------------------------

import argparse
import collections
import gzip
import hashlib
import os
import re
import subprocess
import sys

sys.setrecursionlimit(200000)

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

CELL_SUFFIX = re.compile(r"x\d+(p\d+)?f?_ASAP7_75t_(L|R|SL)$|xp\d+_ASAP7_75t_(L|R|SL)$")


def cell_function(master):
    """Logic function of a standard cell: its name without drive and threshold."""
    return CELL_SUFFIX.sub("", master)


def is_register(master):
    return re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", master) is not None


def is_clock_gate(master):
    return master.startswith("ICG")


def is_tie(master):
    return master.startswith("TIE")


def is_buffer(master):
    return cell_function(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def read_pin_directions(lef_files):
    """{master: {pin: direction}} from LEF macros."""
    directions = collections.defaultdict(dict)
    for path in lef_files:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def base_name(name):
    """Register name without the suffix that synthesis gives its cell type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\(\s*$")
    CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$")
    PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z0-9_]+);")

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        current = None
        with open(path) as handle:
            for line in handle:
                match = self.PORT.match(line)
                if match and current is None:
                    direction, _, high, low, name = match.groups()
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for bit in range(int(low), int(high) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                    continue
                match = self.INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    master, name = match.groups()
                    name = name[1:] if name.startswith("\\") else name
                    current = (name, master, {})
                    self.instances[name] = current[1:]
                    continue
                if current is None:
                    continue
                match = self.CONNECTION.match(line)
                if match:
                    pin, value = match.groups()
                    value = value.strip()
                    if value.startswith("{"):
                        nets = [net.strip() for net in value.strip("{} ").split(",")]
                        width = len(nets)
                        for index, net in enumerate(nets):
                            current[2][f"{pin}[{width - 1 - index}]"] = self.net_name(net)
                    elif value:
                        current[2][pin] = self.net_name(value)
                    continue
                if line.strip() == ");":
                    current = None
        for name, (master, pins) in self.instances.items():
            master_pins = directions.get(master)
            if master_pins is None:
                raise SystemExit(f"error: no LEF macro {master} for {name} in {path}")
            for pin, net in pins.items():
                direction = master_pins.get(pin)
                if direction is None:
                    raise SystemExit(f"error: {master} has no pin {pin} ({name} in {path})")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise SystemExit(f"error: net {net} has two drivers in {path}")
                    self.drivers[net] = ("cell", name, pin)
                else:
                    self.loads[net].append(("cell", name, pin))
        self.register_names = {base_name(name): name for name, (master, _) in self.instances.items()
                               if is_register(master)}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port, None)
            else:
                self.loads[port].append(("port", port, None))

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:]
        return text

    def master(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]

    def direction(self, name, pin):
        return self.directions[self.master(name)][pin]

    def is_boundary(self, name):
        master = self.master(name)
        return is_register(master) or is_clock_gate(master) or not CELL_SUFFIX.search(master)


# ---------------------------------------------------------------------------
# Signatures
# ---------------------------------------------------------------------------

class Signatures:
    """Structural hash of the logic that drives each net, down to registers,
    clock gates, macros, ports and constants, which are known by name."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of_net(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'h0"):
            value = "const0"
        elif net in ("1'b1", "1'h1"):
            value = "const1"
        elif net not in self.netlist.drivers:
            value = "undriven"
        else:
            kind, name, pin = self.netlist.drivers[net]
            if kind == "port":
                value = f"port:{name}"
            else:
                master = self.netlist.master(name)
                if self.netlist.is_boundary(name):
                    value = f"cell:{base_name(name)}/{pin}"
                elif is_tie(master):
                    value = f"tie:{cell_function(master)}"
                elif is_buffer(master):
                    value = self.of_net(self.netlist.pins(name)["A"])
                else:
                    inputs = []
                    for input_pin, input_net in sorted(self.netlist.pins(name).items()):
                        if self.netlist.direction(name, input_pin) != "OUTPUT":
                            inputs.append(f"{input_pin}={self.of_net(input_net)}")
                    text = f"{cell_function(master)}/{pin}(" + ",".join(inputs) + ")"
                    value = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = value
        return value


# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------

def endpoints(netlist):
    """{key: net} for every input of a register, clock gate or macro, and every
    output port. Clock pins are left out: new flops take their clock by query
    in the layout."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        if not netlist.is_boundary(name):
            continue
        for pin, net in pins.items():
            if netlist.direction(name, pin) != "OUTPUT" and pin not in ("CLK", "clk"):
                result[f"{base_name(name)}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction != "input":
            result[f"port:{port}"] = port
    return result


def gate_enable(netlist, key):
    """Nets that open the clock gate in front of a register's clock pin, or
    None for a register on an ungated clock. Synthesis may choose the data
    input freely while the gate is shut, so it is compared only while open."""
    if not key.endswith("/D"):
        return None
    name = netlist.register_names.get(key[:-2])
    if name is None:
        return None
    clock = netlist.pins(name).get("CLK")
    driver = netlist.drivers.get(clock)
    if driver is None or driver[0] != "cell" or not is_clock_gate(netlist.master(driver[1])):
        return None
    pins = netlist.pins(driver[1])
    return [pins["ENA"], pins["SE"]]


# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------

def read_functions(liberty_files):
    """{master: {output pin: Verilog expression}} from Liberty."""
    functions = collections.defaultdict(dict)
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    function_pattern = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


# ---------------------------------------------------------------------------
# Combinational comparison
# ---------------------------------------------------------------------------

class LogicWriter:
    """Writes the logic between the named points of a netlist as one module
    of assigns: the named points (ports, register, clock-gate and macro
    outputs) are inputs, the chosen endpoints are outputs."""

    def __init__(self, netlist, functions, names, prefix):
        self.netlist = netlist
        self.prefix = prefix
        self.functions = functions
        self.names = names
        self.lines = []
        self.inputs = set()
        self.done = set()

    def point(self, key):
        if key not in self.names:
            self.names[key] = f"p{len(self.names)}"
        return self.names[key]

    def net(self, net):
        """Verilog name of a net, writing the logic that drives it."""
        if net in ("1'b0", "1'h0"):
            return "1'b0"
        if net in ("1'b1", "1'h1"):
            return "1'b1"
        if net not in self.netlist.drivers:
            return "1'bx"
        kind, name, pin = self.netlist.drivers[net]
        if kind == "port":
            wire = self.point(f"port:{name}")
            self.inputs.add(wire)
            return wire
        master = self.netlist.master(name)
        if self.netlist.is_boundary(name):
            wire = self.point(f"{base_name(name)}/{pin}")
            self.inputs.add(wire)
            return wire
        if is_tie(master):
            return "1'b1" if cell_function(master) == "TIEHI" else "1'b0"
        wire = self.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)
        if wire in self.done:
            return wire
        self.done.add(wire)
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            raise SystemExit(f"error: no Liberty function for {master} pin {pin}")
        pins = self.netlist.pins(name)
        expression = re.sub(r"\b([A-Za-z][A-Za-z0-9_]*)\b",
                            lambda match: self.net(pins[match.group(1)]), function)
        self.lines.append(f"  wire {wire};")
        self.lines.append(f"  assign {wire} = {expression};")
        return wire

    def module(self, title, outputs, all_inputs):
        body = []
        for key, net in outputs:
            expression = self.net(net)
            enable = gate_enable(self.netlist, key)
            if enable:
                expression = f"({self.net(enable[0])} | {self.net(enable[1])}) & {expression}"
            body.append(f"  assign {self.point(key)}_end = {expression};")
        ports = sorted(all_inputs) + [f"{self.point(key)}_end" for key, _ in outputs]
        text = [f"module {title}(" + ", ".join(ports) + ");"]
        text += [f"  input {name};" for name in sorted(all_inputs)]
        text += [f"  output {self.point(key)}_end;" for key, _ in outputs]
        text += self.lines + body + ["endmodule", ""]
        return "\n".join(text)


def functional_changes(old, new, candidates, functions, work_dir):
    """Endpoints among the candidates whose logic differs between the two
    netlists, with the named points matched by name. Equivalence checking
    names a few failing endpoints at a time; they are taken out and the
    check runs again until the rest are proved equal. An endpoint that the
    check cannot decide counts as changed."""
    os.makedirs(work_dir, exist_ok=True)
    names = {}
    old_writer = LogicWriter(old, functions, names, "old_")
    new_writer = LogicWriter(new, functions, names, "new_")
    for key, _, _ in candidates:
        old_writer.point(key)
    for key, net, _ in candidates:
        old_writer.net(net)
        for enable in gate_enable(old, key) or []:
            old_writer.net(enable)
    for key, _, net in candidates:
        new_writer.net(net)
        for enable in gate_enable(new, key) or []:
            new_writer.net(enable)
    inputs = old_writer.inputs | new_writer.inputs
    by_name = {f"{value}_end": key for key, value in names.items()}
    remaining = list(candidates)
    changed = []
    for round_index in range(int(os.environ.get('ECO_ROUNDS', '200'))):
        if not remaining:
            break
        old_path = os.path.join(work_dir, "old_logic.v")
        new_path = os.path.join(work_dir, "new_logic.v")
        with open(old_path, "w") as handle:
            handle.write(old_writer.module("logic", [(key, net) for key, net, _ in remaining], inputs))
        with open(new_path, "w") as handle:
            handle.write(new_writer.module("logic", [(key, net) for key, _, net in remaining], inputs))
        result = subprocess.run(["yosys-abc", "-c", "cec old_logic.v new_logic.v"], cwd=work_dir,
                                capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
        log = result.stdout + result.stderr
        with open(os.path.join(work_dir, "cec.log"), "w") as handle:
            handle.write(log)
        if "Networks are equivalent" in log:
            return sorted(changed)
        failing = []
        match = re.search(r"Verification failed for at least \d+ outputs?:\s+([^\n]*)", log)
        if match:
            failing = [name for name in match.group(1).split() if name in by_name]
        match = re.search(r"Output (\S+): Value in Network1", log)
        if match and match.group(1) in by_name:
            failing.append(match.group(1))
        if "NOT EQUIVALENT" not in log or not failing:
            raise SystemExit(f"error: the equivalence check gave no verdict, see {work_dir}/cec.log")
        failing = set(by_name[name] for name in failing)
        print(f"round {round_index}: {len(remaining)} left, differ: {' '.join(sorted(failing))}", flush=True)
        changed.extend(sorted(failing))
        remaining = [entry for entry in remaining if entry[0] not in failing]
    raise SystemExit("error: the equivalence check did not settle in 200 rounds")


# ---------------------------------------------------------------------------
# Cones to copy
# ---------------------------------------------------------------------------

def scan_master(master):
    """The scan twin of a flip-flop, as the floorplan's scan swap takes it."""
    match = re.match(r"^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", master)
    if not match:
        raise SystemExit(f"error: a new register is a {master}, which has no scan twin")
    return f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}"


class ConeCopy:
    """Copies the fan-in cones of the changed endpoints from the patched
    netlist. A gate whose function and inputs equal those of a gate of the
    frozen netlist that the layout still holds is not copied: its output is
    used where it lies."""

    def __init__(self, old, new, layout_cells, prefix):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.commands = []
        self.cells = []
        self.reused = set()
        self.memo = {}
        self.index = {}
        for name, (master, pins) in old.instances.items():
            if name not in layout_cells or old.is_boundary(name) or is_tie(master) or is_buffer(master):
                continue
            inputs = tuple(sorted((pin, self.root(old, net)) for pin, net in pins.items()
                                  if old.direction(name, pin) != "OUTPUT"))
            for pin, net in pins.items():
                if old.direction(name, pin) == "OUTPUT":
                    self.index.setdefault((cell_function(master), pin, inputs), (name, pin))

    @staticmethod
    def root(netlist, net):
        """A net seen through the buffers that drive it."""
        while net in netlist.drivers and netlist.drivers[net][0] == "cell" \
                and is_buffer(netlist.master(netlist.drivers[net][1])):
            net = netlist.pins(netlist.drivers[net][1])["A"]
        return net

    def reference(self, net):
        """The layout's reference for a net of the patched netlist, copying
        the gate that drives it where no gate of the layout serves."""
        net = self.root(self.new, net)
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            result = ("tie", 1 if net.endswith("1") else 0)
        elif net not in self.new.drivers:
            raise SystemExit(f"error: net {net} of the patched netlist has no driver")
        else:
            kind, name, pin = self.new.drivers[net]
            master = self.new.master(name) if kind == "cell" else None
            if kind == "port":
                result = ("port", name)
            elif is_tie(master):
                result = ("tie", 1 if cell_function(master) == "TIEHI" else 0)
            elif self.new.is_boundary(name):
                old_name = self.old.register_names.get(base_name(name))
                if old_name is None and name in self.old.instances:
                    old_name = name
                if old_name is not None:
                    result = ("old", old_name, pin)
                elif is_register(master):
                    result = ("cell", name, pin)
                else:
                    raise SystemExit(f"error: {name} ({master}) is new and not a register")
            else:
                result = self.gate(name, pin)
        self.memo[net] = result
        return result

    def gate(self, name, pin):
        master, pins = self.new.instances[name]
        inputs = {input_pin: self.reference(net) for input_pin, net in pins.items()
                  if self.new.direction(name, input_pin) != "OUTPUT"}
        if all(entry[0] in ("old", "port") for entry in inputs.values()):
            old_nets = []
            for input_pin, entry in sorted(inputs.items()):
                old_nets.append((input_pin, self.old_net(entry)))
            found = self.index.get((cell_function(master), pin, tuple(old_nets)))
            if found is not None:
                self.reused.add(found[0])
                return ("old", found[0], found[1])
        copy = self.copy_name(name)
        if copy not in self.cells:
            self.cells.append(copy)
            self.commands.append(f"eco_cell {{{copy}}} {master}")
            for input_pin, entry in sorted(inputs.items()):
                self.commands.append(f"eco_connect {{{copy}}} {input_pin} {self.text(entry)}")
        return ("cell", copy, pin)

    def old_net(self, entry):
        if entry[0] == "port":
            return entry[1]
        _, name, pin = entry
        return self.root(self.old, self.old.pins(name)[pin])

    def copy_name(self, name):
        return self.prefix + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")

    @staticmethod
    def text(entry):
        return "{" + " ".join("{" + str(part) + "}" for part in entry) + "}"


def clock_root(netlist, name):
    """The cell behind a register's clock pin, through buffers: the clock
    mux of its tree, or the clock gate that it sits behind."""
    net = ConeCopy.root(netlist, netlist.pins(name)["CLK"])
    kind, driver, _ = netlist.drivers[net]
    if kind != "cell":
        raise SystemExit(f"error: the clock of {name} comes straight from port {driver}")
    return driver


def layout_cells(path):
    """Instance names of a layout's netlist."""
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z0-9_]+\s+(\\\S+|[A-Za-z0-9_]+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1)
                names.add(name[1:] if name.startswith("\\") else name)
    return names


def main():
    parser = argparse.ArgumentParser(description="Change set of a functional ECO")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_", help="start of the names of copied gates")
    parser.add_argument("--work", required=True, help="folder for the comparison")
    parser.add_argument("--output", required=True, help="change set, as Tcl commands")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_pin_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    in_layout = layout_cells(arguments.layout)

    # Changed endpoints
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    added = sorted(set(new_ends) - set(old_ends))
    removed = sorted(set(old_ends) - set(new_ends))
    if removed:
        raise SystemExit("error: the patch removes endpoints, which this stage does not take: "
                         + " ".join(removed))
    candidates = [(key, old_ends[key], net) for key, net in sorted(new_ends.items())
                  if key in old_ends and new_signatures.of_net(net) != old_signatures.of_net(old_ends[key])]
    changed = functional_changes(old, new, candidates, functions, arguments.work)

    # Cones
    copy = ConeCopy(old, new, in_layout, arguments.prefix)
    registers = []
    for key in added:
        name = new.register_names.get(key.rsplit("/", 1)[0])
        if name is None:
            raise SystemExit(f"error: new endpoint {key} is not a register input")
        if name not in registers:
            registers.append(name)
    endpoint_lines = []
    for name in registers:
        master = new.master(name)
        copy.commands.append(f"eco_register {{{name}}} {scan_master(master)} {{{clock_root(new, name)}}}")
    for name in registers:
        for pin, net in sorted(new.pins(name).items()):
            if new.direction(name, pin) != "OUTPUT" and pin != "CLK":
                copy.commands.append(f"eco_connect {{{name}}} {pin} {copy.text(copy.reference(net))}")
    for key in changed:
        target, pin = key.rsplit("/", 1)
        net = new_ends[key]
        if target.startswith("port:"):
            copy.commands.append(f"eco_port {{{target[5:]}}} {copy.text(copy.reference(net))}")
            endpoint_lines.append(f"output port {target[5:]}")
            continue
        name = old.register_names.get(target, target)
        if name not in in_layout:
            raise SystemExit(f"error: changed endpoint {key} has no cell {name} in the layout")
        copy.commands.append(f"eco_connect {{{name}}} {pin} {copy.text(copy.reference(net))}")
        endpoint_lines.append(f"{name}/{pin}")

    with open(arguments.output, "w") as handle:
        handle.write("# Change set written by scripts/eco_cones.py\n")
        handle.write("\n".join(copy.commands) + "\n")

    rule = "-" * 78
    lines = [rule, "Change set of the functional ECO", rule, "",
             f"Frozen netlist     {arguments.old}",
             f"Patched netlist    {arguments.new}",
             f"Frozen layout      {arguments.layout}", "",
             f"Endpoints          {len(new_ends)}",
             f"Built differently  {len(candidates)}, each compared in logic",
             f"Changed            {len(changed)}",
             f"New registers      {len(registers)}",
             f"Gates copied       {len(copy.cells)}",
             f"Gates of the layout used by the copies  {len(copy.reused)}", "",
             "New registers and their clock roots:"]
    lines += [f"  {name}  {clock_root(new, name)}" for name in registers]
    lines += ["", "Changed endpoints:"] + [f"  {line}" for line in endpoint_lines]
    lines += ["", "Gates copied from the patched netlist:"] + [f"  {name}" for name in copy.cells]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[4:14]))


if __name__ == "__main__":
    main()
