#!/usr/bin/env bash
# Coverage script on faulty inputs
set -u
cd "$(dirname "$0")/../.."

work=${COVERAGE_WORK:-build/coverage}/bad
rm -rf "$work"
mkdir -p "$work"

# Each case is a name, the options of the coverage script, and the failure that it must report
cases=(
  "low|--info tests/cases/l2c_cluster.coverage_low.info|line coverage 66.7% is below 90%"
  "low_branches|--info tests/cases/l2c_cluster.coverage_low.info|branch coverage 75.0% is below 90%"
  "garbled|--info tests/cases/l2c_cluster.coverage_garbled.info|can't parse"
  "counts|--info tests/cases/l2c_cluster.coverage_counts.info|BRH states 4 but the record holds 3"
  "no_branches|--info tests/cases/l2c_cluster.coverage_no_branches.info|holds no branch of the RTL"
  "no_rtl|--info tests/cases/l2c_cluster.coverage_no_rtl.info|holds no coverage points of the RTL"
  "empty|--info tests/cases/l2c_cluster.coverage_empty.info|is missing or empty"
  "unknown_test|--run +test=no_such_test|bench run +test=no_such_test: BENCH FAIL"
  "unknown_test_figures|--run +test=no_such_test|coverage .* is below 90%"
)

# Run the script once for each set of options
declare -A logs
index=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name options expected <<< "$entry"
  if [ -n "${logs[$options]:-}" ]; then
    continue
  fi
  index=$((index + 1))
  log=$work/run_$index.log
  logs[$options]=$log
  echo "coverage-bad: running tests/coverage.sh $options"
  # shellcheck disable=SC2086
  COVERAGE_WORK=$work/run_$index tests/coverage.sh $options > "$log" 2>&1
  echo $? > "$log.code"
done

# Accept a case only when the script failed with the expected message
rejected=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name options expected <<< "$entry"
  log=${logs[$options]}
  if [ "$(cat "$log.code")" = 1 ] && grep -q "^COVERAGE FAIL: .*$expected" "$log" && ! grep -q '^COVERAGE PASS' "$log"; then
    echo "coverage-bad: $name: rejected as expected"
    grep "^COVERAGE FAIL: .*$expected" "$log" | cut -c1-200 | sed 's/^/    /'
    rejected=$((rejected + 1))
  else
    echo "coverage-bad: $name: FAIL: exit code $(cat "$log.code") without '$expected', last lines of $log:"
    tail -n 8 "$log" | cut -c1-200 | sed 's/^/    /'
  fi
done

echo "coverage-bad: $rejected of ${#cases[@]} faulty inputs rejected"
[ "$rejected" -eq "${#cases[@]}" ]
