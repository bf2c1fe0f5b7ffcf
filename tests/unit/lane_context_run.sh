#!/bin/sh
# Build and run the lane context control testbench
set -e
verilate=${UNIT_VERILATE:?"set UNIT_VERILATE to the simulator command that make unit exports"}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/unit/lane_context
seeds=${SEEDS:-"1 2 3"}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
cd "$root"

# Compile the lane with its stages and the kit models
echo "lane_context_run: building in $build"
$verilate --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --assert --top-module lane_context_tb \
  --Mdir "$build" -o lane_context_tb \
  -y rtl rtl/esno_pkg.sv rtl/lane.sv tests/unit/lane_context_tb.sv \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "lane_context_run: build failed"; exit 1; }

# Run each seed and require the closing verdict
status=0
for seed in $seeds; do
  echo "lane_context_run: seed $seed"
  if ! "$build/lane_context_tb" +seed=$seed > "$build/seed$seed.log" 2>&1; then
    status=1
  fi
  grep -E "^lane_context|^FAIL|Assertion|failed" "$build/seed$seed.log" || true
  grep -q "^BENCH PASS" "$build/seed$seed.log" || status=1
done
if [ $status -ne 0 ]; then
  echo "lane_context_run: FAILED"
fi
exit $status
