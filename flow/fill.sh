#!/bin/bash
# Fill of one level's GDS
#
# Usage: flow/fill.sh UNFILLED FILLED WORK "MACROS" [FILLER OPTIONS]
set -euo pipefail
unfilled=${1:?unfilled GDS}
filled=${2:?filled GDS}
work=${3:?work folder}
macros=${4-}
shift 4
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
tech=$kit/tech
mkdir -p "$work"
rm -f "$work"/prepared.gds "$work"/filler.gds

# Give the filler a seal ring and keep it off the cells and macros
echo "fill: preparing $unfilled"
klayout -b -r flow/fill.py -rd step=prepare -rd source="$unfilled" -rd target="$work/prepared.gds" -rd macros="$macros"

# Build a run-time view of the kit whose Metal1 to Metal5 fill keeps the kit's minimum
# spacing of 0.42 um and tries several grid origins. With the stock 1.5 and 2.0 um on
# one grid the routed tile reached 14.6% Metal2 against 35%, and the stock macro takes
# other distances only from its dialog.
view=$work/kit/ihp-sg13g2/libs.tech/klayout/tech/macros
mkdir -p "$view"
ln -sf "$tech/macros/sg13g2_filler_ActGatP.lym" "$tech/macros/sg13g2_filler_TopMetal.lym" "$view/"
sed -E -e "s/('distance_m[1-5]' => )[0-9.]+/\10.42/" \
  -e 's/(M[1-5]Fil(_left)?\.fill(_with_left)?\(pattern_m[1-5]_[sm], hstep\([^)]*\), vstep\([^)]*\))\)/\1, multi_origin)/' \
  "$tech/macros/sg13g2_filler_Metal.lym" > "$view/sg13g2_filler_Metal.lym"
distances=$(grep -cE "'distance_m[1-5]' => 0\.42,?$" "$view/sg13g2_filler_Metal.lym" || true)
origins=$(grep -c 'multi_origin)' "$view/sg13g2_filler_Metal.lym" || true)
if [[ $distances != 5 || $origins != 10 ]]; then
  echo "fill: the kit's Metal fill macro has changed ($distances distances, $origins fill calls matched of 5 and 10)"
  exit 1
fi

# Run the kit's filler
echo "fill: running the kit's filler.py $*"
options=()
for option in "$@"; do options+=(-rd "$option"); done
PDK=ihp-sg13g2 PDK_ROOT=$(realpath "$work/kit") KLAYOUT_PATH=$kit /usr/bin/time -v -o "$work/filler.time" \
  klayout -n sg13g2 -zz -r "$tech/scripts/filler.py" -rd output_file="$work/filler.gds" "${options[@]}" \
  "$work/prepared.gds" > "$work/filler.log" 2>&1 \
  || { tail -20 "$work/filler.log"; echo "fill: filler.py failed, log in $work/filler.log"; exit 1; }
awk -F': ' '/Elapsed/ {time = $2} /Maximum resident/ {memory = $2} END {printf "fill: filler.py took %s, %.1f GB\n", time, memory / 1048576}' "$work/filler.time"

# Copy the fill into the unfilled stream
klayout -b -r flow/fill.py -rd step=finish -rd source="$unfilled" -rd filled="$work/filler.gds" -rd target="$filled"
