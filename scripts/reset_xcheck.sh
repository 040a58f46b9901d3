#!/usr/bin/env bash
# Four-state reset check of the top in Icarus; RTL_DIR may point at another copy of the RTL
set -euo pipefail

cd "$(dirname "$0")/.."
rtl="${RTL_DIR:-rtl}"
out=build/xcheck
mkdir -p "$out"
stdcell="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
[ -d "$stdcell" ] || { echo "reset_xcheck: no kit cell models in $stdcell"; exit 1; }

files=("$rtl/resolver_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = resolver_pkg.sv ] || files+=("$file")
done

iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck \
  "${files[@]}" tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv \
  "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  tests/reset_xcheck.sv > "$out/iverilog.log" 2>&1 || { tail -20 "$out/iverilog.log"; exit 1; }
vvp -n "$out/reset_xcheck.vvp" > "$out/run.log" 2>&1 || true
grep -E "^reset_xcheck|passed" "$out/run.log" || { echo "reset_xcheck: no verdict"; tail -5 "$out/run.log"; exit 1; }
grep -q "^1 passed, 0 failed" "$out/run.log"
