#!/bin/bash
# Checks of every landing

set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${THREADS:-8}

# Write the tile's views from its placed database, since CI doesn't route
export VIEW_STAGE=3_place
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# Start from an empty build folder of its own
rm -rf build/ci
mkdir -p build/ci

# Compare the locked limits
step lock signoff lock

# Judge the sources, the bench, coverage and the mutants at both levels
step function-tile signoff run signoff/l2c_tile.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/signoff-tile
step function-cluster signoff run signoff/l2c_cluster.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/signoff-cluster

# Check the reset values in four-state simulation of the RTL, and that the scan and reset checks reject faulty inputs
step reset-x-rtl tests/reset/run_reset_x.sh l2c_cluster --rtl
step reset-x-bad tests/cases/run_reset_x_bad.sh
step scan-flush-bad tests/cases/run_scan_flush_bad.sh

# Build the tile through global placement and check its constraints, macros and supplies
step tile-place make tile-place THREADS="$jobs"
step check-place-bad make check-place-bad THREADS="$jobs"

# Hold the placed tile to the floorplan and scan targets
step check-floorplan make check-floorplan LEVEL=l2c_tile
step check-floorplan-bad make check-floorplan-bad

# Judge the constraints before routing
step early-tile signoff run signoff/l2c_tile.toml --early build/l2c_tile/3_place.odb -j "$jobs" --out build/ci/early-tile

# Synthesize the cluster on the tile's views and judge its constraints
step tile-views make tile-views THREADS="$jobs"
step cluster-synth make cluster-synth THREADS="$jobs"
step early-cluster signoff run signoff/l2c_cluster.toml --early build/l2c_cluster/1_synth.v -j "$jobs" --out build/ci/early-cluster

# Hold the cluster's floorplan and pins to the targets, and see the check fail on faulty settings
step check-floorplan-bad-cluster make check-floorplan-bad-cluster THREADS="$jobs"

# Judge the late change's constraints on the same netlist
step eco-sdc make build/l2c_cluster_eco/l2c_cluster.func.sdc
step early-eco signoff run signoff/l2c_cluster_eco.toml --early build/l2c_cluster/1_synth.v -j "$jobs" --out build/ci/early-eco

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
