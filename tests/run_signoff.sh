#!/bin/bash
# Build and sign off both levels

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/signoff-logs
passed=0
failed=0
failures=()
mkdir -p "$logs"

step() {
  local name=$1
  shift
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

# See each own check fail on its faulty inputs
step scan-flush-bad tests/cases/run_scan_flush_bad.sh
step reset-x-bad tests/cases/run_reset_x_bad.sh
step flat-timing-bad make check-flat-timing-bad
step skew-bad make check-skew-bad
step utilization-bad make check-utilization-bad
step slvt-bad make check-slvt-bad
step eco-share-bad tests/cases/run_eco_share_bad.sh

echo "signoff: failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
