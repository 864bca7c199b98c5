#!/usr/bin/env python3
"""Functional patch of the routed top"""

import argparse
import copy
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from pysat.solvers import Solver

WIDTH = 512
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)")
ANTENNA = re.compile(r"^sg13g2_antenna")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
CLOCK_PINS = {"CLK", "GATE_CLK", "A_CLK", "B_CLK", "clk", "clk_core", "clk_reg"}
SCAN_PINS = {"SCE", "SCD"}
PLAIN_FLOP = "sg13g2_dfrbpq_1"
SCAN_FLOP = "sg13g2_sdfrbpq_1"


def fail(message):
    print(f"eco_quality_cut: FAIL, {message}")
    sys.exit(1)


# Liberty functions of the kit's cells
def liberty_functions(path):
    text = open(path).read()
    functions = {}
    directions = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        cell = match.group(1)
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        body = text[match.end():position]
        functions[cell] = {}
        directions[cell] = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            block = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", block.split("pin (")[0].split("timing")[0])
            directions[cell][pin.group(1)] = direction.group(1) if direction else None
            if function:
                functions[cell][pin.group(1)] = function.group(1)
    return functions, directions


def parse_function(text):
    """Parse a Liberty function into nested tuples."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[()!*+^&|']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor())
        return node

    def xor():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values) & MASK
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def odb_name(name):
    """The database's name: brackets inside a name are escaped, a bus index is not"""
    return name.replace("[", "\\[").replace("]", "\\]")


def random_word(*key):
    digest = hashlib.blake2b(repr(key).encode(), digest_size=WIDTH // 8).digest()
    return int.from_bytes(digest, "little")


# Netlists, flattened by Yosys
def read_netlist(path, libs, work, name):
    script = Path(work) / f"{name}.ys"
    output = Path(work) / f"{name}.json"
    lines = [f"read_liberty -lib {lib}" for lib in libs]
    lines += [f"read_verilog {path}", "hierarchy -check -top pt_top", f"write_json {output}"]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(Path(work) / f"{name}.log"), str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read {path}, log in {work}/{name}.log")
    return json.load(open(output))["modules"]["pt_top"]


class Netlist:
    def __init__(self, module, functions, directions, tag):
        self.tag = tag
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or self.names[bit].startswith("_")):
                    self.names[bit] = odb_name(name) if len(net["bits"]) == 1 else f"{odb_name(name)}[{index}]"
        self.directions = {}
        self.driver = {}
        self.loads = {}
        self.sources = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
                    self.sources[bit] = ("port", label)
                else:
                    self.loads.setdefault(bit, []).append(("port", label))
        for name, cell in self.cells.items():
            kind = cell["type"]
            pins = cell.get("port_directions") or directions.get(kind, {})
            if not pins:
                fail(f"{tag}: no pin directions for {name} ({kind})")
            self.directions[name] = pins
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if pins.get(pin) == "output":
                        self.driver[bit] = (name, label)
                        combinational = kind in functions and not SEQUENTIAL.match(kind) and label in functions[kind]
                        if not combinational:
                            self.sources[bit] = ("cell", name.split("$_")[0], label)
                    else:
                        self.loads.setdefault(bit, []).append((name, label))
        self.functions = functions
        self.values = {}

    def pin(self, cell, label):
        match = re.match(r"^(\w+)(?:\[(\d+)\])?$", label)
        bits = self.cells[cell]["connections"].get(match.group(1))
        if bits is None:
            return None
        return bits[int(match.group(2) or 0)]

    def kind(self, cell):
        return self.cells[cell]["type"]

    def value(self, bit):
        if bit == "0":
            return 0
        if bit == "1":
            return MASK
        if not isinstance(bit, int):
            return random_word("x", self.tag, bit)
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.sources:
                source = self.sources[current]
                cell = self.driver[current][0] if source[0] == "cell" else None
                if cell and TIE.match(self.kind(cell)):
                    self.values[current] = MASK if self.kind(cell).endswith("hi") else 0
                else:
                    self.values[current] = random_word(*source)
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = random_word("undriven", self.tag, current)
                stack.pop()
                continue
            cell, label = self.driver[current]
            kind = self.kind(cell)
            function = self.functions[kind][label]
            inputs = {}
            pending = []
            for pin, bits in self.cells[cell]["connections"].items():
                if self.directions[cell].get(pin) == "output":
                    continue
                bit_in = bits[0]
                if isinstance(bit_in, int) and bit_in not in self.values:
                    pending.append(bit_in)
                else:
                    inputs[pin] = self.value(bit_in) if not isinstance(bit_in, int) else self.values[bit_in]
            if pending:
                if len(stack) > 200000:
                    fail(f"{self.tag}: combinational loop near {cell}")
                stack.extend(pending)
                continue
            if isinstance(function, str):
                function = parse_function(function)
                self.functions[kind][label] = function
            self.values[current] = evaluate(function, inputs)
            stack.pop()
        return self.values[bit]


class Prover:
    """Equivalence of two nets by SAT, over sources shared by name"""

    def __init__(self):
        self.solver = Solver(name="cadical153")
        self.count = 1
        self.true = self.fresh()
        self.solver.add_clause([self.true])
        self.sources = {}
        self.encoded = {}
        self.proofs = 0

    def fresh(self):
        self.count += 1
        return self.count

    def gate(self, kind, left, right=None):
        out = self.fresh()
        add = self.solver.add_clause
        if kind == "not":
            add([out, left])
            add([-out, -left])
        elif kind == "and":
            add([-out, left])
            add([-out, right])
            add([out, -left, -right])
        elif kind == "or":
            add([out, -left])
            add([out, -right])
            add([-out, left, right])
        else:
            add([-out, left, right])
            add([-out, -left, -right])
            add([out, -left, right])
            add([out, left, -right])
        return out

    def node(self, node, pins):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            return self.true if node[1] else -self.true
        if kind == "not":
            return -self.node(node[1], pins)
        return self.gate(kind, self.node(node[1], pins), self.node(node[2], pins))

    def literal(self, netlist, bit):
        if bit == "0":
            return -self.true
        if bit == "1":
            return self.true
        if not isinstance(bit, int):
            return self.fresh()
        key = (netlist.tag, bit)
        stack = [bit]
        while stack:
            current = stack[-1]
            if (netlist.tag, current) in self.encoded:
                stack.pop()
                continue
            value = netlist.value(current)
            if value in (0, MASK) and current in netlist.sources:
                literal = self.true if value else -self.true
            elif current in netlist.sources:
                source = netlist.sources[current]
                if source not in self.sources:
                    self.sources[source] = self.fresh()
                literal = self.sources[source]
            elif current not in netlist.driver:
                literal = self.fresh()
            else:
                cell, label = netlist.driver[current]
                pins = {}
                pending = []
                for pin, bits in netlist.cells[cell]["connections"].items():
                    if netlist.directions[cell].get(pin) == "output":
                        continue
                    bit_in = bits[0]
                    if isinstance(bit_in, int) and (netlist.tag, bit_in) not in self.encoded:
                        pending.append(bit_in)
                    elif isinstance(bit_in, int):
                        pins[pin] = self.encoded[(netlist.tag, bit_in)]
                    else:
                        pins[pin] = self.literal(netlist, bit_in)
                if pending:
                    stack.extend(pending)
                    continue
                function = netlist.functions[netlist.kind(cell)][label]
                if isinstance(function, str):
                    function = parse_function(function)
                    netlist.functions[netlist.kind(cell)][label] = function
                literal = self.node(function, pins)
            self.encoded[(netlist.tag, current)] = literal
            stack.pop()
        return self.encoded[key]

    def equal(self, first, first_bit, second, second_bit):
        if first.value(first_bit) != second.value(second_bit):
            return False
        left = self.literal(first, first_bit)
        right = self.literal(second, second_bit)
        if left == right:
            return True
        differ = self.gate("xor", left, right)
        self.proofs += 1
        return not self.solver.solve(assumptions=[differ])


def read_def_locations(path):
    locations = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(3)), int(match.group(4)))
    if not locations:
        fail(f"no placed components in {path}")
    return locations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="netlist of the routed top")
    parser.add_argument("--released-def", required=True, help="DEF of the routed top")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files, standard cells first")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    functions, directions = liberty_functions(args.lib[0])
    print(f"eco_quality_cut: {len(functions)} cells read from {args.lib[0]}")
    released_module = read_netlist(args.released, args.lib, args.work, "released")
    released = Netlist(copy.deepcopy(released_module), functions, directions, "released")
    patched = Netlist(read_netlist(args.patched, args.lib, args.work, "patched"), functions, directions, "patched")
    locations = read_def_locations(args.released_def)
    prover = Prover()
    print(f"eco_quality_cut: {len(released.cells)} released cells, {len(patched.cells)} patched cells")

    # Index the released nets by their value. Constants, clock nets and the nets into
    # macro pins are left out, so that no new load lands behind an SRAM's pin buffer.
    index = {}
    kept_out = set()
    for bit, loads in released.loads.items():
        if any(pin.split("[")[0] in CLOCK_PINS or (cell != "port" and released.kind(cell) not in functions)
               for cell, pin in loads):
            kept_out.add(bit)
    for bit in list(released.driver):
        if bit in kept_out:
            continue
        driver = released.driver[bit]
        if driver[0] != "port" and TIE.match(released.kind(driver[0])):
            continue
        value = released.value(bit)
        if value in (0, MASK):
            continue
        index.setdefault(value, []).append(bit)

    # Compare every end point: register and macro inputs, output ports
    # Registers keep their names, apart from the suffix of the flop type that Yosys gives
    def base(name):
        return name.split("$_")[0]

    released_by_base = {}
    for name, cell in released.cells.items():
        if SEQUENTIAL.match(cell["type"]):
            released_by_base.setdefault(base(name), []).append(name)
    lines = []
    changed = []
    new_registers = []
    renamed = {}
    for name, cell in sorted(patched.cells.items()):
        kind = cell["type"]
        is_register = SEQUENTIAL.match(kind) is not None
        is_macro = kind not in functions
        if not (is_register or is_macro):
            continue
        if name not in released.cells:
            if not is_register:
                fail(f"patched macro {name} is not in the released netlist")
            matches = released_by_base.get(base(name), [])
            if len(matches) > 1:
                fail(f"register {name} matches {len(matches)} released registers")
            if not matches:
                new_registers.append(name)
                continue
            renamed[name] = matches[0]
        for pin, bits in cell["connections"].items():
            if patched.directions[name].get(pin) == "output" or pin in CLOCK_PINS:
                continue
            for position, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{position}]"
                old_name = renamed.get(name, name)
                old_bit = released.pin(old_name, label)
                if old_bit is None:
                    fail(f"{old_name}/{label} has no released pin")
                if not prover.equal(patched, bit, released, old_bit):
                    changed.append((old_name, label, bit))
    for name, port in patched.ports.items():
        if port["direction"] != "output" or name.startswith("scan_out"):
            continue
        for position, bit in enumerate(port["bits"]):
            old_bit = released.ports[name]["bits"][position]
            if not prover.equal(patched, bit, released, old_bit):
                fail(f"output {name}[{position}] changes, which this patch does not handle")
    if not changed and not new_registers:
        fail("the patched netlist equals the released one")
    lines.append(f"changed end points: {len(changed)}")
    for name, label, _ in changed:
        lines.append(f"  {name}/{label}")
    lines.append(f"new registers: {len(new_registers)}")
    for name in new_registers:
        lines.append(f"  {name} ({patched.kind(name)})")

    # Move each changed end point back through a pin buffer that drives it alone
    end_points = []
    for name, label, bit in changed:
        cell, pin = name, label
        while True:
            old_bit = released.pin(cell, pin)
            driver = released.driver.get(old_bit)
            loads = [load for load in released.loads.get(old_bit, []) if not ANTENNA.match(
                released.kind(load[0]) if load[0] != "port" else "")]
            if (driver and driver[0] != "port" and BUFFER.match(released.kind(driver[0]))
                    and len(loads) == 1):
                cell, pin = driver[0], "A"
                continue
            break
        end_points.append((cell, pin, bit, name))

    # Nets that an end point reaches through gates can't feed its new cone, or the
    # cone would close a loop through the pin buffer that it now drives
    reached = set()
    stack = [cell for cell, _, _, _ in end_points]
    while stack:
        cell = stack.pop()
        if cell == "port" or SEQUENTIAL.match(released.kind(cell)) or released.kind(cell) not in functions:
            continue
        for pin, bits in released.cells[cell]["connections"].items():
            if released.directions[cell].get(pin) == "output" and bits[0] not in reached:
                reached.add(bits[0])
                stack.extend(load[0] for load in released.loads.get(bits[0], []))
    index = {value: [bit for bit in bits if bit not in reached] for value, bits in index.items()}

    # Copy the cones, reusing any released net of the same value
    new_cells = []
    new_nets = []
    connections = []
    ties = []
    resolved = {}
    counter = [0]

    def new_net(bit):
        label = patched.names.get(bit, "")
        counter[0] += 1
        net = f"qc_net_{counter[0]}"
        if label and not label.startswith("_") and "$" not in label:
            net = f"qc_{re.sub(r'[^A-Za-z0-9_]+', '_', label).strip('_')}"
        new_nets.append(net)
        return net

    # Pick the nearest released net of equal value with room for a load
    added = {}

    def nearest(bits, anchor, proved):
        def cost(bit):
            driver = released.driver[bit]
            if driver[0] == "port":
                return 0
            x, y = locations.get(driver[0], (0, 0))
            fanout = len(released.loads.get(bit, [])) + added.get(bit, 0)
            return abs(x - anchor[0]) + abs(y - anchor[1]) + (10 ** 7 if fanout >= 7 else 0)
        for bit in sorted(bits, key=cost)[:16]:
            if proved(bit):
                added[bit] = added.get(bit, 0) + 1
                return bit
        return None

    def resolve(bit, anchor):
        if bit in ("0", "1"):
            return ("tie", bit)
        if bit in resolved:
            return resolved[bit]
        value = patched.value(bit)
        driver = patched.driver.get(bit)
        if driver and driver[0] != "port" and TIE.match(patched.kind(driver[0])):
            result = ("tie", "1" if patched.kind(driver[0]).endswith("hi") else "0")
        elif (old_bit := nearest(index.get(value, []), anchor, lambda old: prover.equal(patched, bit, released, old))):
            result = ("net", released.names.get(old_bit) or fail(f"released bit {old_bit} has no name"))
        elif driver is None:
            fail(f"patched bit {bit} has no driver and no released equal")
        elif driver[0] == "port":
            result = ("net", driver[1])
        elif SEQUENTIAL.match(patched.kind(driver[0])):
            if driver[0] not in new_registers:
                fail(f"register {driver[0]} output {driver[1]} has no released equal")
            result = ("net", new_net(bit))
            resolved[bit] = result
            connections.append((driver[0], driver[1], result[1]))
        else:
            cell = driver[0]
            copy = f"qc_{len(new_cells) + 1}_{re.sub(r'[^A-Za-z0-9]+', '_', patched.kind(cell)[7:])}"
            new_cells.append((copy, patched.kind(cell), cell))
            result = ("net", new_net(bit))
            resolved[bit] = result
            connections.append((copy, driver[1], result[1]))
            for pin, bits in patched.cells[cell]["connections"].items():
                if patched.directions[cell].get(pin) == "output":
                    continue
                source = resolve(bits[0], anchor)
                if source[0] == "tie":
                    ties.append((copy, pin, source[1]))
                else:
                    connections.append((copy, pin, source[1]))
        resolved[bit] = result
        return result

    rewire = []
    for cell, pin, bit, name in end_points:
        anchor = locations.get(cell, (0, 0))
        source = resolve(bit, anchor)
        if source[0] == "tie":
            fail(f"end point {cell}/{pin} becomes a constant")
        rewire.append((cell, pin, source[1]))

    # New registers: each as the scan flop, functional pins from its cone
    flops = []
    for name in new_registers:
        kind = patched.kind(name)
        if kind != PLAIN_FLOP:
            fail(f"new register {name} is {kind}, not {PLAIN_FLOP}")
        flops.append((name, SCAN_FLOP))
        neighbour = max((cell for cell in released.cells if cell in locations),
                        key=lambda cell: len(os.path.commonprefix([cell, name])))
        for pin, bits in patched.cells[name]["connections"].items():
            if pin in ("Q", "CLK"):
                continue
            source = resolve(bits[0], locations[neighbour])
            if source[0] == "tie":
                ties.append((name, pin, source[1]))
            else:
                connections.append((name, pin, source[1]))
        q_bit = patched.cells[name]["connections"]["Q"][0]
        if q_bit not in resolved:
            net = new_net(q_bit)
            resolved[q_bit] = ("net", net)
            connections.append((name, "Q", net))

    # Released cells whose outputs no longer reach a load. A net that the patch reuses
    # keeps its driver.
    removed = []
    load_count = {bit: len([load for load in loads if load[0] == "port" or not ANTENNA.match(released.kind(load[0]))])
                  for bit, loads in released.loads.items()}
    name_to_bit = {}
    for bit, label in released.names.items():
        name_to_bit.setdefault(label, bit)
    for bit, count in added.items():
        load_count[bit] = load_count.get(bit, 0) + count
    stack = []
    for cell, pin, net in rewire:
        old_bit = released.pin(cell, pin)
        load_count[old_bit] -= 1
        stack.append(old_bit)
    dead = set()
    while stack:
        bit = stack.pop()
        if load_count.get(bit, 0) > 0:
            continue
        driver = released.driver.get(bit)
        if not driver or driver[0] == "port" or driver[0] in dead:
            continue
        cell = driver[0]
        kind = released.kind(cell)
        if SEQUENTIAL.match(kind) or kind not in functions:
            continue
        outputs = [bits[0] for pin, bits in released.cells[cell]["connections"].items()
                   if released.directions[cell].get(pin) == "output"]
        if any(load_count.get(out, 0) > 0 for out in outputs):
            continue
        dead.add(cell)
        removed.append(cell)
        for out in outputs:
            for load in released.loads.get(out, []):
                if load[0] != "port" and ANTENNA.match(released.kind(load[0])):
                    removed.append(load[0])
        for pin, bits in released.cells[cell]["connections"].items():
            if released.directions[cell].get(pin) != "output" and isinstance(bits[0], int):
                load_count[bits[0]] -= 1
                stack.append(bits[0])

    # Newly read input ports
    unread = set()
    for bit, source in released.sources.items():
        if source[0] == "port" and not released.loads.get(bit):
            unread.add(source[1])
    read_ports = sorted({net for _, _, net in connections + rewire if net in unread})

    # Write the patch as Tcl lists
    def tcl(items):
        return " \\\n  ".join("{" + " ".join("{" + str(field) + "}" for field in item) + "}" for item in items)

    # Apply the patch to a copy of the released netlist and prove every end point
    # against the patched synthesis, before any database is touched
    module = copy.deepcopy(released_module)
    bit_of = {label: bit for bit, label in released.names.items()}
    for bit, source in released.sources.items():
        if source[0] == "port":
            bit_of[source[1]] = bit
    next_bit = max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)) + 1
    for net in new_nets:
        bit_of[net] = next_bit
        module["netnames"][net] = {"bits": [next_bit]}
        next_bit += 1

    def pin_bits(cell, pin, bit):
        match = re.match(r"^(\w+)(?:\[(\d+)\])?$", pin)
        bits = module["cells"][cell]["connections"].setdefault(match.group(1), ["x"])
        position = int(match.group(2) or 0)
        while len(bits) <= position:
            bits.append("x")
        bits[position] = bit

    for name, kind, _ in new_cells:
        module["cells"][name] = {"type": kind, "port_directions": directions[kind], "connections": {}}
    for name, kind in flops:
        module["cells"][name] = {"type": kind, "port_directions": directions[kind], "connections": {}}
    for cell, pin, net in connections + rewire:
        if net not in bit_of:
            fail(f"{cell}/{pin}: no net {net} in the released netlist")
        pin_bits(cell, pin, bit_of[net])
    for cell, pin, value in ties:
        pin_bits(cell, pin, value)
    for cell in removed:
        del module["cells"][cell]
    for name, _ in flops:
        for pin in ("SCD", "SCE"):
            pin_bits(name, pin, "0")
        pin_bits(name, "CLK", "0")
    result = Netlist(module, functions, directions, "result")
    used = {bit for cell in module["cells"].values() for pin, bits in cell["connections"].items()
            for bit in bits if isinstance(bit, int)}
    for cell, pin, net in connections + rewire:
        if bit_of[net] not in result.driver:
            fail(f"{cell}/{pin} is on {net}, which nothing drives in the patched netlist")
    differ = []
    for name, cell in patched.cells.items():
        kind = cell["type"]
        if not (SEQUENTIAL.match(kind) or kind not in functions):
            continue
        target = renamed.get(name, name)
        for pin, bits in cell["connections"].items():
            if patched.directions[name].get(pin) == "output" or pin in CLOCK_PINS:
                continue
            for position, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{position}]"
                if not prover.equal(patched, bit, result, result.pin(target, label)):
                    differ.append(f"{target}/{label}")
    if differ:
        fail(f"{len(differ)} end points differ after the patch: {', '.join(differ[:5])}")
    lines.append(f"patch proved: every register and macro input of the patched netlist equals the patched synthesis")

    sections = {
        "eco_cells": [(odb_name(name), kind) for name, kind, _ in new_cells],
        "eco_flops": [(odb_name(name), kind) for name, kind in flops],
        "eco_nets": [(net,) for net in new_nets],
        "eco_connections": [(odb_name(cell), pin, net) for cell, pin, net in connections],
        "eco_ties": [(odb_name(cell), pin, value) for cell, pin, value in ties],
        "eco_rewire": [(odb_name(cell), pin, net) for cell, pin, net in rewire],
        "eco_removed": [(odb_name(cell),) for cell in removed],
        "eco_read_ports": [(port,) for port in read_ports],
    }
    with open(args.patch, "w") as patch:
        patch.write("# Generated by flow/eco_quality_cut.py from the patched synthesized netlist, do not edit\n")
        for name, items in sections.items():
            patch.write(f"set {name} [list \\\n  {tcl(items)}]\n")

    lines.append(f"equivalence proofs: {prover.proofs}")
    lines.append(f"end points after pin buffers: {len(end_points)}")
    for cell, pin, _, name in end_points:
        lines.append(f"  {cell}/{pin}" + (f" (for {name})" if cell != name else ""))
    lines.append(f"cells copied: {len(new_cells)}")
    kinds = {}
    for _, kind, _ in new_cells:
        kinds[kind] = kinds.get(kind, 0) + 1
    for kind in sorted(kinds):
        lines.append(f"  {kind} {kinds[kind]}")
    lines.append(f"new registers as {SCAN_FLOP}: {len(flops)}")
    lines.append(f"tie connections: {len(ties)}")
    lines.append(f"released cells removed: {len(removed)}")
    for cell in removed:
        lines.append(f"  {cell} ({released.kind(cell)})")
    lines.append(f"newly read input ports: {len(read_ports)}")
    for port in read_ports:
        lines.append(f"  {port}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
