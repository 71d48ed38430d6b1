#!/usr/bin/env bash
# Bank tile smoke test, two-state with Verilator and four-state with Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TILE_SMOKE_BUILD:-$root/build/tile/smoke}
mkdir -p "$build"

for tool in verilator iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "tile smoke: FAIL ($tool not found)"; exit 1; }
done

# Use the kit's clock gate model when it has one, else a local stand-in
gate_model=$(grep -l "module ICGx1_ASAP7_75t_L" "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/*.v 2>/dev/null | head -1 || true)
if [ -z "$gate_model" ]; then
  gate_model=$build/ICGx1_ASAP7_75t_L.sv
  cat > "$gate_model" <<'MODEL'
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
MODEL
fi

sources=("$root/rtl/common/l2c_pkg.sv" "$root/rtl/tile/l2c_tile_pkg.sv")
for file in "$root"/rtl/common/*.sv "$root"/rtl/tile/*.sv; do
  case $file in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=("$root"/tb/sram/*.sv "$gate_model" "$root/tests/cases/tile_smoke_tb.sv")

echo "tile smoke: compiling with Verilator"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tile_smoke_tb -Mdir "$build/obj" "${sources[@]}" > "$build/verilator.log" 2>&1 \
  || { tail -30 "$build/verilator.log"; echo "tile smoke: FAIL (Verilator compile)"; exit 1; }

echo "tile smoke: running two-state"
"$build/obj/Vtile_smoke_tb" > "$build/verilator_run.log" 2>&1 || true
grep "^tile smoke" "$build/verilator_run.log"
grep -q "^tile smoke: PASS" "$build/verilator_run.log" || exit 1

echo "tile smoke: compiling with Icarus"
iverilog -g2012 -o "$build/smoke.vvp" -s tile_smoke_tb "${sources[@]}" > "$build/iverilog.log" 2>&1 \
  || { grep -v "sorry" "$build/iverilog.log" | tail -30; echo "tile smoke: FAIL (Icarus compile)"; exit 1; }

echo "tile smoke: running four-state"
vvp -n "$build/smoke.vvp" > "$build/iverilog_run.log" 2>&1 || true
grep "^tile smoke" "$build/iverilog_run.log"
grep -q "^tile smoke: PASS" "$build/iverilog_run.log"
