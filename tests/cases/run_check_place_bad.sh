#!/usr/bin/env bash
# Placement check on faulty inputs
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
jobs=${THREADS:-8}
logs=$build/l2c_tile/logs/check_place_bad
rm -rf "$logs"
mkdir -p "$logs"

# Each case is a name, the fault, and the failure that the check must report for it
cases=(
  "missing_port|CHECK_SDC=tests/cases/l2c_tile.missing_port.sdc|objects that match nothing"
  "no_output_delay|CHECK_SDC=tests/cases/l2c_tile.no_output_delay.sdc|outputs without a delay"
  "no_input_delay|CHECK_SDC=tests/cases/l2c_tile.no_input_delay.sdc|inputs without a delay"
  "macro_outside|CHECK_FAULT=tests/cases/l2c_tile.macro_outside.tcl|outside the core"
  "macro_overlap|CHECK_FAULT=tests/cases/l2c_tile.macro_overlap.tcl|inside the keep-out"
  "macro_off_grid|CHECK_FAULT=tests/cases/l2c_tile.macro_off_grid.tcl|off the row grid"
  "macro_unfixed|CHECK_FAULT=tests/cases/l2c_tile.macro_unfixed.tcl|is PLACED"
  "supply_pin|CHECK_FAULT=tests/cases/l2c_tile.supply_pin.tcl|off VDD or VSS"
  "supply_grid|CHECK_FAULT=tests/cases/l2c_tile.supply_grid.tcl|VSS grid connected"
)

if [ ! -f "$build/l2c_tile/3_place.odb" ]; then
  echo "check-place-bad: FAIL: $build/l2c_tile/3_place.odb is missing, run make tile-place first"
  exit 1
fi

# Start the cases, one thread each
for entry in "${cases[@]}"; do
  IFS='|' read -r name fault expected <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "check-place-bad: $name: running with $fault"
  env "$fault" DESIGN=l2c_tile OUT_DIR="$build/l2c_tile" SETTINGS=flow/l2c_tile.settings.tcl THREADS=1 \
    "${OPENROAD:-openroad}" -no_init -no_splash -exit -threads 1 flow/check_place.tcl > "$logs/$name.log" 2>&1 &
done
wait

# Accept a case only when the check stopped with the expected failure
rejected=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name fault expected <<< "$entry"
  log=$logs/$name.log
  if grep -q "^check_place: l2c_tile: .* failed" "$log" && grep -q "^check_place: FAIL: .*$expected" "$log"; then
    echo "check-place-bad: $name: rejected as expected"
    grep "^check_place: FAIL" "$log" | cut -c1-200 | sed 's/^/    /'
    rejected=$((rejected + 1))
  else
    echo "check-place-bad: $name: FAIL: no '$expected' failure, last lines of $log:"
    tail -n 8 "$log" | cut -c1-200 | sed 's/^/    /'
  fi
done

echo "check-place-bad: $rejected of ${#cases[@]} faulty inputs rejected"
[ "$rejected" -eq "${#cases[@]}" ]
