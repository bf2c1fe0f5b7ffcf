#!/bin/sh
# Moment stage unit tests
set -eu
verilate=${UNIT_VERILATE:?"set UNIT_VERILATE to the simulator command that make unit exports"}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/moment}
seed=${SEED:-1}
blocks=${BLOCKS:-600}
count=${COUNT:-5000}
model=$root/model/esno_model.py
mkdir -p "$build"

# Build a testbench, run it, then run it in a second simulator if one is set
run_bench() {
  top=$1
  list=$2
  shift 2
  echo "moment_run: $top"
  $verilate --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$build/$top" -f "$list" > "$build/$top.log" 2>&1 \
    || { tail -n 20 "$build/$top.log"; exit 1; }
  "$build/$top/V$top" "$@"
  if [ -n "${SIMULATOR_COMMAND:-}" ]; then
    echo "moment_run: $top in $SIMULATOR_COMMAND"
    $SIMULATOR_COMMAND -f "$list" --top "$top" "$@"
  fi
}

# Run the moment terms on model vectors
echo "moment_run: model vectors, $count cases"
python3 "$model" vectors moments --count "$count" --seed "$seed" > "$build/moments.txt"
cat > "$build/terms.f" <<LIST
$root/rtl/esno_pkg.sv
$root/rtl/moment_stage.sv
$root/tests/unit/moment_terms_tb.sv
LIST
run_bench moment_terms_tb "$build/terms.f" "+moments=$build/moments.txt"

# Run the stage with its banks and records
echo "moment_run: stage vectors, seed $seed, $blocks blocks"
python3 "$root/tests/unit/moment_vectors.py" --seed "$seed" --blocks "$blocks" \
  --stimulus "$build/stimulus.txt" --expected "$build/expected.txt"
cat > "$build/stage.f" <<LIST
$root/rtl/esno_pkg.sv
$root/rtl/moment_stage.sv
$root/tests/unit/moment_tb.sv
LIST
run_bench moment_tb "$build/stage.f" "+stimulus=$build/stimulus.txt" "+expected=$build/expected.txt"

echo "moment_run: PASS"
