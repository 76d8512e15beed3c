# ---------------------------------------------------------------------------
# layout_files.py    LEF, DEF and netlist readers for target scripts
# ---------------------------------------------------------------------------

import gzip
import os
import re
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
]

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")


class Unreadable(Exception):
    pass


def open_text(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        return self.kind.startswith(PHYSICAL_CLASSES)


def read_lefs(paths=None):
    """{master name: Master} with class, size and pin directions."""
    masters = {}
    for path in paths or [os.path.join(PLATFORM, lef) for lef in LEFS]:
        master = pin = None
        with open_text(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;").strip()
                elif words[0] == "SIZE" and len(words) >= 4:
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise Unreadable("no LEF master read")
    return masters


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.die = None
        self.rows = []
        self.cells = {}

    def core(self):
        """The rows' bounding box, which the core area spans."""
        if not self.rows:
            raise Unreadable("the DEF has no ROW")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def read_def(path, masters):
    """Die, rows and components; each row as a box, its height taken from its site's master."""
    layout = Layout()
    scale = None
    in_components = False
    statement = ""
    site_height = {name: master.height for name, master in masters.items()}
    with open_text(path) as lines:
        for line in lines:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise Unreadable(f"unparsed component: {' '.join(words[:4])}")
                layout.cells[words[1].replace("\\", "")] = words[2]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4 or scale is None:
                    raise Unreadable(f"unparsed DIEAREA: {line.strip()}")
                layout.die = tuple(value / scale for value in numbers)
            elif line.startswith("ROW "):
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
                if not match or scale is None:
                    raise Unreadable(f"unparsed ROW: {line.strip()}")
                site, x, y, across, up, step_x, step_y = match.groups()
                height = site_height.get(site) or 0.27
                x, y = int(x) / scale, int(y) / scale
                width = int(across) * int(step_x) / scale
                top = y + (int(up) - 1) * int(step_y) / scale + height
                layout.rows.append((x, y, x + width, top))
            elif line.startswith("COMPONENTS "):
                in_components = True
    if layout.die is None:
        raise Unreadable(f"{path} has no DIEAREA")
    if not layout.cells:
        raise Unreadable(f"{path} has no COMPONENTS")
    unknown = sorted(set(layout.cells.values()) - masters.keys())
    if unknown:
        raise Unreadable(f"masters with no LEF: {', '.join(unknown[:5])}")
    return layout


# ---------------------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\[\d+:\d+\]|\S")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}

    def connectivity(self, masters):
        """Driver and loads of each net, from the pins' LEF directions and the ports."""
        drivers, loads = {}, defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                drivers[port] = ("PORT", port)
            elif direction == "output":
                loads[port].append(("PORT", port))
        for name, (master, pins) in self.instances.items():
            if master not in masters:
                raise Unreadable(f"instance {name} of {master}, which has no LEF")
            directions = masters[master].pins
            for pin, net in pins.items():
                if pin not in directions:
                    raise Unreadable(f"{master} has no pin {pin} (instance {name})")
                if directions[pin] == "OUTPUT":
                    if net in drivers:
                        raise Unreadable(f"net {net} has two drivers, {drivers[net]} and {name}/{pin}")
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        return drivers, loads


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high > low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_netlist(path):
    """The first module: its port bits with directions, and each instance's master and pin nets."""
    with open_text(path) as text:
        tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S))
    netlist = Netlist()
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    while position < len(tokens):
        word = take()
        if word == "module":
            if netlist.module is not None:
                raise Unreadable(f"{path} holds more than one module")
            netlist.module = take()
            while take() != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position].startswith("["):
                high, low = tokens[position][1:-1].split(":")
                width = (int(high), int(low))
                position += 1
            while True:
                name = take().lstrip("\\")
                if word != "wire":
                    for bit in expand(name, width):
                        netlist.ports[bit] = word
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    raise Unreadable(f"unparsed declaration near {name}")
        elif word == "endmodule":
            break
        elif word == "assign":
            raise Unreadable(f"{path} has an assign statement, which the trace does not follow")
        else:
            master, name = word, take().lstrip("\\")
            if take() != "(":
                raise Unreadable(f"unparsed statement near {master} {name}")
            pins = {}
            while True:
                mark = take()
                if mark == ")":
                    break
                if mark == ",":
                    continue
                if mark != ".":
                    raise Unreadable(f"unparsed connection of {name} near {mark}")
                pin = take()
                if take() != "(":
                    raise Unreadable(f"unparsed connection {name}/{pin}")
                net = take()
                if net == "{":
                    # A bus pin takes a concatenation, most significant bit first.
                    bits = []
                    while True:
                        bit = take()
                        if bit == "}":
                            break
                        if bit != ",":
                            bits.append(bit.lstrip("\\"))
                    for i, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{i}]"] = bit
                    net = take()
                elif net != ")":
                    pins[pin] = net.lstrip("\\")
                    net = take()
                if net != ")":
                    raise Unreadable(f"unparsed connection {name}/{pin}")
            if take() != ";":
                raise Unreadable(f"unparsed end of instance {name}")
            netlist.instances[name] = (master, pins)
    if netlist.module is None or not netlist.instances:
        raise Unreadable(f"{path} holds no module with instances")
    return netlist


# ---------------------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------------------

def is_scan_flop(master):
    return master.startswith("SDF")


def is_repeater(master):
    return master.startswith(("BUF", "INV", "CKINV", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def flavour(master):
    """The threshold flavour of an ASAP7 cell: R, L or SL."""
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return match[1] if match else None
