#!/usr/bin/env bash
# Cluster floorplan check on faulty settings
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
cluster=$build/l2c_cluster
out=$build/checks/floorplan_bad
openroad=("${OPENROAD:-openroad}" -no_init -no_splash -exit -threads 1)
export TILE_VIEWS=${TILE_VIEWS:-$build/l2c_tile}
export KIT=${KIT:-$FLOW_HOME/platforms/asap7}
export KIT_LIB=${KIT_LIB:-$build/kit/lib}
export THREADS=1
rm -rf "$out"
mkdir -p "$out"

# Each case is a name, its settings, the failure that the check must report for it, and any other failure allowed
cases=(
  "mesh0_west|tests/cases/l2c_cluster.mesh0_west.settings.tcl|mesh0_\*: .* off it: mesh0_|"
  "north_r0|tests/cases/l2c_cluster.north_r0.settings.tcl|north row of .* tiles faces R0, target MX, turned: |flow setting tile_orient"
)

for file in "$cluster/2_1_scan.odb" "$cluster/2_4_pins.odb"; do
  if [ ! -f "$file" ]; then
    echo "floorplan-bad: FAIL: $file is missing, run make cluster-floorplan first"
    exit 1
  fi
done

# Hold the good settings' floorplan to the targets first
echo "floorplan-bad: good: checking $cluster/2_4_pins.odb"
if DESIGN=l2c_cluster OUT_DIR="$cluster" SETTINGS=flow/l2c_cluster.settings.tcl LAYOUT="$cluster/2_4_pins.odb" \
    "${openroad[@]}" flow/check_floorplan.tcl > "$out/good.log" 2>&1; then
  echo "floorplan-bad: good: passed as expected"
  grep "^check: l2c_cluster: " "$out/good.log" | sed 's/^/    /'
  good=1
else
  echo "floorplan-bad: good: FAIL: the check failed on the good settings, last lines of $out/good.log:"
  grep -E "^check: (FAIL|l2c_cluster)" "$out/good.log" | cut -c1-200 | sed 's/^/    /'
  good=0
fi

# Take each case from the cluster's scan netlist through outline, tile and pin placement, in the background
for entry in "${cases[@]}"; do
  IFS='|' read -r name settings _ _ <<< "$entry"
  work=$out/$name
  mkdir -p "$work"
  cp "$cluster/2_1_scan.odb" "$work/"
  echo "floorplan-bad: $name: placing with $settings"
  (
    for stage in outline macros pins; do
      DESIGN=l2c_cluster OUT_DIR="$work" SETTINGS="$settings" "${openroad[@]}" flow/cluster_$stage.tcl \
        > "$work/$stage.log" 2>&1 || { echo "floorplan-bad: $name: cluster_$stage.tcl stopped"; exit 1; }
    done
    DESIGN=l2c_cluster OUT_DIR="$work" SETTINGS="$settings" LAYOUT="$work/2_4_pins.odb" \
      "${openroad[@]}" flow/check_floorplan.tcl > "$work/check.log" 2>&1
    echo $? > "$work/check.rc"
  ) &
done
wait

# Accept a case only when the check failed with the expected failure and nothing else
rejected=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name settings expected allowed <<< "$entry"
  log=$out/$name/check.log
  rc=$(cat "$out/$name/check.rc" 2>/dev/null || echo none)
  others=$(grep "^check: FAIL: " "$log" 2>/dev/null | grep -Ev "$expected${allowed:+|$allowed}" || true)
  if [ "$rc" = 1 ] && grep -Eq "^check: FAIL: .*$expected" "$log" && [ -z "$others" ]; then
    echo "floorplan-bad: $name: rejected as expected"
    grep "^check: FAIL: " "$log" | cut -c1-200 | sed 's/^/    /'
    rejected=$((rejected + 1))
  else
    echo "floorplan-bad: $name: FAIL: exit $rc, no '$expected' failure alone, last lines of $log:"
    tail -n 8 "$log" 2>/dev/null | cut -c1-200 | sed 's/^/    /'
  fi
done

echo "floorplan-bad: $rejected of ${#cases[@]} faulty settings rejected, good settings $([ $good = 1 ] && echo passed || echo FAILED)"
[ "$rejected" -eq "${#cases[@]}" ] && [ "$good" = 1 ]
