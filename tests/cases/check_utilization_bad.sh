#!/usr/bin/env bash
# Utilization and channel check on faulty inputs
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
out=$build/checks/utilization_bad
rm -rf "$out"
mkdir -p "$out"

# Each case is a name, its fault, and the failure that the check must report for it
cases=(
  "wide_channel|CLUSTER_FAULT=tests/cases/check_utilization_wide_channel.tcl|widest channel 12\.000 um"
  "high_setting|TILE_SETTINGS=tests/cases/check_utilization_high.settings.tcl|asks for 58%"
)

# Run each case on the databases given as arguments
rejected=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name fault expected <<< "$entry"
  log=$out/$name.log
  echo "utilization-bad: $name: running with $fault"
  if tests/check_utilization.sh "$@" "$fault" > "$log" 2>&1; then
    echo "utilization-bad: $name: FAIL: the check passed"
  elif grep -Eq "^utilization: FAIL: .*$expected" "$log"; then
    echo "utilization-bad: $name: rejected as expected"
    grep -E "^utilization: FAIL: .*$expected" "$log" | cut -c1-200 | sed 's/^/    /'
    rejected=$((rejected + 1))
  else
    echo "utilization-bad: $name: FAIL: no '$expected' failure, last lines of $log:"
    tail -n 8 "$log" | cut -c1-200 | sed 's/^/    /'
  fi
done

echo "utilization-bad: $rejected of ${#cases[@]} faulty inputs rejected"
[ "$rejected" -eq "${#cases[@]}" ]
