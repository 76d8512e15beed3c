#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lef_compare.py    Pins and outline of two block abstracts
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_files import Unreadable, open_text

# Statements that carry no pin or outline data
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK")
PIN_STATEMENTS = ("SHAPE", "MUSTJOIN", "NETEXPR", "TAPERRULE", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")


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


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------

class Tokens:
    def __init__(self, path):
        with open_text(path) as text:
            self.words = re.sub(r"#[^\n]*", " ", text.read()).split()
        self.path = path
        self.position = 0

    def take(self):
        if self.position >= len(self.words):
            raise Unreadable(f"{self.path} ends inside a statement")
        self.position += 1
        return self.words[self.position - 1]

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)


def number(word, units):
    """A coordinate in database units."""
    return round(float(word) * units)


def read_port(tokens, units, pin):
    shapes, layer = [], None
    while True:
        word = tokens.take()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word == "CLASS":
            continue
        elif word in ("RECT", "POLYGON", "VIA"):
            if layer is None and word != "VIA":
                raise Unreadable(f"pin {pin}: {word} before any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            if word == "RECT" and len(words) != 4:
                raise Unreadable(f"pin {pin}: unparsed RECT {' '.join(words)}")
            if word == "VIA":
                shapes.append((word, words[-1], tuple(number(value, units) for value in words[:2])))
            else:
                shapes.append((word, layer, tuple(number(value, units) for value in words)))
        else:
            raise Unreadable(f"pin {pin}: unparsed port statement {word}")


def read_pin(tokens, units, name):
    pin = Pin(name)
    while True:
        word = tokens.take()
        if word == "END":
            end = tokens.take()
            if end != name:
                raise Unreadable(f"pin {name} ends as {end}")
            return pin
        if word == "PORT":
            pin.ports.append(sorted(read_port(tokens, units, name)))
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            pin.direction = " ".join(words)
        elif word == "USE":
            pin.use = " ".join(words)
        elif not word.startswith(("ANTENNA",) + PIN_STATEMENTS):
            raise Unreadable(f"pin {name}: unparsed statement {word}")


def skip_obstructions(tokens):
    while True:
        word = tokens.take()
        if word == "END":
            return
        tokens.statement()


def read_macro(tokens, units, name):
    macro = Macro(name)
    while True:
        word = tokens.take()
        if word == "END":
            end = tokens.take()
            if end != name:
                raise Unreadable(f"macro {name} ends as {end}")
            return macro
        if word == "PIN":
            pin = tokens.take()
            if pin in macro.pins:
                raise Unreadable(f"pin {pin} appears twice")
            macro.pins[pin] = read_pin(tokens, units, pin)
        elif word == "OBS":
            skip_obstructions(tokens)
        else:
            words = tokens.statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise Unreadable(f"unparsed SIZE {' '.join(words)}")
                macro.size = (number(words[0], units), number(words[2], units))
            elif word == "ORIGIN":
                if len(words) != 2:
                    raise Unreadable(f"unparsed ORIGIN {' '.join(words)}")
                macro.origin = (number(words[0], units), number(words[1], units))
            elif word not in MACRO_STATEMENTS:
                raise Unreadable(f"macro {name}: unparsed statement {word}")


def read_lef(path, units):
    """The one macro of a block abstract, coordinates in units per micron."""
    tokens = Tokens(path)
    macros = []
    while tokens.position < len(tokens.words):
        word = tokens.take()
        if word == "MACRO":
            name = tokens.take()
            macros.append(read_macro(tokens, units, name))
        elif word == "UNITS":
            while tokens.take() != "END":
                tokens.statement()
            tokens.take()
        elif word == "END":
            if tokens.take() != "LIBRARY":
                raise Unreadable(f"{path}: unparsed END")
            break
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        else:
            raise Unreadable(f"{path}: unparsed statement {word}")
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, not one")
    return macros[0]


def database_units(path):
    with open_text(path) as text:
        match = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text.read())
    return int(match[1]) if match else 100


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def microns(values, units, separator=" "):
    return separator.join(f"{value / units:g}" for value in values)


def examples(names, count=3):
    return f", e.g. {', '.join(names[:count])}" if names else ""


def shape_change(reference, under_check, units):
    """The first shape that only one of two pins has, as text."""
    shapes = [set(shape for port in pin for shape in port) for pin in (reference, under_check)]
    added, removed = sorted(shapes[1] - shapes[0]), sorted(shapes[0] - shapes[1])
    text = [f"{shape[1]} {microns(shape[2], units)}" for shape in added[:1]]
    text += [f"against {shape[1]} {microns(shape[2], units)}" for shape in removed[:1]]
    return f" ({' '.join(text)})" if text else " (ports grouped differently)"


def compare(report, reference, under_check, units):
    report.item("lef/macro", reference.name == under_check.name, f"{under_check.name} against {reference.name}")

    # Outline
    if reference.size is None or under_check.size is None:
        report.item("lef/size", False, "no SIZE in " + ("the reference" if reference.size is None else "the LEF under check"))
    else:
        report.item("lef/size", reference.size == under_check.size,
                    f"{microns(under_check.size, units, ' by ')} um against {microns(reference.size, units, ' by ')} um")
    # Without an ORIGIN statement a macro's origin is 0 0.
    origins = [macro.origin or (0, 0) for macro in (reference, under_check)]
    report.item("lef/origin", origins[0] == origins[1],
                f"{microns(origins[1], units)} against {microns(origins[0], units)}")

    # Pin names
    missing = sorted(set(reference.pins) - set(under_check.pins))
    added = sorted(set(under_check.pins) - set(reference.pins))
    common = sorted(set(reference.pins) & set(under_check.pins))
    detail = f"{len(common)} pins in both, {len(missing)} missing{examples(missing)}, {len(added)} added{examples(added)}"
    report.item("lef/pins", not missing and not added and bool(common), detail)

    # Direction and use
    for item, field in (("lef/direction", "direction"), ("lef/use", "use")):
        values = Counter(getattr(under_check.pins[name], field) for name in common)
        unstated = [name for name in common
                    if getattr(reference.pins[name], field) is None or getattr(under_check.pins[name], field) is None]
        differ = [f"{name} {getattr(under_check.pins[name], field)} against {getattr(reference.pins[name], field)}"
                  for name in common if getattr(reference.pins[name], field) != getattr(under_check.pins[name], field)]
        counts = ", ".join(f"{count} {value}" for value, count in sorted(values.items(), key=lambda entry: str(entry[0])))
        report.item(item, not differ and not unstated,
                    f"{len(common) - len(differ)} of {len(common)} pins equal ({counts}), "
                    f"{len(unstated)} unstated{examples(unstated)}, {len(differ)} differ{examples(differ)}")

    # Port layers and shapes
    layer_differ, shape_differ, shapes, empty = [], [], 0, []
    for name in common:
        ports = [reference.pins[name].ports, under_check.pins[name].ports]
        layers = [sorted({shape[1] for port in pin for shape in port}) for pin in ports]
        if not ports[0] or not any(ports[0]):
            empty.append(name)
        if layers[0] != layers[1]:
            layer_differ.append(f"{name} {'/'.join(layers[1])} against {'/'.join(layers[0])}")
        if sorted(ports[0]) != sorted(ports[1]):
            shape_differ.append(name + shape_change(ports[0], ports[1], units))
        shapes += sum(len(port) for port in ports[0])
    report.item("lef/layers", not layer_differ and not empty,
                f"{len(common) - len(layer_differ)} of {len(common)} pins on the same layers, "
                f"{len(empty)} without a shape{examples(empty)}, {len(layer_differ)} differ{examples(layer_differ)}")
    report.item("lef/shapes", not shape_differ and not empty,
                f"{len(common) - len(shape_differ)} of {len(common)} pins with the same ports, "
                f"{shapes} shapes in the reference, {len(shape_differ)} differ{examples(shape_differ)}")


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of a block LEF with a reference.")
    parser.add_argument("--reference", required=True, help="LEF whose pins and outline must be kept")
    parser.add_argument("--lef", required=True, help="LEF under check")
    options = parser.parse_args()

    report = Report()
    try:
        units = max(database_units(options.reference), database_units(options.lef))
        reference = read_lef(options.reference, units)
        under_check = read_lef(options.lef, units)
        compare(report, reference, under_check, units)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        report.item("lef/read", False, f"{type(error).__name__}: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
