#!/bin/sh
# Estimator unit test
set -eu
verilate=${UNIT_VERILATE:?"set UNIT_VERILATE to the simulator command that make unit exports"}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/estimator}
seed=${SEED:-1}
count=${COUNT:-20000}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# Write the file list
cat > "$build/files.f" <<LIST
$root/rtl/esno_pkg.sv
$root/rtl/clock_gate.sv
$root/rtl/log2_table.sv
$root/rtl/exp2_table.sv
$root/rtl/log2_unit.sv
$root/rtl/normalizer.sv
$root/rtl/estimator.sv
$root/tests/unit/estimator_tb.sv
$cells/sg13g2_udp.v
-v $cells/sg13g2_stdcell.v
LIST

# Check the vector format that the bench reads
echo "estimator_run: checking the model's field order"
fields=$(python3 "$root/model/esno_model.py" --describe estimator | awk '!/^#/ {printf "%s ", $2}')
if [ "$fields" != "m2 m4 m6 log2_len unlocked required weight_a weight_b offset_c esno margin " ]; then
  echo "estimator_run: unexpected fields: $fields"
  exit 1
fi

# Generate the vectors, a copy with one expected value wrong, and one with
# the lock bit of a valid margin inverted
echo "estimator_run: $count vectors, seed $seed"
python3 "$root/model/esno_model.py" vectors estimator --count "$count" --seed "$seed" > "$build/vectors.txt"
awk 'NR == 100 { $10 = ($10 == "0000") ? "0001" : "0000" } { print }' "$build/vectors.txt" > "$build/wrong.txt"
awk 'BEGIN { digits = "0123456789abcdef" }
     !done && NR >= 100 && $11 != "8000" {
       last = substr($11, 4, 1)
       value = index(digits, last) - 1
       flipped = (value % 2 == 0) ? value + 1 : value - 1
       $11 = substr($11, 1, 3) substr(digits, flipped + 1, 1)
       done = 1
     }
     { print }' "$build/vectors.txt" > "$build/wrong_lock.txt"

# Build and run
echo "estimator_run: building"
$verilate --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module estimator_tb -Mdir "$build/verilator" -f "$build/files.f" > "$build/verilator.log" 2>&1 \
  || { tail -n 20 "$build/verilator.log"; exit 1; }
"$build/verilator/Vestimator_tb" +vectors="$build/vectors.txt"

# The bench must reject a wrong expected value
echo "estimator_run: running with one wrong expected value"
if "$build/verilator/Vestimator_tb" +vectors="$build/wrong.txt" > "$build/wrong.log" 2>&1; then
  echo "estimator_run: the bench passed a wrong value"
  exit 1
fi
grep "failed" "$build/wrong.log"
echo "estimator_run: running with one lock bit inverted"
if "$build/verilator/Vestimator_tb" +vectors="$build/wrong_lock.txt" > "$build/wrong_lock.log" 2>&1; then
  echo "estimator_run: the bench passed a wrong lock bit"
  exit 1
fi
grep "failed" "$build/wrong_lock.log"

# Run in the project simulator when the tools set it up
if [ -n "${SIMULATOR_COMMAND:-}" ]; then
  echo "estimator_run: running in $SIMULATOR_COMMAND"
  $SIMULATOR_COMMAND -f "$build/files.f" --top estimator_tb +vectors="$build/vectors.txt"
fi
echo "estimator_run: PASS"
