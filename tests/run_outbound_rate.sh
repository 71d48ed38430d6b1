#!/usr/bin/env bash
# Outbound link rate
set -u
cd "$(dirname "$0")/.."

work=${BENCH_WORK:-build/bench}
jobs=${JOBS:-2}
required=1.0
log=
reuse=0
bench_args=()

# Take a log to judge, or plusargs for the bench
while [ $# -gt 0 ]; do
  case $1 in
    --log)
      log=$2
      shift 2
      ;;
    --reuse)
      reuse=1
      shift
      ;;
    +*)
      bench_args+=("$1")
      shift
      ;;
    *)
      echo "usage: $0 [--log FILE] [--reuse] [+PLUSARG ...]"
      exit 2
      ;;
  esac
done

bench_files=(
  model/ref/l2c_ref_pkg.sv
  tb/l2c_tb_pkg.sv
  tb/l2c_core_agent.sv
  tb/l2c_link_agent.sv
  tb/l2c_ahb_master.sv
  tb/l2c_cluster_tb.sv
)

if [ -z "$log" ]; then
  mkdir -p "$work/logs"
  log=$work/logs/run_outbound.log
  bench=$work/obj_outbound/bench

  if [ "$reuse" -eq 1 ] && [ -x "$bench" ]; then
    echo "outbound-rate: reusing $bench"
  else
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

    # Build the bench on the RTL
    mapfile -t design < <(python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" designs/l2c_cluster.json)
    if [ ${#design[@]} -eq 0 ]; then
      echo "outbound-rate: FAIL: no RTL listed in designs/l2c_cluster.json"
      exit 1
    fi
    echo "outbound-rate: building the bench on ${#design[@]} RTL files with $jobs jobs"
    start=$(date +%s)
    rm -rf "$work/obj_outbound"
    if ! verilator --cc --exe --main --timing --build -j "$jobs" \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
        -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
        --top-module l2c_cluster_tb --prefix Vbench -o bench --Mdir "$work/obj_outbound" \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        "${design[@]}" tb/sram/*.sv "$work/ICGx1_ASAP7_75t_L.sv" "${bench_files[@]}" \
        > "$work/logs/build_outbound.log" 2>&1; then
      grep -m 5 '%Error' "$work/logs/build_outbound.log"
      echo "outbound-rate: FAIL: the bench did not build (see $work/logs/build_outbound.log)"
      exit 1
    fi
    echo "outbound-rate: built in $(( $(date +%s) - start )) s"
  fi

  # Run the test and echo the bench's progress notes
  echo "outbound-rate: running +test=outbound ${bench_args[*]}"
  start=$(date +%s)
  timeout 600 "$bench" +verilator+seed+1 +test=outbound +period_ns=1.176 "${bench_args[@]}" 2>&1 \
    | tee "$log" | grep --line-buffered -E '^\[[0-9]+\] outbound|^ERROR|^BENCH'
  code=${PIPESTATUS[0]}
  echo "outbound-rate: ran in $(( $(date +%s) - start )) s"
  if [ "$code" -ne 0 ]; then
    echo "outbound-rate: FAIL: the bench exited with code $code (124 is a timeout)"
    exit 1
  fi
fi

if [ ! -s "$log" ]; then
  echo "outbound-rate: FAIL: no log at $log"
  exit 1
fi

# Read the bench's measured rate and its stated target
line=$(grep -E '^outbound_flit_rate ' "$log" | tail -n 1)
pattern='^outbound_flit_rate ([0-9]+\.[0-9]+) flits/cycle on link ([01]) vc ([01]) \(required ([0-9]+\.[0-9]+)\)$'
if [[ ! $line =~ $pattern ]]; then
  echo "outbound-rate: FAIL: no outbound_flit_rate line could be read in $log"
  [ -n "$line" ] && echo "    $line"
  exit 1
fi
rate=${BASH_REMATCH[1]}
link=${BASH_REMATCH[2]}
vc=${BASH_REMATCH[3]}
stated=${BASH_REMATCH[4]}
echo "outbound-rate: link $link vc $vc measured $rate flits/cycle, required $required"

# Refuse a bench whose own target has drifted from the one judged here
if ! awk -v stated="$stated" -v required="$required" 'BEGIN { exit !(stated == required) }'; then
  echo "outbound-rate: FAIL: the bench states a target of $stated, not $required"
  exit 1
fi

# Judge the rate, then the rest of the run
if ! awk -v rate="$rate" -v required="$required" 'BEGIN { exit !(rate >= required) }'; then
  echo "outbound-rate: FAIL: $rate flits/cycle is below the required $required"
  exit 1
fi
if ! grep -q '^BENCH PASS' "$log" || grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
  echo "outbound-rate: FAIL: the rate is met but the run reported errors"
  grep -m 5 -E '^ERROR|BENCH FAIL|%Error|%Fatal' "$log" | sed 's/^/    /'
  exit 1
fi
echo "outbound-rate: PASS"
