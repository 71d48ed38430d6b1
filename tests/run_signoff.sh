#!/bin/bash
# Build and sign off both levels

set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: tests/run_signoff.sh [--list] [--only STEP[,STEP...]]"
list=0
only=""
while [ $# -gt 0 ]; do
  case $1 in
    --list) list=1; shift ;;
    --only) only=${2:-}; shift 2 || { echo "$usage"; exit 2; } ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

threads=${THREADS:-8}
build=${BUILD:-build}
tile=$build/l2c_tile
eco=$build/l2c_cluster_eco
logs=$build/signoff-logs
steps=0
passed=0
failed=0
skipped=0
failures=()
mkdir -p "$logs"

step() {
  local name=$1
  shift
  steps=$((steps + 1))

  # List the command only, or skip a step that --only leaves out
  if [ $list -eq 1 ]; then
    echo "signoff: $name: $*"
    return
  fi
  if [ -n "$only" ] && [[ ",$only," != *",$name,"* ]]; then
    skipped=$((skipped + 1))
    return
  fi

  echo "signoff: $name: $*"
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s; last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
  grep -h '^SIGNOFF ' "$logs/$name.log" | tail -n 1 | sed 's/^/    /'
}

# Build the tile to GDS and write its views, one corner a session
step tile-build make tile-final tile-views THREADS="$threads"

# Sign off the tile, whose report the cluster's levels check reads. Each sign-off writes its figures to
# runs/signoff.csv (--record): the record check fails at a level that has no row there
step tile-signoff signoff run signoff/l2c_tile.toml -j "$threads" --record

# Build the cluster on the tile's views, and its supply sources
step cluster-build make cluster-final build/l2c_cluster/power.toml THREADS="$threads"
step cluster-signoff signoff run signoff/l2c_cluster.toml -j "$threads" --record

# The ECO revision: the late change as a script on the base's final layout, its views and its own sign-off
step eco-build make eco-final eco-views THREADS="$threads"
step eco-signoff signoff run signoff/l2c_cluster_eco.toml -j "$threads" --record

# Run the project's own checks on the signed-off layouts
step scan-tile tests/scan/run_scan_flush.sh l2c_tile
step scan-cluster tests/scan/run_scan_flush.sh l2c_cluster
step reset-tile tests/reset/run_reset_x.sh l2c_tile
step reset-cluster tests/reset/run_reset_x.sh l2c_cluster
step flat-timing make check-flat-timing
step skew make check-skew
step utilization make check-utilization
step slvt make check-slvt
step floorplan-tile make check-floorplan LEVEL=l2c_tile CHECK_STAGE=6_final
step floorplan-cluster make check-floorplan LEVEL=l2c_cluster CHECK_STAGE=6_final

# Run them on the ECO revision's netlist, parasitics, chains, constraints and layout, beside the unchanged tile's
step scan-eco env WORK="$build/scan_sim/flush/l2c_cluster_eco" \
  tests/scan/run_scan_flush.sh l2c_cluster --chains "$eco/scan_chains.tsv" --tile-chains "$tile/scan_chains.tsv" \
  "$eco/6_final.v" "$tile/6_final.v"
step reset-eco env WORK="$build/scan_sim/reset_x/l2c_cluster_eco-netlist" \
  tests/reset/run_reset_x.sh l2c_cluster "$eco/6_final.v" "$tile/6_final.v"
step flat-timing-eco make check-flat-timing-eco
step floorplan-eco make check-floorplan-eco

# See each own check fail on its faulty inputs
step scan-flush-bad tests/cases/run_scan_flush_bad.sh
step reset-x-bad tests/cases/run_reset_x_bad.sh
step flat-timing-bad make check-flat-timing-bad
step skew-bad make check-skew-bad
step utilization-bad make check-utilization-bad
step slvt-bad make check-slvt-bad
step floorplan-bad make check-floorplan-bad
step floorplan-bad-cluster make check-floorplan-bad-cluster
step eco-share-bad tests/cases/run_eco_share_bad.sh

# Report every step that ran, and pass only when all of them did
if [ $list -eq 1 ]; then
  echo "signoff: $steps steps listed, none run"
  exit 0
fi
echo "signoff: failed steps: ${failures[*]:-none}"
if [ "$skipped" -gt 0 ]; then
  echo "signoff: $passed passed, $failed failed, $skipped of $steps steps not run"
  exit 1
fi
if [ "$failed" -eq 0 ] && [ "$passed" -eq "$steps" ]; then
  echo "signoff: all $steps steps passed"
  exit 0
fi
echo "signoff: $passed of $steps steps passed, $failed failed"
exit 1
