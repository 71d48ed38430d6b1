#!/usr/bin/env bash
# Cluster testbench runs
set -u
cd "$(dirname "$0")/../.."

work=${BENCH_WORK:-build/bench}
jobs=3
mkdir -p "$work/logs"

bench_files=(
  model/ref/l2c_ref_pkg.sv
  tb/l2c_tb_pkg.sv
  tb/l2c_core_agent.sv
  tb/l2c_link_agent.sv
  tb/l2c_ahb_master.sv
  tb/l2c_cluster_tb.sv
)

runs=(
  "+test=workload"
  "+test=reset_l2"
  "+test=reset_fab"
  "+test=ecc"
  "+test=backpressure"
  "+test=dirty_evict"
  "+test=inval_race"
  "+test=same_set"
  "+test=migrate"
  "+test=ahb"
  "+test=workload +seed=2"
)

# The extra bench of the sign-off configurations, which alone binds the SRAM backdoor
backdoor_runs=(
  "+test=stored_errors"
)

# Write the clock gate model that signoff derives from the kit's Liberty
cat > "$work/ICGx1_ASAP7_75t_L.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# List the RTL, packages first, from the design description when it exists
rtl_files() {
  local json
  json=$(ls designs/l2c_cluster.json design.json 2>/dev/null | head -n 1)
  if [ -n "$json" ]; then
    python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$json"
    return
  fi
  local all
  all=$(ls rtl/common/*.sv rtl/spine/*.sv rtl/tile/*.sv rtl/l2c_cluster.sv 2>/dev/null)
  grep -l '^\s*package\b' $all
  grep -L '^\s*package\b' $all
}

# Build one bench; the first argument names the folder
build() {
  local folder=$1
  shift
  echo "building $folder"
  rm -rf "$work/obj_$folder"
  if ! verilator --cc --exe --main --timing --build -j "$jobs" \
      --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
      -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
      --top-module l2c_cluster_tb --prefix Vbench -o bench --Mdir "$work/obj_$folder" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      "$@" > "$work/logs/build_$folder.log" 2>&1; then
    grep -m 5 '%Error' "$work/logs/build_$folder.log"
    echo "BUILD FAIL: $folder (see $work/logs/build_$folder.log)"
    return 1
  fi
  echo "built $folder"
}

# Compile against the port-only stand-in
if [ -f "$work/stub/l2c_cluster.sv" ]; then
  build stub "$work/stub/l2c_cluster.sv" "${bench_files[@]}" || exit 1
else
  echo "no stand-in at $work/stub/l2c_cluster.sv, skipping the stub build"
fi

if [ ! -f rtl/l2c_cluster.sv ]; then
  echo "BENCH FAIL: rtl/l2c_cluster.sv does not exist yet, so no run was made"
  exit 1
fi

mapfile -t design < <(rtl_files)
build rtl "${design[@]}" tb/sram/*.sv "$work/ICGx1_ASAP7_75t_L.sv" "${bench_files[@]}" || exit 1
build backdoor -DL2C_SRAM_BACKDOOR "${design[@]}" tb/sram/*.sv "$work/ICGx1_ASAP7_75t_L.sv" \
    "${bench_files[@]}" tb/l2c_sram_backdoor.sv || exit 1

# Run every entry, three at a time, and report each one's last line
run_one() {
  local args=$1
  local folder=${2:-rtl}
  local name
  name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
  local log="$work/logs/run_$name.log"
  local start end verdict
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$work/obj_$folder/bench" +verilator+seed+1 $args +period_ns=1.176 > "$log" 2>&1
  local code=$?
  end=$(date +%s.%N)
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -n 1)
  [ $code -eq 124 ] && verdict="BENCH FAIL: timed out"
  [ $code -ne 0 ] && [ $code -ne 124 ] && ! echo "$verdict" | grep -q 'BENCH FAIL' && verdict="BENCH FAIL: exit $code, $verdict"
  grep -q -E '%Error|%Fatal|BENCH FAIL' "$log" && ! echo "$verdict" | grep -q 'BENCH FAIL' && verdict="BENCH FAIL: error in log"
  printf '%-28s %6.1f s  %s\n' "$args" "$(echo "$end - $start" | bc)" "$verdict"
  grep '^FIGURE' "$log" | sed 's/^/    /'
}
export -f run_one
export work

total_start=$(date +%s.%N)
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$work/logs/summary.txt"
for args in "${backdoor_runs[@]}"; do
  run_one "$args" backdoor | tee -a "$work/logs/summary.txt"
done
total_end=$(date +%s.%N)
cpu=$(grep -h -o 'cpu [0-9.]* s' "$work"/logs/run_*.log | awk '{sum += $2} END {printf "%.1f", sum}')
echo "all runs: $(echo "$total_end - $total_start" | bc) s wall clock, $cpu s simulation cpu"

if grep -q 'BENCH FAIL' "$work/logs/summary.txt"; then
  exit 1
fi
