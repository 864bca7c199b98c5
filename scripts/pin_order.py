#!/usr/bin/env python3
"""Pin order along the die edges"""

import argparse
import hashlib
import re
import sys

EDGES = ("north", "east", "south", "west")
SUPPLY_USES = {"POWER", "GROUND"}
SUPPLY_NETS = {"VDD", "VSS"}
PROGRAM = "scripts/pin_order.py"


class ReadError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.use = "SIGNAL"
        self.shapes = []

    def is_supply(self):
        return self.use in SUPPLY_USES or self.net in SUPPLY_NETS


class Level:
    def __init__(self, path, name, units, die, pins):
        self.path = path
        self.name = name
        self.units = units
        self.die = die
        self.pins = pins


class Tokens:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0

    def done(self):
        return self.index >= len(self.tokens)

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self):
        if self.done():
            raise ReadError(f"{self.path}: ends early")
        self.index += 1
        return self.tokens[self.index - 1]

    def statement(self):
        start = self.index
        while not self.done() and self.tokens[self.index] != ";":
            self.index += 1
        if self.done():
            raise ReadError(f"{self.path}: no ';' after {' '.join(self.tokens[start:start + 4])}")
        self.index += 1
        return self.tokens[start:self.index - 1]

    def end(self, name):
        if self.take() != name:
            raise ReadError(f"{self.path}: END of {name} expected near token {self.index}")


# LEF view: the die is the macro's SIZE from its origin

def number(path, text, units):
    try:
        return round(float(text) * units)
    except ValueError:
        raise ReadError(f"{path}: {text!r} is not a number") from None


def read_lef_port(stream, pin, units):
    layer = None
    while True:
        word = stream.take()
        if word == "END":
            return
        fields = stream.statement()
        if word == "LAYER":
            layer = fields[0]
        elif word == "RECT":
            if fields[:1] == ["MASK"]:
                fields = fields[2:]
            if len(fields) != 4:
                raise ReadError(f"{stream.path}: pin {pin.name}: RECT {' '.join(fields)} is not read")
            x1, y1, x2, y2 = (number(stream.path, value, units) for value in fields)
            pin.shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word != "CLASS":
            raise ReadError(f"{stream.path}: pin {pin.name}: {word} shapes are not read")


def read_lef_pin(stream, name, units):
    pin = Pin(name)
    while True:
        word = stream.take()
        if word == "END":
            stream.end(name)
            return pin
        if word == "PORT":
            read_lef_port(stream, pin, units)
            continue
        fields = stream.statement()
        if word == "USE":
            pin.use = fields[0]


def read_lef_macro(stream, name, units):
    size = None
    pins = []
    while True:
        word = stream.take()
        if word == "END":
            stream.end(name)
            break
        if word == "PIN":
            pin_name = stream.take()
            pins.append(read_lef_pin(stream, pin_name, units))
        elif word in ("OBS", "DENSITY"):
            while stream.peek() != "END":
                stream.statement()
            stream.take()
        else:
            fields = stream.statement()
            if word == "SIZE":
                size = (number(stream.path, fields[0], units), number(stream.path, fields[2], units))
            elif word == "ORIGIN" and any(number(stream.path, value, units) for value in fields):
                raise ReadError(f"{stream.path}: macro {name} has ORIGIN {' '.join(fields)}, not 0 0")
    if size is None:
        raise ReadError(f"{stream.path}: macro {name} has no SIZE")
    return Level(stream.path, name, units, (0, 0, size[0], size[1]), pins)


def read_lef(path):
    tokens = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            tokens.extend(line.split("#", 1)[0].split())
    stream = Tokens(path, tokens)
    units = 1000
    macros = []
    while not stream.done():
        word = stream.take()
        if word == "MACRO":
            name = stream.take()
            macros.append(read_lef_macro(stream, name, units))
        elif word == "UNITS":
            while stream.peek() != "END":
                fields = stream.statement()
                if fields[:2] == ["DATABASE", "MICRONS"]:
                    units = int(fields[2])
            stream.take()
            stream.end("UNITS")
        elif word == "END" and stream.peek() == "LIBRARY":
            stream.take()
        elif word in ("LAYER", "SITE", "VIA", "VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS"):
            raise ReadError(f"{path}: {word} sections are not read, give the block's own LEF view")
        else:
            stream.statement()
    if len(macros) != 1:
        raise ReadError(f"{path}: {len(macros)} macros, exactly one expected")
    return macros[0]


# DEF: the header up to the end of the PINS section

# Pin shapes are drawn around the pin's location in the orientation that it is placed in
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def points(path, tokens):
    values = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            index += 1
            continue
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise ReadError(f"{path}: point {' '.join(tokens[index:index + 4])} is not read")
        try:
            values.append((int(tokens[index + 1]), int(tokens[index + 2])))
        except ValueError:
            raise ReadError(f"{path}: point {' '.join(tokens[index:index + 4])} is not read") from None
        index += 4
    return values


def read_def_pin(path, fields):
    pin = Pin(fields[1])
    ports = []
    options = []
    for token in fields[2:]:
        if token == "+":
            options.append([])
        elif options:
            options[-1].append(token)
        else:
            raise ReadError(f"{path}: pin {pin.name}: {token!r} is not read")
    for option in options:
        keyword = option[0] if option else ""
        if keyword == "NET":
            pin.net = option[1]
        elif keyword == "USE":
            pin.use = option[1]
        elif keyword == "PORT" or (keyword in ("LAYER", "PLACED", "FIXED", "COVER") and not ports):
            ports.append({"shapes": [], "location": None})
        if keyword == "LAYER":
            corners = points(path, option)
            if len(corners) != 2:
                raise ReadError(f"{path}: pin {pin.name}: LAYER {' '.join(option[1:])} is not read")
            ports[-1]["shapes"].append((option[1], corners))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            location = points(path, option)
            if len(location) != 1 or len(option) != 6 or option[5] not in ORIENTATIONS:
                raise ReadError(f"{path}: pin {pin.name}: {' '.join(option)} is not read")
            ports[-1]["location"] = (location[0], option[5])
        elif keyword in ("POLYGON", "VIA"):
            raise ReadError(f"{path}: pin {pin.name}: {keyword} shapes are not read")

    # Move each shape to its place on the die
    for port in ports:
        if port["shapes"] and port["location"] is None:
            raise ReadError(f"{path}: pin {pin.name} is not placed")
        for layer, corners in port["shapes"]:
            (x, y), orientation = port["location"]
            turned = [ORIENTATIONS[orientation](*corner) for corner in corners]
            xs = [x + corner[0] for corner in turned]
            ys = [y + corner[1] for corner in turned]
            pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return pin


def read_def(path):
    header = []
    section = []
    state = "header"
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            word = text.split(" ", 1)[0]
            if state == "statement":
                header.append(text)
                state = "header" if ";" in text else state
            elif state == "header" and word in ("DESIGN", "UNITS", "DIEAREA"):
                header.append(text)
                state = "header" if ";" in text else "statement"
            elif state == "header" and word == "PINS":
                section.append(text)
                state = "pins"
            elif state == "pins" and " ".join(text.split()) == "END PINS":
                state = "done"
                break
            elif state == "pins":
                section.append(text)
    if state != "done":
        raise ReadError(f"{path}: no PINS section")

    # Read the name, units and die box from the header
    stream = Tokens(path, re.findall(r"[()]|[^\s()]+", " ".join(header)))
    name = None
    units = None
    die = None
    while not stream.done():
        word = stream.take()
        fields = stream.statement()
        if word == "DESIGN":
            name = fields[0]
        elif word == "UNITS" and fields[:2] == ["DISTANCE", "MICRONS"]:
            units = int(fields[2])
        elif word == "DIEAREA":
            corners = points(path, fields)
            xs = sorted({x for x, _ in corners})
            ys = sorted({y for _, y in corners})
            if len(xs) != 2 or len(ys) != 2 or len(corners) not in (2, 4):
                raise ReadError(f"{path}: DIEAREA {' '.join(fields)} is not a rectangle")
            die = (xs[0], ys[0], xs[1], ys[1])
    if die is None or units is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA before the PINS section")

    # Read every pin of the section
    stream = Tokens(path, re.findall(r"[()]|[^\s()]+", " ".join(section)))
    declared = stream.statement()
    pins = []
    while not stream.done():
        fields = stream.statement()
        if fields[:1] != ["-"] or len(fields) < 2:
            raise ReadError(f"{path}: {' '.join(fields[:6])} is not a pin")
        pins.append(read_def_pin(path, fields))
    if declared != ["PINS", str(len(pins))]:
        raise ReadError(f"{path}: {' '.join(declared)} declared, {len(pins)} read")
    return Level(path, name, units, die, pins)


def read_level(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        start = handle.read(65536)
    if re.search(r"^\s*MACRO\s", start, re.MULTILINE):
        return read_lef(path)
    if re.search(r"^\s*DESIGN\s", start, re.MULTILINE):
        return read_def(path)
    raise ReadError(f"{path} is neither a LEF view with a MACRO nor a DEF")


# Order of the signal pins on each edge

def order(level):
    xmin, ymin, xmax, ymax = level.die
    placed = {edge: [] for edge in EDGES}
    names = set()
    for pin in level.pins:
        if pin.name in names:
            raise ReadError(f"{level.path}: pin {pin.name} appears twice")
        names.add(pin.name)
        if pin.is_supply():
            continue

        # Find the edges that the pin's shapes touch
        touched = {}
        for layer, (x1, y1, x2, y2) in pin.shapes:
            edges = [edge for edge, touches in
                     (("north", y2 >= ymax), ("east", x2 >= xmax), ("south", y1 <= ymin), ("west", x1 <= xmin))
                     if touches]
            if len(edges) > 1:
                raise ReadError(f"{level.path}: pin {pin.name} has a {layer} shape on the {edges[0]} "
                                f"and {edges[1]} edges")
            if edges:
                touched.setdefault(edges[0], []).append((x1, y1, x2, y2))
        if not touched:
            raise ReadError(f"{level.path}: pin {pin.name} touches no edge of the die")
        if len(touched) > 1:
            raise ReadError(f"{level.path}: pin {pin.name} has shapes on the "
                            + " and ".join(edge for edge in EDGES if edge in touched) + " edges")

        # Take the middle of its shapes along the edge
        edge, shapes = touched.popitem()
        if edge in ("north", "south"):
            position = min(shape[0] for shape in shapes) + max(shape[2] for shape in shapes)
        else:
            position = min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)
        placed[edge].append((position, pin.name))

    result = {}
    for edge in EDGES:
        row = sorted(placed[edge])
        for (first, name), (second, other) in zip(row, row[1:]):
            if first == second:
                raise ReadError(f"{level.path}: pins {name} and {other} stand at the same place "
                                f"on the {edge} edge")
        result[edge] = [name for _, name in row]
    return result


def read_list(path):
    listed = {edge: [] for edge in EDGES}
    seen = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 2 or fields[0] not in EDGES:
                raise ReadError(f"{path}:{number}: {text!r} is not an edge and a pin")
            if fields[1] in seen:
                raise ReadError(f"{path}:{number}: {fields[1]} is listed again, first at line {seen[fields[1]]}")
            seen[fields[1]] = number
            listed[fields[0]].append(fields[1])
    if not seen:
        raise ReadError(f"{path} lists no pins")
    return listed


def describe(level):
    supply = sum(pin.is_supply() for pin in level.pins)
    xmin, ymin, xmax, ymax = level.die
    return (f"{len(level.pins) - supply} signal pins of {level.name}, {supply} supply pins left out, "
            f"die {(xmax - xmin) / level.units:g} x {(ymax - ymin) / level.units:g} um")


def list_pins(args):
    level = read_level(args.view)
    found = order(level)
    with open(args.view, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    print(f"# Pin order of {level.name}: edge and pin, west to east on the north and south edges,")
    print("# south to north on the east and west edges")
    print(f"# Generated by {PROGRAM} list {args.view}")
    for line in args.note:
        print(f"# {line}")
    print(f"# (sha256 {digest}), not edited by hand")
    for edge in EDGES:
        for name in found[edge]:
            print(f"{edge} {name}")
    print(f"pin_order: {describe(level)}", file=sys.stderr)
    print("pin_order: " + ", ".join(f"{edge} {len(found[edge])}" for edge in EDGES), file=sys.stderr)
    return 0


def first_difference(edge, listed, found, listed_edge, found_edge):
    """The first place on one edge where the level leaves the list, in words."""
    for index in range(max(len(listed[edge]), len(found[edge]))):
        expected = listed[edge][index] if index < len(listed[edge]) else None
        actual = found[edge][index] if index < len(found[edge]) else None
        if expected == actual:
            continue
        place = f"pin {index + 1} from the {'west' if edge in ('north', 'south') else 'south'} end"
        if actual is not None and actual not in listed_edge:
            return f"{place}: {actual} is not in the list (extra pin)"
        if actual is not None and listed_edge[actual] != edge:
            return f"{place}: {actual} is listed on the {listed_edge[actual]} edge (other edge)"
        if expected is not None and expected not in found_edge:
            return f"{place}: {expected} is not a pin of the level (missing pin)"
        if expected is not None and found_edge[expected] != edge:
            return f"{place}: {expected} is on the {found_edge[expected]} edge (other edge)"
        return f"{place}: {expected} listed, {actual} found (other order)"
    return None


def check_pins(args):
    print(f"pin_order: reading the list {args.list}")
    listed = read_list(args.list)
    print(f"pin_order: reading {args.view}")
    level = read_level(args.view)
    print(f"pin_order: {describe(level)}")
    found = order(level)

    # Compare edge by edge
    listed_edge = {name: edge for edge in EDGES for name in listed[edge]}
    found_edge = {name: edge for edge in EDGES for name in found[edge]}
    failed = 0
    for edge in EDGES:
        difference = first_difference(edge, listed, found, listed_edge, found_edge)
        counts = f"{len(found[edge]):4d} pins, {len(listed[edge]):4d} listed"
        if difference:
            failed += 1
            print(f"pin_order: FAIL {edge:<5} {counts}, first difference at {difference}")
        else:
            print(f"pin_order: PASS {edge:<5} {counts}, same order")
    if failed:
        print(f"pin_order: FAIL, {failed} of {len(EDGES)} edges differ from {args.list}")
        return 1
    print(f"pin_order: PASS, every edge of {args.view} in the order of {args.list}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lister = commands.add_parser("list", help="print the pin order of a LEF view or a DEF")
    lister.add_argument("view", help="LEF view with one MACRO, or DEF with a PINS section")
    lister.add_argument("--note", action="append", default=[], help="comment line for the list's head")
    checker = commands.add_parser("check", help="compare the pin order of a LEF view or a DEF with a list")
    checker.add_argument("list", help="pin list that the list command wrote")
    checker.add_argument("view", help="LEF view with one MACRO, or DEF with a PINS section")
    args = parser.parse_args()
    try:
        return list_pins(args) if args.command == "list" else check_pins(args)
    except (OSError, ReadError) as error:
        print(f"pin_order: FAIL, {error}", file=sys.stderr if args.command == "list" else sys.stdout)
        return 2


if __name__ == "__main__":
    sys.exit(main())
