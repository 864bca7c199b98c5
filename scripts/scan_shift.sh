#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist

set -u
cd "$(dirname "$0")/.."

usage="usage: [SCAN_SHIFT_WORK=DIR] scripts/scan_shift.sh pt_tile|pt_top NETLIST [TILE_NETLIST] [+seed=N]"
level=${1:-}
netlist=${2:-}
shift $(( $# < 2 ? $# : 2 ))
block_netlists=()
plusargs=()
for argument in "$@"; do
  case "$argument" in
    +*) plusargs+=("$argument") ;;
    *) block_netlists+=("$argument") ;;
  esac
done

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

case "$level" in
  pt_tile) chains=4; target=tests/scan_target_tile.sv ;;
  pt_top)
    chains=17
    target=tests/scan_target_top.sv
    if [ "${#block_netlists[@]}" -eq 0 ]; then
      block_netlists=(build/pt_tile/6_final.v)
    fi
    ;;
  *) echo "$usage" >&2; fail "unknown level '$level'" ;;
esac
[ -n "$netlist" ] || { echo "$usage" >&2; fail "no netlist given"; }
work=${SCAN_SHIFT_WORK:-build/ownchecks/scan_shift/$level}
timeout_seconds=3600

# Check tools, kit and inputs
for tool in yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cell_models=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
cell_primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram_libs=(
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
)
sram_dir=$kit/sg13g2_sram/verilog
sram_models=(
  "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
netlists=("${block_netlists[@]}" "$netlist")
for file in "$cell_lib" "$cell_models" "$cell_primitives" "${sram_libs[@]}" "${sram_models[@]}" \
    "${netlists[@]}" "$target" tests/scan_shift_tb.sv scripts/scan_chains.py; do
  [ -r "$file" ] || fail "cannot read $file"
done

# Remove only this script's own files of an earlier run, because the caller can name
# the work folder
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/{flatten.ys,flatten.log,flat.json,chains.txt,chains.log,sg13g2_stdcell_qdelay.v,compile.log,sim.vvp,sim.log}
echo "[$level] netlists: ${netlists[*]}"

# Flatten the netlist for tracing
echo "[$level] flattening"
{
  echo "read_liberty -lib $cell_lib"
  for lib in "${sram_libs[@]}"; do
    echo "read_liberty -lib $lib"
  done
  for file in "${netlists[@]}"; do
    echo "read_verilog $file"
  done
  echo "hierarchy -check -top $level"
  echo "flatten"
  echo "write_json $work/flat.json"
} > "$work/flatten.ys"
yosys -q -l "$work/flatten.log" "$work/flatten.ys" > /dev/null 2>&1 \
  || { tail -5 "$work/flatten.log"; fail "yosys could not read the netlist, log in $work/flatten.log"; }

# Trace every chain through SCD and Q
echo "[$level] tracing $chains chains"
python3 scripts/scan_chains.py "$work/flat.json" "$level" "$chains" "$work/chains.txt" \
  | tee "$work/chains.log" | sed "s/^/[$level]   /"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chain tracing found faults, see $work/chains.log"

# Give every flop and latch output of the kit's models a 50 ps delay, in a copy under the
# build folder. With zero-delay models a flop behind clock buffers samples after its
# driver has already switched, and the shift loses bits.
delayed_cells=$work/sg13g2_stdcell_qdelay.v
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.05) (\2, \3);/' "$cell_models" > "$delayed_cells"
grep -q 'buf #(0.05) (Q' "$delayed_cells" || fail "no flop output found to delay in $cell_models"

# Shift a random pattern through every chain
echo "[$level] compiling"
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -P "scan_shift_tb.CHAINS=$chains" -o "$work/sim.vvp" \
  tests/scan_shift_tb.sv "$target" "${netlists[@]}" "${sram_models[@]}" "$delayed_cells" "$cell_primitives" \
  > "$work/compile.log" 2>&1 \
  || { grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" | head -20; fail "compile, log in $work/compile.log"; }
echo "[$level] simulating"
timeout "$timeout_seconds" vvp -n "$work/sim.vvp" "+chains=$work/chains.txt" "${plusargs[@]}" 2>&1 \
  | tee "$work/sim.log" | sed "s/^/[$level]   /"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulation exited with $status, log in $work/sim.log"
last=$(grep -v '^\s*$' "$work/sim.log" | tail -n 1)
[ "$last" = "SCAN_SHIFT PASS" ] || fail "$level shift, log in $work/sim.log"
echo "scan_shift $level: PASS"
