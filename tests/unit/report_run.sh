#!/bin/sh
# Report unit test
set -eu
verilate=${UNIT_VERILATE:?"set UNIT_VERILATE to the simulator command that make unit exports"}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/report}
seed=${SEED:-1}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Write the file list
cat > "$build/files.f" <<LIST
+define+FUNCTIONAL
$root/rtl/esno_pkg.sv
$root/rtl/clock_gate.sv
$root/rtl/sync_2ff.sv
$root/rtl/reset_sync.sv
$root/rtl/sram_256x64.sv
$root/rtl/result_fifo.sv
$root/rtl/report.sv
$root/tests/unit/report_tb.sv
$cells/sg13g2_udp.v
-v $cells/sg13g2_stdcell.v
-v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
-v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LIST

# Build and run
echo "report_run: building"
$verilate --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module report_tb -Mdir "$build/verilator" -f "$build/files.f" > "$build/verilator.log" 2>&1 \
  || { tail -n 20 "$build/verilator.log"; exit 1; }
"$build/verilator/Vreport_tb" +verilator+seed+"$seed"

# Each wrong expectation must fail: merge, unread word, flags, sequence after reset
for mutation in 1 2 3 4; do
  echo "report_run: expecting a failure with wrong expectation $mutation"
  if "$build/verilator/Vreport_tb" +verilator+seed+"$seed" +mutate="$mutation" > "$build/mutate$mutation.log" 2>&1; then
    echo "report_run: the bench passed wrong expectation $mutation"
    exit 1
  fi
  grep "ERROR" "$build/mutate$mutation.log" | head -n 1
done

# Run in the project simulator when the tools set it up
if [ -n "${SIMULATOR_COMMAND:-}" ]; then
  echo "report_run: running in $SIMULATOR_COMMAND"
  $SIMULATOR_COMMAND -f "$build/files.f" --top report_tb --seed "$seed"
fi
echo "report_run: PASS"
