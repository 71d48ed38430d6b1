#!/usr/bin/env bash
# Flat timing across both levels
set -u
cd "$(dirname "$0")/.."

# Take NAME=value arguments over the environment
for argument in "$@"; do
  case $argument in
    *=*) export "$argument" ;;
    *) echo "usage: $0 [BUILD=dir] [TILE_NETLIST=file] [CLUSTER_NETLIST=file] [TILE_SPEF_SLOW=file] ..." >&2; exit 2 ;;
  esac
done

build=${BUILD:-build}
export KIT=${KIT:-$FLOW_HOME/platforms/asap7}
export KIT_LIB=${KIT_LIB:-$build/kit/lib}
export TILE_NETLIST=${TILE_NETLIST:-$build/l2c_tile/6_final.v}
export CLUSTER_NETLIST=${CLUSTER_NETLIST:-$build/l2c_cluster/6_final.v}
export CLOCKS=${CLOCKS:-propagated}

# The kit has one set of layer RC, so one SPEF a level serves both corners unless each is named
tile_spef=${TILE_SPEF:-$build/l2c_tile/6_final.spef}
cluster_spef=${CLUSTER_SPEF:-$build/l2c_cluster/6_final.spef}
tile_spef_slow=${TILE_SPEF_SLOW:-$tile_spef}
tile_spef_fast=${TILE_SPEF_FAST:-$tile_spef}
cluster_spef_slow=${CLUSTER_SPEF_SLOW:-$cluster_spef}
cluster_spef_fast=${CLUSTER_SPEF_FAST:-$cluster_spef}

sdc_func=${SDC_FUNC:-constraints/l2c_cluster.func.sdc}
sdc_shift=${SDC_SHIFT:-constraints/l2c_cluster.shift.sdc}
corners=${CORNERS:-SS FF}
modes=${MODES:-func shift}
out=${OUT:-$build/checks/flat_timing}
jobs=${JOBS:-4}
export REPORTS=$out
mkdir -p "$out"

# Start one session a corner and mode, one thread each
sessions=()
for corner in $corners; do
  for mode in $modes; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    if [ "$corner" = FF ]; then
      tile_spef=$tile_spef_fast
      cluster_spef=$cluster_spef_fast
    else
      tile_spef=$tile_spef_slow
      cluster_spef=$cluster_spef_slow
    fi
    sdc=$sdc_func
    [ "$mode" = shift ] && sdc=$sdc_shift
    log=$out/${mode}_$corner.log
    sessions+=("$corner $mode $log")
    echo "flat-timing: $corner $mode: started, log $log"
    (
      CORNER=$corner MODE=$mode SDC=$sdc TILE_SPEF=$tile_spef CLUSTER_SPEF=$cluster_spef \
        timeout "${SESSION_TIMEOUT:-3600}" "${STA:-sta}" -no_init -exit -threads 1 flow/check_flat_timing.tcl > "$log" 2>&1
      rc=$?
      echo $rc > "$log.rc"
      if [ "$rc" = 124 ]; then
        echo "flat-timing: $corner $mode: FAIL: timed out after ${SESSION_TIMEOUT:-3600} s"
      fi
      grep -E "^flat_timing: .* (FAIL|stopped|all passed|[0-9]+ failed)" "$log" | cut -c1-200
    ) &
  done
done
wait

# Gather one row a session
# A session that printed no row or no verdict has failed, whatever its exit code.
failed=0
printf '\n%-4s %-6s %12s %14s %12s %14s %12s %-10s %s\n' corner mode "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated clocks result
for session in "${sessions[@]}"; do
  read -r corner mode log <<< "$session"
  row=$(grep -E "^flat_timing: $corner $mode: row " "$log" | sed "s/^flat_timing: $corner $mode: row //")
  rc=$(cat "$log.rc" 2>/dev/null || echo missing)
  if [ "$rc" = 0 ] && [ -n "$row" ] && grep -q "^flat_timing: $corner $mode: all passed" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  if [ -n "$row" ]; then
    read -r _ _ setup_wns setup_tns hold_wns hold_tns unannotated clocks <<< "$row"
  else
    setup_wns=- setup_tns=- hold_wns=- hold_tns=- unannotated=- clocks=-
  fi
  printf '%-4s %-6s %12s %14s %12s %14s %12s %-10s %s\n' "$corner" "$mode" "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" \
    "$unannotated" "$clocks" "$result"
done

echo "flat-timing: ${#sessions[@]} sessions, $failed failed; reports in $out"
[ "${#sessions[@]}" -gt 0 ] && [ "$failed" -eq 0 ]
