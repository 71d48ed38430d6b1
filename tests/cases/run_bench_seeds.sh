#!/usr/bin/env bash
# Cluster testbench over random seeds
set -u
cd "$(dirname "$0")/../.."

work=${BENCH_WORK:-build/bench}
first=${FIRST_SEED:-1}
last=${LAST_SEED:-100}
jobs=${JOBS:-3}
tests=(${TESTS:-workload reset_l2 reset_fab ecc backpressure dirty_evict inval_race same_set migrate ahb})

# Use the bench that run_bench.sh builds
bench=$work/obj_rtl/bench
if [ ! -x "$bench" ]; then
  echo "SEEDS FAIL: no bench at $bench, run tests/cases/run_bench.sh first"
  exit 1
fi
mkdir -p "$work/seeds"

# Run one test from one seed of the simulator's random stream
run_seed() {
  local test=$1 seed=$2
  local log="$work/seeds/${test}_$seed.log"
  timeout 300 "$bench" +verilator+seed+1 +test="$test" +period_ns=1.176 +verilator+seed+"$seed" > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    echo "$test $seed pass"
  else
    echo "$test $seed FAIL $(grep -m 1 -E '^ERROR|BENCH FAIL|%Error' "$log")"
  fi
}
export -f run_seed
export bench work

echo "seeds: ${#tests[@]} tests from seed $first to $last, $jobs at a time"
for test in "${tests[@]}"; do
  for seed in $(seq "$first" "$last"); do
    echo "$test $seed"
  done
done | xargs -P "$jobs" -n 2 bash -c 'run_seed "$@"' _ | sort -k1,1 -k2,2n > "$work/seeds/summary.txt"

# Report the failures and a count for each test
grep ' FAIL' "$work/seeds/summary.txt"
for test in "${tests[@]}"; do
  failed=$(grep -c "^$test [0-9]* FAIL" "$work/seeds/summary.txt")
  echo "seeds: $test: $failed of $((last - first + 1)) failed"
done
runs=$(wc -l < "$work/seeds/summary.txt")
if [ "$runs" -ne $(( ${#tests[@]} * (last - first + 1) )) ]; then
  echo "SEEDS FAIL: $runs results for $(( ${#tests[@]} * (last - first + 1) )) runs"
  exit 1
fi
if grep -q ' FAIL' "$work/seeds/summary.txt"; then
  echo "SEEDS FAIL"
  exit 1
fi
echo "SEEDS PASS"
