#!/usr/bin/env bash
# RTL code coverage of the bench
set -u
cd "$(dirname "$0")/.."

work=${COVERAGE_WORK:-build/coverage}
jobs=3
limit=90
design=designs/l2c_cluster.json

usage() {
  echo "usage: tests/coverage.sh [--run 'PLUSARGS']... | [--info FILE]"
  exit 2
}

# Read the options
runs=()
info=
while [ $# -gt 0 ]; do
  case $1 in
    --run) [ $# -ge 2 ] || usage; runs+=("$2"); shift 2 ;;
    --info) [ $# -ge 2 ] || usage; info=$2; shift 2 ;;
    *) usage ;;
  esac
done
if [ -n "$info" ] && [ ${#runs[@]} -gt 0 ]; then
  usage
fi

if [ ! -f "$design" ]; then
  echo "COVERAGE FAIL: $design does not exist"
  exit 1
fi

mkdir -p "$work/logs"
rm -f "$work/coverage.txt"
failures=()
start=$SECONDS

if [ -z "$info" ]; then
  # Take the runs from the design description
  if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
  fi
  if [ ${#runs[@]} -eq 0 ] || [ -z "${runs[0]}" ]; then
    echo "COVERAGE FAIL: no bench runs listed in $design"
    exit 1
  fi

  # Write the clock gate model that the bench uses in place of the kit cell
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

  mapfile -t design_files < <(python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design")
  mapfile -t bench_files < <(python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design")

  # Build the bench with line and branch coverage
  # Compile the C++ without optimization. That builds several times faster,
  # and the runs stay short.
  echo "coverage: building the bench in $work/obj"
  rm -rf "$work/obj"
  if ! verilator --cc --exe --main --timing --build -j "$jobs" --coverage-line \
      --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
      -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
      --top-module l2c_cluster_tb --prefix Vbench -o bench --Mdir "$work/obj" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" \
      "${design_files[@]}" "$work/ICGx1_ASAP7_75t_L.sv" "${bench_files[@]}" \
      > "$work/logs/build.log" 2>&1; then
    grep -m 5 '%Error' "$work/logs/build.log"
    echo "COVERAGE FAIL: the bench did not build (see $work/logs/build.log)"
    exit 1
  fi
  echo "coverage: built in $((SECONDS - start)) s"

  # Run one entry and leave its verdict in a file
  run_one() {
    local args=$1
    local name
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    local log="$work/logs/run_$name.log"
    local data="$work/data/$name.dat"
    local began=$SECONDS
    local verdict
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/bench" +verilator+seed+1 $args +period_ns=1.176 \
      +verilator+coverage+file+"$data" > "$log" 2>&1
    local code=$?
    if [ $code -eq 124 ]; then
      verdict="FAIL timed out"
    elif [ $code -ne 0 ]; then
      verdict="FAIL exit code $code"
    elif grep -q -E '%Error|%Fatal|BENCH FAIL' "$log" || ! grep -q '^BENCH PASS' "$log"; then
      verdict="FAIL $(grep -m 1 -E '%Error|%Fatal|BENCH FAIL' "$log" || echo 'no BENCH PASS line')"
    elif [ ! -s "$data" ]; then
      verdict="FAIL wrote no coverage data"
    else
      verdict=PASS
    fi
    echo "$verdict" > "$work/verdicts/$name"
    printf 'coverage: %-26s %4d s  %s\n' "$args" $((SECONDS - began)) "$verdict"
  }

  # Run every entry, three at a time
  rm -rf "$work/data" "$work/verdicts"
  mkdir -p "$work/data" "$work/verdicts"
  echo "coverage: ${#runs[@]} runs, $jobs at a time"
  for args in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_one "$args" &
  done
  wait

  # Collect the failed runs
  for args in "${runs[@]}"; do
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    verdict=$(cat "$work/verdicts/$name" 2>/dev/null || echo "FAIL left no verdict")
    if [ "$verdict" != PASS ]; then
      failures+=("bench run $args: ${verdict#FAIL }")
    fi
  done

  # Merge the runs and write them as an lcov tracefile
  mapfile -t data_files < <(ls "$work"/data/*.dat 2>/dev/null)
  if [ ${#data_files[@]} -eq 0 ]; then
    echo "COVERAGE FAIL: no run wrote coverage data"
    exit 1
  fi
  echo "coverage: merging ${#data_files[@]} data files"
  info=$work/coverage.info
  rm -f "$info"
  # Count a point as hit from one event, as lcov does, instead of the tool's default of ten
  if ! verilator_coverage --annotate-min 1 --write "$work/merged.dat" --write-info "$info" "${data_files[@]}" \
      > "$work/logs/merge.log" 2>&1; then
    cat "$work/logs/merge.log"
    echo "COVERAGE FAIL: verilator_coverage could not merge the data"
    exit 1
  fi

  # Annotate the sources so that misses can be looked up
  rm -rf "$work/annotated"
  verilator_coverage --annotate "$work/annotated" --annotate-min 1 "$work/merged.dat" > "$work/logs/annotate.log" 2>&1 ||
    failures+=("verilator_coverage could not annotate the sources (see $work/logs/annotate.log)")
fi

if [ ! -s "$info" ]; then
  echo "COVERAGE FAIL: coverage data $info is missing or empty"
  exit 1
fi

# Count lines and branches of the RTL
echo "coverage: counting $info"
python3 - "$info" "$design" "$limit" "$work/coverage.txt" <<'EOF'
import json
import re
import sys

info_path, design_path, limit, report_path = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

line_record = re.compile(r'DA:(\d+),(\d+)(,\S*)?')
branch_record = re.compile(r'BRDA:(\d+),(\d+),(\d+),(\d+|-)')
total_record = re.compile(r'(BRF|BRH|LF|LH|FNF|FNH):(\d+)')
other_record = re.compile(r'(TN|FN|FNDA):.*')

def fail(message):
    print(f'COVERAGE FAIL: {message}')
    sys.exit(3)

# Read every record, and refuse any line that is not understood
lines = {}
branches = {}
source = None
with open(info_path) as info:
    for number, text in enumerate(info, 1):
        text = text.strip()
        where = f'{info_path} line {number}'
        if text == '' or other_record.fullmatch(text):
            continue
        if text.startswith('SF:'):
            source = text[3:]
            lines.setdefault(source, {})
            branches.setdefault(source, {})
            continue
        if text == 'end_of_record':
            source = None
            continue
        if source is None:
            fail(f"can't parse {where}, outside a source record: {text}")
        match = line_record.fullmatch(text)
        if match:
            line = int(match.group(1))
            lines[source][line] = lines[source].get(line, 0) + int(match.group(2))
            continue
        match = branch_record.fullmatch(text)
        if match:
            key = (int(match.group(1)), int(match.group(2)), int(match.group(3)))
            count = 0 if match.group(4) == '-' else int(match.group(4))
            branches[source][key] = branches[source].get(key, 0) + count
            continue
        match = total_record.fullmatch(text)
        if match:
            kind, stated = match.group(1), int(match.group(2))
            found = {'BRF': len(branches[source]),
                     'BRH': sum(1 for count in branches[source].values() if count > 0),
                     'LF': len(lines[source]),
                     'LH': sum(1 for count in lines[source].values() if count > 0)}.get(kind)
            if found is not None and found != stated:
                fail(f'{where}: {kind} states {stated} but the record holds {found}')
            continue
        fail(f"can't parse {where}: {text}")

# List the RTL of the design, then any other RTL in the data
with open(design_path) as design:
    design_files = [name for name in json.load(design)['files'] if name.startswith('rtl/')]
rtl_files = design_files + sorted(name for name in lines if name.startswith('rtl/') and name not in design_files)
if not any(lines.get(name) or branches.get(name) for name in rtl_files):
    fail(f'{info_path} holds no coverage points of the RTL')

def percent(hit, found):
    return 100.0 * hit / found if found else 100.0

def figure(hit, found):
    return f'{hit:5d}/{found:<5d} {percent(hit, found):6.1f}%' if found else f'{"-":>11s} {"-":>7s}'

# Tabulate lines and branches by file
report = [f'{"file":40s} {"lines":>11s} {"":>7s} {"branches":>11s} {"":>7s}']
missed = []
line_total = line_hit = branch_total = branch_hit = 0
for name in rtl_files:
    file_lines = lines.get(name, {})
    file_branches = branches.get(name, {})
    if not file_lines and not file_branches:
        report.append(f'{name:40s} {"no coverage points":>39s}')
        continue
    hit = sum(1 for count in file_lines.values() if count > 0)
    taken = sum(1 for count in file_branches.values() if count > 0)
    line_total += len(file_lines)
    line_hit += hit
    branch_total += len(file_branches)
    branch_hit += taken
    report.append(f'{name:40s} {figure(hit, len(file_lines))} {figure(taken, len(file_branches))}')
    cold_lines = sorted(line for line, count in file_lines.items() if count == 0)
    cold_branches = sorted({line for (line, block, branch), count in file_branches.items() if count == 0})
    if cold_lines or cold_branches:
        missed.append(f'{name}: lines {" ".join(map(str, cold_lines)) or "none"}, '
                      f'branches on lines {" ".join(map(str, cold_branches)) or "none"}')

line_figure = percent(line_hit, line_total)
branch_figure = percent(branch_hit, branch_total)
report.append(f'{"total":40s} {figure(line_hit, line_total)} {figure(branch_hit, branch_total)}')
if missed:
    report += ['', 'missed:'] + missed
report.append('')

# Hold both totals to the limit
short = []
if line_total == 0:
    short.append(f'{info_path} holds no line of the RTL, so the line figure is unknown')
elif line_figure < limit:
    short.append(f'line coverage {line_figure:.1f}% is below {limit:g}%')
if branch_total == 0:
    short.append(f'{info_path} holds no branch of the RTL, so the branch figure is unknown')
elif branch_figure < limit:
    short.append(f'branch coverage {branch_figure:.1f}% is below {limit:g}%')
report += [f'COVERAGE FAIL: {problem}' for problem in short]
if not short:
    report.append(f'coverage: lines {line_figure:.1f}%, branches {branch_figure:.1f}%, both at least {limit:g}%')

with open(report_path, 'w') as out:
    out.write('\n'.join(report) + '\n')
print('\n'.join(report))
sys.exit(3 if short else 0)
EOF
counted=$?
if [ $counted -ne 0 ] && [ $counted -ne 3 ]; then
  failures+=("the count of $info stopped with exit code $counted")
fi

for problem in "${failures[@]}"; do
  echo "COVERAGE FAIL: $problem"
done
echo "coverage: $((SECONDS - start)) s wall clock, figures in $work/coverage.txt"
if [ $counted -ne 0 ] || [ ${#failures[@]} -ne 0 ]; then
  exit 1
fi
echo "COVERAGE PASS"
