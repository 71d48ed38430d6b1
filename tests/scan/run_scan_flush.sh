#!/usr/bin/env bash
# Scan flush simulation
set -uo pipefail
cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1

usage="usage: tests/scan/run_scan_flush.sh l2c_tile|l2c_cluster [--chains FILE] [--tile-chains FILE] [NETLIST...]"
level=${1:-}
if [ -z "$level" ]; then
  echo "$usage"
  exit 2
fi
shift

build=${BUILD:-build}
work=${WORK:-$build/scan_sim/flush/$level}
limit=${SIM_SECONDS:-1800}

# Pick the level's final netlists and chain files unless named
chains=$build/$level/scan_chains.tsv
tile_chains=""
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --chains) chains=$2; shift 2 ;;
    --tile-chains) tile_chains=$2; shift 2 ;;
    -*) echo "$usage"; exit 2 ;;
    *) netlists+=("$1"); shift ;;
  esac
done
case $level in
  l2c_tile)
    [ ${#netlists[@]} -gt 0 ] || netlists=("$build/l2c_tile/6_final.v")
    ;;
  l2c_cluster)
    [ ${#netlists[@]} -gt 0 ] || netlists=("$build/l2c_cluster/6_final.v" "$build/l2c_tile/6_final.v")
    [ -n "$tile_chains" ] || tile_chains=$build/l2c_tile/scan_chains.tsv
    ;;
  *)
    echo "$usage"
    exit 2
    ;;
esac

fail() {
  echo "scan flush: FAIL: $*"
  exit 1
}

for tool in python3 iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "netlist $netlist is missing"
done

rm -rf "$work"
mkdir -p "$work"
start=$SECONDS
echo "scan flush: $level from ${netlists[*]}"
echo "scan flush: chains from $chains${tile_chains:+ and $tile_chains}"

# Map every cell of the netlists to a kit model
netlist_args=()
for netlist in "${netlists[@]}"; do
  netlist_args+=(--netlist "$netlist")
done
python3 tests/scan/cell_models.py "$work/models" "${netlist_args[@]}" \
    --sram tb/sram/fakeram_256x128.sv --sram tb/sram/fakeram_256x64.sv --sram tb/sram/fakeram7_64x256.sv \
  || fail "cell models"

# Write the bench and the pattern from the chain files
python3 tests/scan/scan_flush.py bench --level "$level" "${netlist_args[@]}" --out "$work" \
    --chains "$chains" ${tile_chains:+--tile-chains "$tile_chains"} \
  || fail "bench"

# Compile and shift
echo "scan flush: compiling"
iverilog -g2012 -s scan_flush_tb -o "$work/sim.vvp" "$work/scan_flush_tb.v" "${netlists[@]}" \
    -c "$work/models/models.f" > "$work/compile.log" 2>&1 \
  || { tail -n 20 "$work/compile.log"; fail "compile, see $work/compile.log"; }
echo "scan flush: compiled in $((SECONDS - start)) s, shifting"
timeout "$limit" vvp -n "$work/sim.vvp" 2>&1 | tee "$work/sim.log" | grep --line-buffered "^scan flush:"
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "simulation ran past $limit s"
[ $status -eq 0 ] || { tail -n 20 "$work/sim.log"; fail "simulation exited with $status"; }

# Compare every scan_out with its scan_in
python3 tests/scan/scan_flush.py check --out "$work" | tee "$work/report.txt"
status=${PIPESTATUS[0]}
echo "scan flush: $level took $((SECONDS - start)) s"
exit "$status"
