#!/bin/sh
# Carrier stage unit tests
set -eu
verilate=${UNIT_VERILATE:?"set UNIT_VERILATE to the simulator command that make unit exports"}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/carrier}
seed=${SEED:-1}
blocks=${BLOCKS:-400}
count=${COUNT:-5000}
model=$root/model/esno_model.py
mkdir -p "$build"

# Build a testbench, run it, then run it in a second simulator if one is set
run_bench() {
  top=$1
  list=$2
  shift 2
  echo "carrier_run: $top"
  $verilate --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$build/$top" -f "$list" > "$build/$top.log" 2>&1 \
    || { tail -n 20 "$build/$top.log"; exit 1; }
  "$build/$top/V$top" "$@"
  if [ -n "${SIMULATOR_COMMAND:-}" ]; then
    echo "carrier_run: $top in $SIMULATOR_COMMAND"
    $SIMULATOR_COMMAND -f "$list" --top "$top" "$@"
  fi
}

# Check the stage reference against the model
echo "carrier_run: reference against the model, $count cases a stage"
python3 "$root/tests/unit/carrier_model_check.py" --count "$count" --seed "$seed"

# Run the datapath on model vectors
for stage in derotator cordic carrier_loop; do
  python3 "$model" vectors "$stage" --count "$count" --seed "$seed" > "$build/$stage.txt"
done
cat > "$build/datapath.f" <<LIST
$root/rtl/sine_quarter_table.sv
$root/rtl/derotator.sv
$root/rtl/cordic_iteration.sv
$root/rtl/cordic_vectoring.sv
$root/rtl/ring_detector.sv
$root/tests/unit/carrier_datapath_tb.sv
LIST
run_bench carrier_datapath_tb "$build/datapath.f" \
  "+derotator=$build/derotator.txt" "+cordic=$build/cordic.txt" "+carrier_loop=$build/carrier_loop.txt"

# Run the stage with its banks and loop
echo "carrier_run: stage vectors, seed $seed, $blocks blocks"
python3 "$root/tests/unit/carrier_vectors.py" --seed "$seed" --blocks "$blocks" \
  --stimulus "$build/stimulus.txt" --expected "$build/expected.txt"
cat > "$build/stage.f" <<LIST
$root/rtl/esno_pkg.sv
$root/rtl/sine_quarter_table.sv
$root/rtl/derotator.sv
$root/rtl/cordic_iteration.sv
$root/rtl/cordic_vectoring.sv
$root/rtl/ring_detector.sv
$root/rtl/carrier_stage.sv
$root/tests/unit/carrier_tb.sv
LIST
run_bench carrier_tb "$build/stage.f" "+stimulus=$build/stimulus.txt" "+expected=$build/expected.txt"

echo "carrier_run: PASS"
