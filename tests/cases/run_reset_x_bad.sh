#!/usr/bin/env bash
# Reset X check on faulty inputs
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
logs=$build/scan_sim/reset_x_bad
rm -rf "$logs"
mkdir -p "$logs"
cases_dir=tests/cases

# Each case is a name, its arguments, and the line that the check must print
good=(
  "netlist|l2c_tile $cases_dir/reset_tile_good.v|reset x: PASS"
)
bad=(
  "netlist_no_reset|l2c_tile $cases_dir/reset_tile_no_reset.v|^ack_valid .* FAIL: X"
  "rtl_no_reset|l2c_tile --rtl $cases_dir/reset_tile_no_reset.sv|^ack_valid .* FAIL: X"
  "no_netlist|l2c_tile $cases_dir/reset_tile_absent.v|FAIL: .*reset_tile_absent.v is missing"
)

run_case() {
  local name=$1
  local arguments=$2
  echo "reset-x-bad: $name: tests/reset/run_reset_x.sh $arguments"
  # shellcheck disable=SC2086
  WORK=$logs/$name tests/reset/run_reset_x.sh $arguments > "$logs/$name.log" 2>&1
}

# The sound inputs must pass, or a failure below proves nothing
passed=0
for entry in "${good[@]}"; do
  IFS='|' read -r name arguments expected <<< "$entry"
  if run_case "$name" "$arguments" && grep -q "$expected" "$logs/$name.log"; then
    echo "reset-x-bad: $name: passes as expected"
    passed=$((passed + 1))
  else
    echo "reset-x-bad: $name: FAIL: the sound input did not pass, last lines of $logs/$name.log:"
    tail -n 12 "$logs/$name.log" | sed 's/^/    /'
  fi
done

# Each faulty input must fail with its own reason
rejected=0
for entry in "${bad[@]}"; do
  IFS='|' read -r name arguments expected <<< "$entry"
  if ! run_case "$name" "$arguments" && grep -q "$expected" "$logs/$name.log"; then
    echo "reset-x-bad: $name: rejected as expected"
    grep "FAIL" "$logs/$name.log" | sed 's/^/    /'
    rejected=$((rejected + 1))
  else
    echo "reset-x-bad: $name: FAIL: no failure matching '$expected', last lines of $logs/$name.log:"
    tail -n 12 "$logs/$name.log" | sed 's/^/    /'
  fi
done

echo "reset-x-bad: $passed of ${#good[@]} sound inputs passed, $rejected of ${#bad[@]} faulty inputs rejected"
[ "$passed" -eq "${#good[@]}" ] && [ "$rejected" -eq "${#bad[@]}" ]
