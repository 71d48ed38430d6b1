#!/bin/bash
# Spine smoke test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD:-$root/build}/spine/smoke
mkdir -p "$work"

# Model the kit's clock gate for simulation
cat > "$work/ICGx1_ASAP7_75t_L.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

echo "spine smoke: building"
verilator --binary --timing -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module spine_smoke_tb -Mdir "$work/obj" -o spine_smoke \
  "$root/rtl/common/l2c_pkg.sv" "$root/rtl/common/l2c_clock_gate.sv" \
  "$root/rtl/common/l2c_sync.sv" "$root/rtl/common/l2c_reset_sync.sv" \
  "$work/ICGx1_ASAP7_75t_L.sv" "$root"/rtl/spine/*.sv "$root/rtl/l2c_cluster.sv" \
  "$root/tests/cases/spine_smoke_tb.sv" > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "spine smoke: FAIL (build)"
  exit 1
}

echo "spine smoke: running"
timeout 60 "$work/obj/spine_smoke" | tee "$work/run.log"
grep -q "spine smoke: PASS" "$work/run.log"
