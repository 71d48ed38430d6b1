#!/usr/bin/env bash
# Skew check on faulty inputs
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
out=$build/checks/skew_bad
rm -rf "$out"
mkdir -p "$out"

# Each case is a name, its fault, and the failure that the check must report for it
cases=(
  "delay_chain|FAULT=tests/cases/check_skew_buffer_chain.tcl|latest .* at g_tile\[5\]\.u_tile/"
  "one_picosecond|SKEW_LIMIT=1|FAIL: skew .* limit 1\.0 ps"
)

# Run each case at the slow corner, on the inputs given as arguments
for entry in "${cases[@]}"; do
  IFS='|' read -r name fault expected <<< "$entry"
  echo "skew-bad: $name: running with $fault"
  tests/check_skew.sh "$@" "$fault" CORNERS=SS OUT="$out/$name" > "$out/$name.log" 2>&1 &
done
wait

# Accept a case only when the check failed on the skew with the expected sign of the fault
rejected=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name fault expected <<< "$entry"
  log=$out/$name/SS.log
  if grep -q "^skew: limit .* 1 corners, 1 failed" "$out/$name.log" && grep -q "^skew: SS func: FAIL: skew " "$log" &&
      grep -Eq "^skew: SS func: $expected" "$log"; then
    echo "skew-bad: $name: rejected as expected"
    grep -E "^skew: SS func: (FAIL|latest)" "$log" | cut -c1-200 | sed 's/^/    /'
    rejected=$((rejected + 1))
  else
    echo "skew-bad: $name: FAIL: no skew failure with '$expected', last lines of $log:"
    tail -n 8 "$log" 2>/dev/null | cut -c1-200 | sed 's/^/    /'
  fi
done

echo "skew-bad: $rejected of ${#cases[@]} faulty inputs rejected"
[ "$rejected" -eq "${#cases[@]}" ]
