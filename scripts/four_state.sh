#!/usr/bin/env bash
# Four-state reset check

set -u
cd "$(dirname "$0")/.."

usage="usage: [FOUR_STATE_WORK=DIR] scripts/four_state.sh [rtl|netlist] [--skip-reset] [TILE_NETLIST [TOP_NETLIST]]"
mode=rtl
skip_reset=0
netlists=()
for argument in "$@"; do
  case "$argument" in
    rtl|netlist) mode=$argument ;;
    --skip-reset) skip_reset=1 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; echo "four_state: FAIL, unknown option $argument"; exit 2 ;;
    *) netlists+=("$argument") ;;
  esac
done
if [ "$mode" = rtl ] && [ "${#netlists[@]}" -gt 0 ]; then
  echo "$usage" >&2
  echo "four_state: FAIL, netlists are read only in netlist mode"
  exit 2
fi
tile_netlist=${netlists[0]:-build/pt_tile/1_synth.v}
top_netlist=${netlists[1]:-build/pt_top/1_synth.v}

work=${FOUR_STATE_WORK:-build/ownchecks/four_state/$mode}
timeout_seconds=900

fail() {
  echo "four_state: FAIL, $*"
  exit 1
}

# Check tools and kit
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_models=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
cell_primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram_dir=$kit/sg13g2_sram/verilog
sram_models=(
  "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$cell_models" "$cell_primitives" "${sram_models[@]}"; do
  [ -r "$file" ] || fail "cannot read $file"
done
rm -rf "$work"
mkdir -p "$work"

# Give every flop and latch output of the kit's models a 50 ps delay, in a copy under the
# build folder. With zero-delay models a flop behind clock buffers samples after its
# driver has already switched, and shifts or pipelines lose bits.
delayed_cells=$work/sg13g2_stdcell_qdelay.v
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.05) (\2, \3);/' "$cell_models" > "$delayed_cells"
patched=$(grep -c 'buf #(0.05) (Q' "$delayed_cells")
[ "$patched" -gt 0 ] || fail "no flop output found to delay in $cell_models"
echo "cell models: $patched flop and latch outputs delayed by 50 ps"

# Collect the sources of each level
design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
if [ "$mode" = rtl ]; then
  mapfile -t tile_sources < <(design_files designs/pt_tile.json) || fail "cannot read designs/pt_tile.json"
  mapfile -t top_sources < <(design_files designs/pt_top.json) || fail "cannot read designs/pt_top.json"
  [ "${#tile_sources[@]}" -gt 0 ] && [ "${#top_sources[@]}" -gt 0 ] || fail "no sources in designs/*.json"
else
  for file in "$tile_netlist" "$top_netlist"; do
    [ -r "$file" ] || fail "cannot read $file"
  done
  tile_sources=("$tile_netlist")
  top_sources=("$tile_netlist" "$top_netlist")
fi
plusargs=()
if [ $skip_reset -eq 1 ]; then
  plusargs+=(+skip_reset=1)
fi

# Build and run one level
failures=0
run_level() {
  local level=$1 bench=$2
  shift 2
  local dir=$work/$level
  mkdir -p "$dir"
  echo "[$level] $mode: $*"

  echo "[$level] compiling"
  if ! iverilog -g2012 -DFUNCTIONAL -s "$bench" -o "$dir/sim.vvp" \
      "tests/$bench.sv" "$@" "${sram_models[@]}" "$delayed_cells" "$cell_primitives" \
      > "$dir/compile.log" 2>&1; then
    grep -v 'ifnone with an edge-sensitive path' "$dir/compile.log" | head -20
    echo "[$level] FAIL: compile, log in $dir/compile.log"
    failures=$((failures + 1))
    return
  fi

  echo "[$level] simulating"
  timeout "$timeout_seconds" vvp -n "$dir/sim.vvp" "${plusargs[@]}" 2>&1 | tee "$dir/sim.log" | sed "s/^/[$level]   /"
  local status=${PIPESTATUS[0]}
  local last
  last=$(grep -v '^\s*$' "$dir/sim.log" | tail -n 1)
  if [ "$status" -ne 0 ]; then
    echo "[$level] FAIL: simulation exited with $status, log in $dir/sim.log"
    failures=$((failures + 1))
  elif [[ "$last" != *"FOUR_STATE PASS"* ]]; then
    echo "[$level] FAIL, log in $dir/sim.log"
    failures=$((failures + 1))
  else
    echo "[$level] pass"
  fi
}

run_level pt_tile four_state_tile_tb "${tile_sources[@]}"
run_level pt_top four_state_top_tb "${top_sources[@]}"

if [ $failures -ne 0 ]; then
  echo "four_state $mode: FAIL at $failures of 2 levels"
  exit 1
fi
echo "four_state $mode: PASS"
