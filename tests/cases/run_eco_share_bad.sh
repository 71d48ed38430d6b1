#!/usr/bin/env bash
# The late change's share limit on a faulty input: the ECO script run on the base's global routes
# (as make eco-trial runs it) with a limit of 3% must stop with its share error and write no database.
# Needs build/l2c_cluster/5_1_grt.odb and the tile's views. About ten minutes on one thread.
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
threads=${THREADS:-1}
out=$build/eco_share_bad
rm -rf "$out"
mkdir -p "$out/logs"

for need in "$build/l2c_cluster/5_1_grt.odb" "$build/l2c_tile/l2c_tile.lef"; do
  if [ ! -f "$need" ]; then
    echo "eco-share-bad: FAIL: $need is missing"
    exit 1
  fi
done
make -s kit-libs "$build/l2c_cluster_eco/l2c_cluster.func.sdc" || { echo "eco-share-bad: FAIL: no kit or ECO constraints"; exit 1; }
export KIT=${KIT:-$FLOW_HOME/platforms/asap7} KIT_LIB=$build/kit/lib THREADS=$threads

DESIGN=l2c_cluster OUT_DIR=$out SETTINGS=tests/cases/l2c_cluster_eco.share_low.settings.tcl \
  TILE_VIEWS=$build/l2c_tile CORNERS="SS FF" BASE_DIR=$build/l2c_cluster ECO_FROM=5_1_grt \
  ECO_SDC=$build/l2c_cluster_eco/l2c_cluster.func.sdc \
  openroad -no_init -no_splash -exit -threads "$threads" -log "$out/logs/eco.log" eco/link1_north.tcl \
  > "$out/logs/eco.out" 2>&1
rc=$?

cat "$out/logs/eco.log" "$out/logs/eco.out" > "$out/logs/all.log"
count=$(grep -E "^eco: .*added.*resized" "$out/logs/all.log" | tail -1)
if [ "$rc" -ne 0 ] && grep -q "eco: the ECO touched more than its share of the spine" "$out/logs/all.log" \
   && [ ! -f "$out/eco_grt.odb" ]; then
  echo "eco-share-bad: PASS: the script stopped at a share of 3% ($count)"
  exit 0
fi
echo "eco-share-bad: FAIL: exit $rc, no share error or a database written (see $out/logs/eco.log)"
exit 1
