#!/bin/bash
# Density rules of the kit's deck on a block's GDS.
#
# The block carries no metal fill of its own: fill is inserted on the merged chip, so
# the minimum-density rules (global and per 800 x 800 um window) can fail here, and
# are listed with their figures for the chip's fill. Fill only adds shapes, so it
# cannot repair a maximum-density rule or a missing slit in a wide metal plate: any
# item of those rules fails the check.
#
# Usage: scripts/density.sh GDS TOPCELL OUTDIR [THREADS]
# Prints the deck's density table and one line per rule with items; fails on an item of
# a rule that fill cannot repair, or when the deck, the run, the table or the report is
# missing or cannot be read.
set -euo pipefail
gds=${1:?GDS file}
top=${2:?top cell}
out=${3:?output folder}
threads=${4:-2}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
[[ -f $gds ]] || { echo "density: no GDS $gds"; exit 1; }
[[ -f $deck ]] || { echo "density: no kit deck $deck"; exit 1; }
mkdir -p "$out"
out=$(realpath "$out")
gds=$(realpath "$gds")
report=$out/density.lyrdb
rm -f "$report" "$out/density.log"
start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
  -rd threads="$threads" -rd log="$out/density_klayout.log" > "$out/density.log" 2>&1 \
  || { tail -20 "$out/density.log"; echo "density: klayout failed"; exit 1; }
[[ -s $report ]] || { echo "density: no report $report"; exit 1; }
python3 - "$report" "$out/density.log" "$top" $(( $(date +%s) - start )) <<'PY'
import re
import sys
import xml.etree.ElementTree as ET
report, log, top, seconds = sys.argv[1:5]

# The deck's minimum-density rules, which the chip's fill repairs
FILL_RULES = {"AFil.g", "AFil.g2", "GFil.g", "TM1.c", "TM2.c"}
FILL_RULES |= {f"M{n}.j" for n in range(1, 6)} | {f"M{n}Fil.h" for n in range(1, 6)}
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
          "TopMetal1", "TopMetal2", "LBE"]

table = {}
executed = set()
pattern = re.compile(r": (\w+) +Density % = +([0-9.]+)% +(\[.*\])?$")
with open(log, encoding="utf-8", errors="replace") as handle:
    for line in handle:
        match = pattern.search(line.rstrip())
        if match:
            table[match.group(1)] = (float(match.group(2)), match.group(3) or "")
        match = re.search(r": Executing rule (\S+)$", line.rstrip())
        if match:
            executed.add(match.group(1))
missing = [layer for layer in LAYERS if layer not in table]
if missing:
    sys.exit(f"density {top}: the deck's table lacks {', '.join(missing)}")
stale = sorted(FILL_RULES - executed)
if stale:
    sys.exit(f"density {top}: the deck ran no rule {', '.join(stale)}; the list of fill rules is stale")

root = ET.parse(report).getroot()
if root.tag != "report-database":
    sys.exit(f"density {top}: {report} is not a report database")
rules = {(c.findtext("name") or "").strip("'") for c in root.iter("category")} - {""}
counts = {}
for item in root.iter("item"):
    name = (item.findtext("category") or "").strip("'")
    if name not in rules:
        sys.exit(f"density {top}: item of unknown rule {name!r}")
    counts[name] = counts.get(name, 0) + 1

for layer in LAYERS:
    density, limits = table[layer]
    print(f"density {top}: {layer:<10} {density:6.2f}%  {limits}")
hard = 0
for name in sorted(counts):
    kind = "fill at chip level" if name in FILL_RULES else "FAIL, fill cannot repair it"
    hard += 0 if name in FILL_RULES else counts[name]
    print(f"density {top}: {name}: {counts[name]} ({kind})")
print(f"density {top}: {sum(counts.values())} items of {len(executed)} rules run, "
      f"{hard} that fill cannot repair, {seconds} s")
sys.exit(1 if hard else 0)
PY
