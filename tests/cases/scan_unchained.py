#!/usr/bin/env python3
"""Stitched netlist with one scan flop off its chain"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*)\)\s*;\s*$", re.S)
ESCAPED_OR_END = re.compile(r"\\\S*\s|;")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + NAME + r"(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)\s*\)")


def statements(text, module):
    """Yield the start, end and text of every statement in the body of module."""
    header = re.search(r"^module\s+" + re.escape(module) + r"\b.*?\);", text, re.M | re.S)
    if not header:
        sys.exit(f"scan_unchained: no module {module}")
    end = text.find("\nendmodule", header.end())
    if end < 0:
        sys.exit(f"scan_unchained: module {module} has no end")
    position = header.end()
    while position < end:
        # An escaped name may hold a semicolon, so a statement ends at one outside a name
        cursor = position
        while True:
            token = ESCAPED_OR_END.search(text, cursor, end)
            if not token:
                return
            cursor = token.end()
            if token.group() == ";":
                break
        yield position, cursor, text[position:cursor]
        position = cursor


def plain(name):
    """Name without the escape and its closing space, as a flat netlist shows it."""
    return name[1:].rstrip() if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("output", help="copy with one flop off its chain")
    parser.add_argument("--module", default="pt_top", help="module that holds the flop")
    parser.add_argument("--flop", help="instance to take off, else the first that fits")
    parser.add_argument("--name-file", help="file to write the flop's flat name to")
    args = parser.parse_args()

    # Read the scan flops and their scan connections
    try:
        with open(args.netlist) as file:
            text = file.read()
    except OSError as error:
        sys.exit(f"scan_unchained: cannot read {args.netlist}: {error.strerror}")
    flops = {}
    for start, end, statement in statements(text, args.module):
        match = INSTANCE.match(statement)
        if not match or not SCAN_FLOP.match(match.group(1)):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        if "SCD" not in pins or "Q" not in pins:
            sys.exit(f"scan_unchained: cannot read the pins of {match.group(2).strip()}")
        flops[match.group(2).strip()] = {"pins": pins, "span": (start, end)}
    print(f"scan_unchained: {len(flops)} scan flops in {args.module} of {args.netlist}")

    # Pick a flop whose scan input comes straight from a flop and whose output feeds exactly
    # one scan input, so the chain closes over it with one changed connection
    driver = {flop["pins"]["Q"]: name for name, flop in flops.items()}
    readers = {}
    for name, flop in flops.items():
        readers.setdefault(flop["pins"]["SCD"], []).append(name)
    candidates = [name for name, flop in flops.items()
                  if flop["pins"]["SCD"] in driver and len(readers.get(flop["pins"]["Q"], [])) == 1]
    if args.flop:
        named = [name for name in candidates if plain(name) == args.flop]
        if not named:
            sys.exit(f"scan_unchained: {args.flop} is no scan flop between two others of {args.module}")
        flop = named[0]
    elif candidates:
        flop = candidates[0]
    else:
        sys.exit(f"scan_unchained: no scan flop of {args.module} sits between two others")
    predecessor_net = flops[flop]["pins"]["SCD"]
    successor = readers[flops[flop]["pins"]["Q"]][0]
    print(f"scan_unchained: taking {plain(flop)} off its chain")
    print(f"scan_unchained:   {plain(successor)}/SCD now from {plain(driver[predecessor_net])}/Q"
          f" (net {plain(predecessor_net)})")
    print(f"scan_unchained:   {plain(flop)}/SCD tied to 1'b0")

    # Rewrite the two scan inputs, each in its own statement only
    edits = [(successor, flops[flop]["pins"]["Q"], predecessor_net), (flop, predecessor_net, "1'b0")]
    changed = []
    for name, old, new in edits:
        start, end = flops[name]["span"]
        pattern = re.compile(r"\.SCD\s*\(\s*" + re.escape(old) + r"\s*\)")
        # An escaped name ends at white space, so keep the space before the parenthesis
        replacement = f".SCD({new} )" if new.startswith("\\") else f".SCD({new})"
        statement, count = pattern.subn(lambda _: replacement, text[start:end])
        if count != 1:
            sys.exit(f"scan_unchained: {count} SCD connections of {plain(name)} to {plain(old)}")
        changed.append((start, end, statement))
    for start, end, statement in sorted(changed, reverse=True):
        text = text[:start] + statement + text[end:]

    # Write the copy and the flop's name
    with open(args.output, "w") as file:
        file.write(text)
    if args.name_file:
        with open(args.name_file, "w") as file:
            file.write(plain(flop) + "\n")
    print(f"scan_unchained: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
