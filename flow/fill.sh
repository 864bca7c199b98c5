#!/bin/bash
# Fill of one level's GDS
#
# Usage: flow/fill.sh UNFILLED FILLED WORK "MACROS" OVERHEAD ABSTRACT [FILLER OPTIONS]
set -euo pipefail
unfilled=${1:?unfilled GDS}
filled=${2:?filled GDS}
work=${3:?work folder}
macros=${4-}
overhead=${5-}
abstract=${6-}
shift 6
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
tech=$kit/tech
mkdir -p "$work"
rm -f "$work"/prepared.gds "$work"/filler.gds "$work"/overhead.txt

# List the blocks that the level above places and its TopMetal straps and vias. Its
# grid stage holds both, so the fill of this level waits for no routing above.
prepare_options=()
if [[ -n $overhead ]]; then
  echo "fill: reading the grid above from $overhead"
  cat > "$work/overhead.tcl" <<'EOF'
read_db $::env(OVERHEAD)
set block [ord::get_db_block]
puts "units [$block getDefUnits]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getOrigin] x y
  puts "instance [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $x $y"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts "shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      foreach cut [$via getBoxes] {
        set layer [[$cut getTechLayer] getName]
        puts "shape $layer [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]"
      }
    }
  }
}
EOF
  OVERHEAD=$overhead openroad -no_init -no_splash -exit "$work/overhead.tcl" > "$work/overhead.txt" 2>&1 \
    || { tail -20 "$work/overhead.txt"; echo "fill: reading $overhead failed"; exit 1; }
  prepare_options=(-rd overhead="$work/overhead.txt")
fi
if [[ -n $abstract ]]; then
  prepare_options+=(-rd abstract="$abstract")
fi

# Give the filler a seal ring and keep it off the cells and macros
echo "fill: preparing $unfilled"
klayout -b -r flow/fill.py -rd step=prepare -rd source="$unfilled" -rd target="$work/prepared.gds" -rd macros="$macros" \
  "${prepare_options[@]}"

# Build a run-time view of the kit whose Metal1 to Metal5 fill keeps the kit's minimum
# spacing of 0.42 um and tries several grid origins. With the stock 1.5 and 2.0 um on
# one grid the routed tile reached 14.6% Metal2 against 35%, and the stock macro takes
# other distances only from its dialog. The view is built afresh, since a file written
# over a link left by an earlier run would land in the kit itself.
view=$work/kit/ihp-sg13g2/libs.tech/klayout/tech/macros
rm -rf "$work/kit"
mkdir -p "$view"
ln -sf "$tech/macros/sg13g2_filler_ActGatP.lym" "$view/"

# Give Metal2 and Metal3 fill a margin of half the spacing all round, so that it comes
# 0.42 um from the wires instead of 0.84 um, and fill 4.58 um squares and 4.58 um strips
# along the routing direction ahead of the kit's squares. The routed tile reached 27.9%
# Metal2 and 34.3% Metal3 without this. Metal1, Metal4 and Metal5 keep the kit's
# shapes, since the same fill took the tile's Metal5 over its 60% maximum.
sed -E -e "s/('distance_m[1-5]' => )[0-9.]+/\10.42/" \
  -e 's/(M[1-5]Fil(_left)?\.fill(_with_left)?\(pattern_m[1-5]_[sm], hstep\([^)]*\), vstep\([^)]*\))\)/\1, multi_origin)/' \
  -e 's/^(\s*)(M[23]Fil_[bc])\.size\(0\.42, 0\.42, "square_limit"\)/\1\2.size(0.21, 0.21, "square_limit")/' \
  -e 's/^(\s*)(pattern_m([23])_([sm])) = fill_pattern.*$/&\n\1\2.origin(-distance_m\3_\4 \/ 2, -distance_m\3_\4 \/ 2)\n\1\2.dim(width_m\3_\4 + distance_m\3_\4, height_m\3_\4 + distance_m\3_\4)/' \
  -e 's/^(\s*)pattern_m([23])_m = fill_pattern\("Met[23]_M_FILL_CELL"\)\.shape\(([0-9]+), 22,.*$/&\n\1pattern_m\2_l = fill_pattern("Met\2_L_FILL_CELL").shape(\3, 22, box(0.0, 0.0, 5.0 - distance_m\2_m, 5.0 - distance_m\2_m))\n\1pattern_m\2_l.origin(-distance_m\2_m \/ 2, -distance_m\2_m \/ 2)\n\1pattern_m\2_l.dim(5.0, 5.0)/' \
  -e 's/^(\s*)pattern_m2_s = fill_pattern\("Met2_S_FILL_CELL"\)\.shape\(([0-9]+), 22,.*$/&\n\1pattern_m2_t = fill_pattern("Met2_T_FILL_CELL").shape(\2, 22, box(0.0, 0.0, width_m2_s, 5.0 - distance_m2_s))\n\1pattern_m2_t.origin(-distance_m2_s \/ 2, -distance_m2_s \/ 2)\n\1pattern_m2_t.dim(width_m2_s + distance_m2_s, 5.0)/' \
  -e 's/^(\s*)pattern_m3_s = fill_pattern\("Met3_S_FILL_CELL"\)\.shape\(([0-9]+), 22,.*$/&\n\1pattern_m3_t = fill_pattern("Met3_T_FILL_CELL").shape(\2, 22, box(0.0, 0.0, 5.0 - distance_m3_s, height_m3_s))\n\1pattern_m3_t.origin(-distance_m3_s \/ 2, -distance_m3_s \/ 2)\n\1pattern_m3_t.dim(5.0, height_m3_s + distance_m3_s)/' \
  -e 's/^(\s*)M([23])Fil_left = M[23]Fil\.fill_with_left\((.*)\)$/\1M\2Fil_large = M\2Fil.fill_with_left(pattern_m\2_l, hstep(5.0), vstep(5.0), multi_origin)\n\1M\2Fil_left = M\2Fil_large.fill_with_left(\3)/' \
  -e 's/^(\s*)M2Fil_left\.fill\((.*)\)$/\1M2Fil_strip = M2Fil_left.fill_with_left(pattern_m2_t, hstep(width_m2_s + distance_m2_s), vstep(5.0), multi_origin)\n\1M2Fil_strip.fill(\2)/' \
  -e 's/^(\s*)M3Fil_left\.fill\((.*)\)$/\1M3Fil_strip = M3Fil_left.fill_with_left(pattern_m3_t, hstep(5.0), vstep(height_m3_s + distance_m3_s), multi_origin)\n\1M3Fil_strip.fill(\2)/' \
  "$tech/macros/sg13g2_filler_Metal.lym" > "$view/sg13g2_filler_Metal.lym"
distances=$(grep -cE "'distance_m[1-5]' => 0\.42,?$" "$view/sg13g2_filler_Metal.lym" || true)
origins=$(grep -c 'multi_origin)' "$view/sg13g2_filler_Metal.lym" || true)
margins=$(grep -cE 'M[23]Fil_[bc]\.size\(0\.21|pattern_m[23]_[smlt]\.origin' "$view/sg13g2_filler_Metal.lym" || true)
if [[ $distances != 5 || $origins != 14 || $margins != 12 ]]; then
  echo "fill: the kit's Metal fill macro has changed ($distances distances, $origins fill calls, $margins margins matched of 5, 14 and 12)"
  exit 1
fi

# Let TopMetal fill try several grid origins as well. Between the straps of the level
# above, one grid gave the tile 19.9% TopMetal2 against 25%.
sed -E 's/(\.fill\(pattern_tm[12], hstep\([^)]*\), vstep\([^)]*\))\)/\1, multi_origin)/' \
  "$tech/macros/sg13g2_filler_TopMetal.lym" > "$view/sg13g2_filler_TopMetal.lym"
origins=$(grep -c 'multi_origin)' "$view/sg13g2_filler_TopMetal.lym" || true)
if [[ $origins != 2 ]]; then
  echo "fill: the kit's TopMetal fill macro has changed ($origins fill calls matched of 2)"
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
