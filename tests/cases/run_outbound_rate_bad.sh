#!/usr/bin/env bash
# Outbound rate check on faulty inputs
set -u
cd "$(dirname "$0")/../.."

work=${BENCH_WORK:-build/bench}
logs=$work/outbound_bad
rm -rf "$logs"
mkdir -p "$logs"
cases_dir=tests/cases

# Each case is a name, the check's arguments, and the line that it must print
good=(
  "twelve_buffers|+router_buffers=12|outbound-rate: PASS"
)
bad=(
  "four_buffers|--reuse +router_buffers=4|FAIL: 0.[0-9]* flits/cycle is below the required 1.0"
  "garbled_log|--log $cases_dir/outbound_rate_garbled.log|FAIL: no outbound_flit_rate line could be read"
  "low_target_log|--log $cases_dir/outbound_rate_low_target.log|FAIL: the bench states a target of 0.4, not 1.0"
  "no_log|--log $cases_dir/outbound_rate_absent.log|FAIL: no log at"
)

run_case() {
  local name=$1
  local arguments=$2
  echo "outbound-rate-bad: $name: tests/run_outbound_rate.sh $arguments"
  # shellcheck disable=SC2086
  tests/run_outbound_rate.sh $arguments > "$logs/$name.log" 2>&1
}

# The sound input must pass, or a failure below proves nothing
passed=0
for entry in "${good[@]}"; do
  IFS='|' read -r name arguments expected <<< "$entry"
  if run_case "$name" "$arguments" && grep -q "$expected" "$logs/$name.log"; then
    echo "outbound-rate-bad: $name: passes as expected"
    grep "measured" "$logs/$name.log" | sed 's/^/    /'
    passed=$((passed + 1))
  else
    echo "outbound-rate-bad: $name: FAIL: the sound input did not pass, last lines of $logs/$name.log:"
    tail -n 12 "$logs/$name.log" | sed 's/^/    /'
  fi
done

# Each faulty input must fail with its own reason
rejected=0
for entry in "${bad[@]}"; do
  IFS='|' read -r name arguments expected <<< "$entry"
  if ! run_case "$name" "$arguments" && grep -q "$expected" "$logs/$name.log"; then
    echo "outbound-rate-bad: $name: rejected as expected"
    grep "FAIL" "$logs/$name.log" | sed 's/^/    /'
    rejected=$((rejected + 1))
  else
    echo "outbound-rate-bad: $name: FAIL: no failure matching '$expected', last lines of $logs/$name.log:"
    tail -n 12 "$logs/$name.log" | sed 's/^/    /'
  fi
done

echo "outbound-rate-bad: $passed of ${#good[@]} sound inputs passed, $rejected of ${#bad[@]} faulty inputs rejected"
[ "$passed" -eq "${#good[@]}" ] && [ "$rejected" -eq "${#bad[@]}" ]
