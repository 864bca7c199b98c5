#!/usr/bin/env python3
"""Spare cell table"""

import csv
import io
import os
import re
import sys
from collections import Counter, defaultdict

KINDS = "flop|nand2|nor2|and2|or2|inv|xor2|xnor2|mux2|aoi21|oai21|buf|tielo|tiehi|diode"
SPARE = re.compile(r"^(spare_g(\d+)_(\d+))_(" + KINDS + r")\d+$")
PIN_REF = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"spare_table: FAIL, {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def by_index(item):
    return int(item[0]) if item[0].isdigit() else -1


def read_lef(path):
    """Size and output pins of each cell"""
    cells = {}
    macro = pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
            cells[macro] = {"size": (0.0, 0.0), "outputs": set()}
        elif macro and words[:1] == ["SIZE"]:
            cells[macro]["size"] = (float(words[1]), float(words[3]))
        elif macro and words[:1] == ["PIN"]:
            pin = words[1]
        elif macro and words[:2] == ["DIRECTION", "OUTPUT"]:
            cells[macro]["outputs"].add(pin)
    if not cells:
        fail(f"no cell in {path}")
    return cells


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: spare_table.py LEVEL DEF CELL_LEF OUTDIR")
    level, def_path, lef_path, out_dir = sys.argv[1:]
    try:
        text = open(def_path).read()
        cells = read_lef(lef_path)
    except OSError as error:
        fail(str(error))
    print(f"spare_table: reading {def_path}")

    # Units, instances and ports
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not design or design.group(1) != level:
        fail(f"{def_path} holds no design {level}")
    if not units:
        fail(f"{def_path} gives no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    masters, places = {}, {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        masters[words[1]] = words[2]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if place:
            places[words[1]] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    inputs = {words[1] for words in map(str.split, section(text, "PINS")) if "INPUT" in words}

    # Nets of every pin
    net_of, pins_on = {}, {}
    for entry in section(text, "NETS"):
        name = entry.split()[1]
        pins = PIN_REF.findall(re.split(r"\s\+\s", entry, 1)[0])
        pins_on[name] = pins
        for pin in pins:
            net_of[pin] = name

    def is_output(inst, pin):
        return inst != "PIN" and pin in cells.get(masters.get(inst), {}).get("outputs", ())

    # Clock port of a net, through buffers, inverters and the delay cells that balance the tree
    def clock_port(net):
        for _ in range(100):
            driver = [pin for pin in pins_on.get(net, ()) if (pin[0] == "PIN" and pin[1] in inputs) or is_output(*pin)]
            if len(driver) != 1:
                return "-"
            inst, pin = driver[0]
            if inst == "PIN":
                return pin
            if not re.match(r"sg13g2_(buf|inv|dlygate)", masters.get(inst, "")) or (inst, "A") not in net_of:
                return "-"
            net = net_of[(inst, "A")]
        return "-"

    # Chain elements that a net feeds, through buffers and hold delay cells
    def chain_loads(net):
        loads = []
        for inst, pin in pins_on.get(net, ()):
            master = masters.get(inst, "")
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    loads.append((inst, pin, None))
            elif is_output(inst, pin):
                continue
            elif pin == "SCD" or (master == "sg13g2_dllrq_1" and pin == "D"):
                loads.append((inst, pin, (inst, "Q")))
            elif master not in cells and pin.startswith("scan_in["):
                loads.append((inst, pin, (inst, "scan_out" + pin[7:])))
            elif re.match(r"sg13g2_(buf|dlygate)", master) and (inst, "X") in net_of:
                loads.extend(chain_loads(net_of[(inst, "X")]))
        return loads

    # Walk each chain from its input port
    chain_of = {}
    chain = 0
    while ("PIN", f"scan_in[{chain}]") in net_of:
        net = net_of[("PIN", f"scan_in[{chain}]")]
        flops, walked, end = [], set(), "open"
        while net and net not in walked:
            walked.add(net)
            loads = chain_loads(net)
            if len(loads) != 1:
                break
            inst, pin, output = loads[0]
            if inst == "PIN":
                index = pin[len("scan_out["):-1]
                end = f"reaches {pin}"
                for position, flop in enumerate(flops, 1):
                    chain_of[flop] = (index, position)
                break
            if pin == "SCD":
                flops.append(inst)
            net = net_of.get(output)
        print(f"spare_table: chain {chain} {end}, {len(flops)} flops")
        chain += 1

    # Table of the spare cells
    rows = []
    for inst, master in masters.items():
        match = SPARE.match(inst)
        if not match:
            continue
        if inst not in places:
            fail(f"{inst} is not placed")
        width, height = cells.get(master, {}).get("size", (0.0, 0.0))
        x, y = places[inst][0] + width / 2, places[inst][1] + height / 2
        clock, chain, position = "-", "-", "-"
        if match.group(4) == "flop":
            clock = clock_port(net_of.get((inst, "CLK")))
            chain, position = chain_of.get(inst, ("-", "-"))
        rows.append([match.group(1), match.group(4), inst, master, f"{x:.2f}", f"{y:.2f}", clock, chain, str(position),
                     (int(match.group(2)), int(match.group(3)))])
    if not rows:
        fail(f"{def_path} holds no spare cell")
    rows.sort(key=lambda row: (row[-1], row[2]))

    # Write the cell list
    os.makedirs(out_dir, exist_ok=True)
    source = f"scripts/spare_table.py from {def_path}"
    with open(f"{out_dir}/{level}_spares.tsv", "w") as file:
        file.write(f"# Generated by {source}\n")
        file.write("group\tkind\tinstance\tmaster\tx_um\ty_um\tclock\tchain\tposition\n")
        for row in rows:
            file.write("\t".join(row[:-1]) + "\n")

    # Sum up each group
    groups = defaultdict(list)
    for row in rows:
        groups[row[0]].append(row)
    table = io.StringIO()
    writer = csv.writer(table, lineterminator="\n")
    for group, members in groups.items():
        xs = [float(row[4]) for row in members]
        ys = [float(row[5]) for row in members]
        flops = [row for row in members if row[1] == "flop"]
        chains = defaultdict(list)
        for row in flops:
            chains[row[7]].append(row[8])
        writer.writerow([group, f"{(min(xs) + max(xs)) / 2:.1f}", f"{(min(ys) + max(ys)) / 2:.1f}",
                         sum(row[1] != "diode" for row in members), sum(row[1] == "diode" for row in members),
                         " ".join(sorted(set(row[6] for row in flops))) or "-",
                         "; ".join(f"{chain} ({', '.join(positions)})" if chain != "-" else "none"
                                   for chain, positions in sorted(chains.items(), key=by_index)) or "-"])
    with open(f"{out_dir}/{level}_spare_groups.rst", "w") as file:
        file.write(f".. Generated by {source}\n\n")
        file.write(f".. csv-table:: Spare groups of {level}\n")
        file.write("   :header: Group, Centre x (um), Centre y (um), Cells, Diodes, Flop clocks, Flop chains (positions)\n\n")
        file.write("".join(f"   {line}\n" for line in table.getvalue().splitlines()))

    # Report
    flops = [row for row in rows if row[1] == "flop"]
    print(f"spare_table: {len(groups)} groups, {len(rows)} spare cells, {len(flops)} flops")
    for name, count in sorted(Counter(row[6] for row in flops).items()):
        print(f"spare_table: {count} flops on clock {name}")
    for name, count in sorted(Counter(row[7] for row in flops).items(), key=by_index):
        print(f"spare_table: {count} flops in chain {name}")
    print(f"spare_table: wrote {out_dir}/{level}_spares.tsv and {out_dir}/{level}_spare_groups.rst")


main()
