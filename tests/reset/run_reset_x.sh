#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1

usage="usage: tests/reset/run_reset_x.sh l2c_tile|l2c_cluster [--rtl] [FILE...]"
level=${1:-}
case $level in
  l2c_tile|l2c_cluster) shift ;;
  *) echo "$usage"; exit 2 ;;
esac

build=${BUILD:-build}
limit=${SIM_SECONDS:-1800}
design=designs/$level.json

rtl=0
sources=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=1; shift ;;
    -*) echo "$usage"; exit 2 ;;
    *) sources+=("$1"); shift ;;
  esac
done

fail() {
  echo "reset x: FAIL: $*"
  exit 1
}

for tool in python3 iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "$design is missing"

# Take the RTL from the design file, or the level's final netlists, unless named
if [ ${#sources[@]} -eq 0 ]; then
  if [ $rtl -eq 1 ]; then
    mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design")
  elif [ "$level" = l2c_tile ]; then
    sources=("$build/l2c_tile/6_final.v")
  else
    sources=("$build/l2c_cluster/6_final.v" "$build/l2c_tile/6_final.v")
  fi
fi
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "$source is missing"
done
kind=netlist
[ $rtl -eq 1 ] && kind=rtl
work=${WORK:-$build/scan_sim/reset_x/$level-$kind}
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS
echo "reset x: $level $kind from ${sources[*]}"

# Map every cell of a netlist to a kit model; the RTL needs the clock gate's
source_args=()
netlist_args=()
for source in "${sources[@]}"; do
  source_args+=(--source "$source")
  netlist_args+=(--netlist "$source")
done
[ $rtl -eq 1 ] && netlist_args=()
python3 tests/scan/cell_models.py "$work/models" "${netlist_args[@]}" \
    --sram tb/sram/fakeram_256x128.sv --sram tb/sram/fakeram_256x64.sv --sram tb/sram/fakeram7_64x256.sv \
  || fail "cell models"

# Write the bench from the top's ports
rtl_flag=()
[ $rtl -eq 1 ] && rtl_flag=(--rtl)
python3 tests/reset/reset_x.py bench --level "$level" --design "$design" "${rtl_flag[@]}" \
    "${source_args[@]}" --out "$work" \
  || fail "bench"

# Compile in four-state and run through reset
echo "reset x: compiling"
iverilog -g2012 -s reset_x_tb -o "$work/sim.vvp" "$work/reset_x_tb.v" "${sources[@]}" \
    -c "$work/models/models.f" > "$work/compile.log" 2>&1 \
  || { grep -v "sorry" "$work/compile.log" | tail -n 20; fail "compile, see $work/compile.log"; }
echo "reset x: compiled in $((SECONDS - start)) s, simulating"
timeout "$limit" vvp -n "$work/sim.vvp" 2>&1 | tee "$work/sim.log" | grep --line-buffered "^reset x:"
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "simulation ran past $limit s"
[ $status -eq 0 ] || { tail -n 20 "$work/sim.log"; fail "simulation exited with $status"; }

# Judge every output
python3 tests/reset/reset_x.py check --out "$work" | tee "$work/report.txt"
status=${PIPESTATUS[0]}
echo "reset x: $level $kind took $((SECONDS - start)) s"
exit "$status"
