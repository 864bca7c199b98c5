#!/usr/bin/env python3
# Power by cell kind

import argparse
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Kinds in table order. Clock tree buffers are found by the names that clock tree
# synthesis and the top's clock script give them, dummy loads included. The rows
# under them are parts of that row, not kinds of their own.
KINDS = [
    ("registers", "registers"),
    ("clock_tree", "clock tree buffers"),
    ("delay", "of which CTS delay buffers"),
    ("trim", "of which trim buffers"),
    ("balance", "of which balance cells"),
    ("sram_clock", "of which SRAM clock buffers"),
    ("dummy", "of which dummy loads"),
    ("clock_gates", "clock gates"),
    ("alignment", "two-port alignment buffers"),
    ("offsets", "one-port offset tables"),
    ("calibration", "calibration table"),
    ("logic", "logic, buffers and inverters"),
    ("ties", "tie cells"),
    ("fill", "fill and antenna cells"),
    ("tiles", "tile macros"),
]
PARTS = {"delay", "trim", "balance", "sram_clock", "dummy"}

CLOCK_TREE_NAMES = re.compile(
    r"^(clkbuf_|delaybuf_|clkload\d+$|clock_trim_\d+$|sram_clock_\d+$|clock_(leaf|balance|leaf_delay)_\d+$)")
REGISTER_CELLS = re.compile(r"^sg13g2_(s?df|dl[hl])[a-z]*_\d+$")
CLOCK_GATE_CELLS = re.compile(r"^sg13g2_s?lgcp_\d+$")
TIE_CELLS = re.compile(r"^sg13g2_tie(hi|lo)$")
FILL_CELLS = re.compile(r"^sg13g2_(fill|decap|antenna)")


class TableError(Exception):
    pass


def kinds_of(instance, cell):
    """Kind of one row, with the part of the clock tree it belongs to, if any."""
    if cell == "pt_tile":
        return "tiles", None
    if cell.startswith("RM_IHPSG13_2P_"):
        return "alignment", None
    if cell.startswith("RM_IHPSG13_1P_"):
        if re.search(r"(^|\.)u_offsets\.", instance):
            return "offsets", None
        if re.search(r"(^|\.)u_cal\.", instance):
            return "calibration", None
        raise TableError(f"one-port SRAM {instance} is neither an offset table nor the calibration table")
    if not cell.startswith("sg13g2_"):
        raise TableError(f"no kind for {instance} ({cell})")
    if REGISTER_CELLS.match(cell):
        return "registers", None
    if CLOCK_GATE_CELLS.match(cell):
        return "clock_gates", None
    if TIE_CELLS.match(cell):
        return "ties", None
    if FILL_CELLS.match(cell):
        return "fill", None
    if CLOCK_TREE_NAMES.match(instance):
        if instance.startswith("delaybuf_"):
            return "clock_tree", "delay"
        if instance.startswith("clock_trim_"):
            return "clock_tree", "trim"
        if instance.startswith(("clock_balance_", "clock_leaf_delay_")):
            return "clock_tree", "balance"
        if instance.startswith("sram_clock_"):
            return "clock_tree", "sram_clock"
        if instance.startswith("clkload"):
            return "clock_tree", "dummy"
        return "clock_tree", None
    return "logic", None


def read_table(path):
    """Power (W) and cell count by kind, and the file's own total."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise TableError(f"{path} does not begin with the columns {' '.join(COLUMNS)}")
    if len(lines) < 2:
        raise TableError(f"{path} holds no instance")
    power = {key: [] for key, _ in KINDS}
    cells = {key: 0 for key, _ in KINDS}
    totals = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
            raise TableError(f"{path} line {number} cannot be parsed: {line!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise TableError(f"{path} line {number} has a value that is not a number: {line!r}")
        if not all(math.isfinite(value) for value in values):
            raise TableError(f"{path} line {number} has a value that is not finite: {line!r}")
        total = values[3]
        kind, part = kinds_of(fields[0], fields[1])
        for key in (kind, part):
            if key:
                power[key].append(total)
                cells[key] += 1
        totals.append(total)
    sums = {key: math.fsum(values) for key, values in power.items()}
    file_total = math.fsum(totals)
    kinds_total = math.fsum(value for key, value in sums.items() if key not in PARTS)
    if abs(kinds_total - file_total) > 1e-9 * abs(file_total):
        raise TableError(f"the kinds of {path} add up to {kinds_total * 1e3:.9f} mW, the file to {file_total * 1e3:.9f} mW")
    return sums, cells, file_total


def main():
    parser = argparse.ArgumentParser(description="Power by cell kind from the sign-off power tables")
    parser.add_argument("tile_table", help="instances.tsv of the tile's sign-off")
    parser.add_argument("top_table", help="instances.tsv of the top's sign-off")
    arguments = parser.parse_args()

    try:
        print(f"power_kinds: reading {arguments.tile_table}")
        tile_power, tile_cells, tile_total = read_table(arguments.tile_table)
        print(f"power_kinds: reading {arguments.top_table}")
        top_power, top_cells, top_total = read_table(arguments.top_table)
    except TableError as error:
        print(f"power_kinds: FAIL, {error}")
        return 1

    # Count the tiles from the top's macro rows
    tiles = top_cells["tiles"]
    if tiles == 0:
        print(f"power_kinds: FAIL, {arguments.top_table} holds no tile instance")
        return 1
    if tile_cells["tiles"]:
        print(f"power_kinds: FAIL, {arguments.tile_table} holds a tile instance of its own")
        return 1

    # Print the table in mW
    rule = "=" * 36 + "  " + "  ".join(["=" * 9, "=" * 6] * 2 + ["=" * 9])
    print()
    print(f"Power by cell kind on the workload run (mW), block with {tiles} tiles")
    print()
    print(rule)
    print(f"{'Kind':36s}  {'Tile mW':>9s}  {'cells':>6s}  {'Top mW':>9s}  {'cells':>6s}  {'Block mW':>9s}")
    print(rule)
    for key, label in KINDS:
        block = tiles * tile_power[key] + top_power[key]
        print(f"{label:36s}  {tile_power[key] * 1e3:9.2f}  {tile_cells[key]:6d}  "
              f"{top_power[key] * 1e3:9.2f}  {top_cells[key]:6d}  {block * 1e3:9.2f}")
    print(rule)
    block_total = tiles * tile_total + top_total
    print(f"{'total':36s}  {tile_total * 1e3:9.2f}  {sum(tile_cells[key] for key in tile_cells if key not in PARTS):6d}  "
          f"{top_total * 1e3:9.2f}  {sum(top_cells[key] for key in top_cells if key not in PARTS):6d}  {block_total * 1e3:9.2f}")
    print(rule)
    print()
    print(f"power_kinds: block {block_total * 1e3:.2f} mW = {tiles} x {tile_total * 1e3:.2f} + {top_total * 1e3:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
