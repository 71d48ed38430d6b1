#!/usr/bin/env bash
# SLVT check on faulty inputs
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
out=$build/checks/slvt_bad
rm -rf "$out"
mkdir -p "$out"

# Each case is a name, its fault, and the failure that the check must report for it
cases=(
  "mostly_slvt|FAULT=tests/cases/check_slvt_mostly_slvt.tcl|l2c_tile: SLVT [0-9.]+% .* limit 25\.0%"
  "low_limit|SLVT_LIMIT=1|l2c_tile: SLVT [0-9.]+% .* limit 1\.0%"
)

# Run each case on the databases given as arguments
rejected=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name fault expected <<< "$entry"
  log=$out/$name.log
  echo "slvt-bad: $name: running with $fault"
  if tests/check_slvt.sh "$@" "$fault" > "$log" 2>&1; then
    echo "slvt-bad: $name: FAIL: the check passed"
  elif grep -Eq "^slvt: FAIL: $expected" "$log"; then
    echo "slvt-bad: $name: rejected as expected"
    grep "^slvt: FAIL" "$log" | cut -c1-200 | sed 's/^/    /'
    rejected=$((rejected + 1))
  else
    echo "slvt-bad: $name: FAIL: no '$expected' failure, last lines of $log:"
    tail -n 8 "$log" | cut -c1-200 | sed 's/^/    /'
  fi
done

echo "slvt-bad: $rejected of ${#cases[@]} faulty inputs rejected"
[ "$rejected" -eq "${#cases[@]}" ]
