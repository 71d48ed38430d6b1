#!/usr/bin/env bash
# Flat timing check on faulty inputs
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
out=$build/checks/flat_timing_bad
rm -rf "$out"
mkdir -p "$out"

# Each case is a name, its fault, and the failure that the check must report for it
cases=(
  "tight_period|SDC_FUNC=tests/cases/check_flat_timing_tight.func.sdc|FAIL: setup WNS -[1-9][0-9]{2,}"
  "bare_tile_spef|TILE_SPEF_SLOW=tests/cases/check_flat_timing_bare.spef|FAIL: [1-9][0-9]* loaded drivers without parasitics"
  "missing_cluster_spef|CLUSTER_SPEF_SLOW=$out/absent.spef|FAIL: CLUSTER_SPEF .* is missing"
)

# Run each case at the slow corner in functional mode, on the inputs given as arguments
for entry in "${cases[@]}"; do
  IFS='|' read -r name fault expected <<< "$entry"
  echo "flat-timing-bad: $name: running with $fault"
  tests/check_flat_timing.sh "$@" "$fault" CORNERS=SS MODES=func JOBS=1 OUT="$out/$name" > "$out/$name.log" 2>&1 &
done
wait

# Accept a case only when the check failed with the expected failure
rejected=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name fault expected <<< "$entry"
  log=$out/$name/func_SS.log
  if grep -q "^flat-timing: 1 sessions, 1 failed" "$out/$name.log" && grep -Eq "^flat_timing: SS func: $expected" "$log"; then
    echo "flat-timing-bad: $name: rejected as expected"
    grep "^flat_timing: SS func: FAIL" "$log" | cut -c1-200 | sed 's/^/    /'
    rejected=$((rejected + 1))
  else
    echo "flat-timing-bad: $name: FAIL: no '$expected' failure, last lines of $log:"
    tail -n 8 "$log" 2>/dev/null | cut -c1-200 | sed 's/^/    /'
  fi
done

echo "flat-timing-bad: $rejected of ${#cases[@]} faulty inputs rejected"
[ "$rejected" -eq "${#cases[@]}" ]
