#!/usr/bin/env bash
# Clock skew across both levels
set -u
cd "$(dirname "$0")/.."

# Take NAME=value arguments over the environment
for argument in "$@"; do
  case $argument in
    *=*) export "$argument" ;;
    *) echo "usage: $0 [NAME=value]..., for BUILD, TILE_NETLIST, CLUSTER_NETLIST, TILE_SPEF_SLOW, SKEW_LIMIT and the rest" >&2; exit 2 ;;
  esac
done

build=${BUILD:-build}
export KIT=${KIT:-$FLOW_HOME/platforms/asap7}
export KIT_LIB=${KIT_LIB:-$build/kit/lib}
export TILE_NETLIST=${TILE_NETLIST:-$build/l2c_tile/6_final.v}
export CLUSTER_NETLIST=${CLUSTER_NETLIST:-$build/l2c_cluster/6_final.v}
export SKEW_LIMIT=${SKEW_LIMIT:-100}

# The kit has one set of layer RC, so one SPEF a level serves both corners unless each is named
tile_spef=${TILE_SPEF:-$build/l2c_tile/6_final.spef}
cluster_spef=${CLUSTER_SPEF:-$build/l2c_cluster/6_final.spef}
tile_spef_slow=${TILE_SPEF_SLOW:-$tile_spef}
tile_spef_fast=${TILE_SPEF_FAST:-$tile_spef}
cluster_spef_slow=${CLUSTER_SPEF_SLOW:-$cluster_spef}
cluster_spef_fast=${CLUSTER_SPEF_FAST:-$cluster_spef}

corners=${CORNERS:-SS FF}
out=${OUT:-$build/checks/skew}
export REPORTS=$out
mkdir -p "$out"

# Start one functional session a corner, one thread each
sessions=()
for corner in $corners; do
  if [ "$corner" = FF ]; then
    tile_spef=$tile_spef_fast
    cluster_spef=$cluster_spef_fast
  else
    tile_spef=$tile_spef_slow
    cluster_spef=$cluster_spef_slow
  fi
  log=$out/$corner.log
  sessions+=("$corner $log")
  echo "skew: $corner: started, log $log"
  (
    CORNER=$corner MODE=func CLOCKS=propagated TILE_SPEF=$tile_spef CLUSTER_SPEF=$cluster_spef \
      timeout "${SESSION_TIMEOUT:-3600}" "${STA:-sta}" -no_init -exit -threads 1 flow/check_skew.tcl > "$log" 2>&1
    rc=$?
    echo $rc > "$log.rc"
    if [ "$rc" = 124 ]; then
      echo "skew: $corner: FAIL: timed out after ${SESSION_TIMEOUT:-3600} s"
    fi
    grep -E "^skew: .* (FAIL|stopped|all passed|[0-9]+ failed|earliest|latest|level|g_tile|spine|SRAMs)" "$log" | cut -c1-200
  ) &
done
wait

# Gather one row a corner
failed=0
printf '\n%-6s %10s %10s %10s %10s %s\n' corner earliest latest skew registers result
for session in "${sessions[@]}"; do
  read -r corner log <<< "$session"
  row=$(grep -E "^skew: $corner func: row " "$log" | sed "s/^skew: $corner func: row //")
  rc=$(cat "$log.rc" 2>/dev/null || echo missing)
  if [ "$rc" = 0 ] && [ -n "$row" ] && grep -q "^skew: $corner func: all passed" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  if [ -n "$row" ]; then
    read -r _ earliest latest skew registers <<< "$row"
  else
    earliest=- latest=- skew=- registers=-
  fi
  printf '%-6s %10s %10s %10s %10s %s\n' "$corner" "$earliest" "$latest" "$skew" "$registers" "$result"
done

echo "skew: limit $SKEW_LIMIT ps, ${#sessions[@]} corners, $failed failed; logs in $out"
[ "${#sessions[@]}" -gt 0 ] && [ "$failed" -eq 0 ]
