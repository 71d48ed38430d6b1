#!/usr/bin/env bash
# Scan flush on faulty inputs
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
logs=$build/scan_sim/flush_bad
rm -rf "$logs"
mkdir -p "$logs"
cases_dir=tests/cases

# Each case is a name, its arguments, and the line that the check must print
good=(
  "tile|l2c_tile --chains $cases_dir/scan_tile_good.tsv $cases_dir/scan_tile_good.v|scan flush: PASS: 4 chains"
  "cluster|l2c_cluster --chains $cases_dir/scan_cluster_good.tsv --tile-chains $cases_dir/scan_tile_good.tsv $cases_dir/scan_cluster_good.v $cases_dir/scan_tile_good.v|scan flush: PASS: 12 chains"
)
bad=(
  "si_low|l2c_tile --chains $cases_dir/scan_tile_good.tsv $cases_dir/scan_tile_si_low.v|^ *1 .* none .* FAIL"
  "skip|l2c_tile --chains $cases_dir/scan_tile_good.tsv $cases_dir/scan_tile_skip.v|^ *0 .* 3 .* 2 .* FAIL"
  "swapped|l2c_tile --chains $cases_dir/scan_tile_good.tsv $cases_dir/scan_tile_swapped.v|not the bit of its position: u_data/word_reg\[1\]"
  "gated|l2c_tile --chains $cases_dir/scan_tile_good.tsv $cases_dir/scan_tile_gated.v|^ *1 .* none .* 256 .* FAIL"
  "crossed|l2c_cluster --chains $cases_dir/scan_cluster_good.tsv --tile-chains $cases_dir/scan_tile_good.tsv $cases_dir/scan_cluster_crossed.v $cases_dir/scan_tile_good.v|follows scan_in\[6\] after 4"
  "unknown_cell|l2c_tile --chains $cases_dir/scan_tile_good.tsv $cases_dir/scan_tile_unknown_cell.v|FAIL: no model for BUFx2_ASAP7_75t_SRAM"
  "no_port|l2c_tile --chains $cases_dir/scan_tile_no_port.tsv $cases_dir/scan_tile_good.v|FAIL: chain 4 has no port"
  "no_chain_file|l2c_tile --chains $cases_dir/scan_tile_absent.tsv $cases_dir/scan_tile_good.v|FAIL: chain file .* is missing"
)

run_case() {
  local name=$1
  local arguments=$2
  echo "scan-flush-bad: $name: tests/scan/run_scan_flush.sh $arguments"
  # shellcheck disable=SC2086
  WORK=$logs/$name tests/scan/run_scan_flush.sh $arguments > "$logs/$name.log" 2>&1
}

# The sound inputs must pass, or a failure below proves nothing
passed=0
for entry in "${good[@]}"; do
  IFS='|' read -r name arguments expected <<< "$entry"
  if run_case "$name" "$arguments" && grep -q "$expected" "$logs/$name.log"; then
    echo "scan-flush-bad: $name: passes as expected"
    passed=$((passed + 1))
  else
    echo "scan-flush-bad: $name: FAIL: the sound input did not pass, last lines of $logs/$name.log:"
    tail -n 12 "$logs/$name.log" | sed 's/^/    /'
  fi
done

# Each faulty input must fail with its own reason
rejected=0
for entry in "${bad[@]}"; do
  IFS='|' read -r name arguments expected <<< "$entry"
  if ! run_case "$name" "$arguments" && grep -q "$expected" "$logs/$name.log"; then
    echo "scan-flush-bad: $name: rejected as expected"
    grep "FAIL" "$logs/$name.log" | sed 's/^/    /'
    rejected=$((rejected + 1))
  else
    echo "scan-flush-bad: $name: FAIL: no failure matching '$expected', last lines of $logs/$name.log:"
    tail -n 12 "$logs/$name.log" | sed 's/^/    /'
  fi
done

echo "scan-flush-bad: $passed of ${#good[@]} sound inputs passed, $rejected of ${#bad[@]} faulty inputs rejected"
[ "$passed" -eq "${#good[@]}" ] && [ "$rejected" -eq "${#bad[@]}" ]
