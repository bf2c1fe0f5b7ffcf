#!/bin/sh
# Timing stage unit tests
set -eu
verilate=${UNIT_VERILATE:?"set UNIT_VERILATE to the simulator command that make unit exports"}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/timing}
seeds=${TIMING_SEEDS:-"1 2 3"}
farrow_cases=20000
mkdir -p "$build"

cd "$root"

# list the sources of each testbench
for bench in timing_stage_tb timing_farrow_tb; do
  for source in esno_pkg farrow_coefficients farrow_horner_step farrow_interpolator \
      gardner_detector timing_stage; do
    echo "$root/rtl/$source.sv"
  done > "$build/$bench.f"
  echo "$root/tests/unit/$bench.sv" >> "$build/$bench.f"
done

# build both testbenches
echo "timing_run: building the testbenches in $build"
for bench in timing_stage_tb timing_farrow_tb; do
  $verilate --binary --timing --assert -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -j 2 \
    --Mdir "$build/$bench" --top-module "$bench" -f "$build/$bench.f" \
    > "$build/$bench.build.log" 2>&1 || { echo "timing_run: FAIL, $bench does not build"; tail -20 "$build/$bench.build.log"; exit 1; }
done

failures=0

# run one bench, and in a second simulator if one is set
run_bench() {
  log=$1
  bench=$2
  shift 2
  if "$build/$bench/V$bench" "$@" > "$log" 2>&1 && grep -q ": PASS" "$log"; then
    grep ": PASS" "$log"
  else
    echo "timing_run: FAIL, see $log"
    tail -5 "$log"
    failures=$((failures + 1))
  fi
  if [ -n "${SIMULATOR_COMMAND:-}" ]; then
    if $SIMULATOR_COMMAND -f "$build/$bench.f" --top "$bench" "$@" > "$log.simulator" 2>&1 \
        && grep -q ": PASS" "$log.simulator"; then
      echo "timing_run: $bench also passes in $SIMULATOR_COMMAND"
    else
      echo "timing_run: FAIL in $SIMULATOR_COMMAND, see $log.simulator"
      failures=$((failures + 1))
    fi
  fi
}

# Farrow arithmetic against the model's vectors
echo "timing_run: Farrow interpolator, $farrow_cases cases of the model"
python3 model/esno_model.py vectors farrow --count "$farrow_cases" --seed 1 > "$build/farrow.hex"
run_bench "$build/farrow.log" timing_farrow_tb \
  +vectors="$build/farrow.hex" +cases="$farrow_cases"

# Farrow arithmetic at full scale, where an overflow of any sum would show
python3 tests/unit/timing_vectors.py farrow --out "$build/farrow-extremes"
run_bench "$build/farrow-extremes/run.log" timing_farrow_tb \
  +vectors="$build/farrow-extremes/farrow.hex" +cases="$(cat "$build/farrow-extremes/cases.txt")"

# whole stage, one carrier and several carriers over two banks
for scenario in single alternating rotating edges resets; do
  for seed in $seeds; do
    folder="$build/$scenario-$seed"
    check=--check-model
    if [ "$scenario" = edges ]; then
      check=
    fi
    python3 tests/unit/timing_vectors.py "$scenario" --seed "$seed" --blocks 120 $check --out "$folder"
    run_bench "$folder/run.log" timing_stage_tb \
      +vectors="$folder" +cycles="$(cat "$folder/cycles.txt")"
  done
done

# each bench must reject a wrong expected value
echo "timing_run: checking that a wrong expected value fails"
python3 -c '
import sys
lines = open(sys.argv[1]).read().split()
field = lines[6 * 11 + 9]
lines[6 * 11 + 9] = "%04x" % ((int(field, 16) + 1) % 16384)
open(sys.argv[2], "w").write(" ".join(lines) + "\n")
' "$build/farrow.hex" "$build/farrow_wrong.hex"
if "$build/timing_farrow_tb/Vtiming_farrow_tb" +vectors="$build/farrow_wrong.hex" +cases="$farrow_cases" \
    > "$build/farrow_wrong.log" 2>&1; then
  echo "timing_run: FAIL, the Farrow bench passed a wrong y"
  failures=$((failures + 1))
else
  echo "timing_run: the Farrow bench rejects a wrong y, as it must"
fi

wrong="$build/alternating-wrong"
mkdir -p "$wrong"
cp "$build/alternating-1/stimulus.hex" "$build/alternating-1/cycles.txt" "$wrong/"
python3 -c '
import sys
lines = open(sys.argv[1]).read().split()
index = next(n for n, line in enumerate(lines) if int(line, 16) >> 44 & 1)
lines[index] = "%0*x" % (len(lines[index]), int(lines[index], 16) ^ (1 << 29))
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
' "$build/alternating-1/expected.hex" "$wrong/expected.hex"
if "$build/timing_stage_tb/Vtiming_stage_tb" +vectors="$wrong" +cycles="$(cat "$wrong/cycles.txt")" \
    > "$wrong/run.log" 2>&1; then
  echo "timing_run: FAIL, the stage bench passed a wrong symbol"
  failures=$((failures + 1))
else
  echo "timing_run: the stage bench rejects a wrong symbol, as it must"
fi

wrong="$build/edges-wrong-mu"
mkdir -p "$wrong"
cp "$build/edges-1/stimulus.hex" "$build/edges-1/cycles.txt" "$wrong/"
python3 -c '
import sys
lines = open(sys.argv[1]).read().split()
index = next(n for n, line in enumerate(lines) if int(line, 16) >> 12 & 1)
lines[index] = "%0*x" % (len(lines[index]), int(lines[index], 16) ^ 1)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
' "$build/edges-1/expected.hex" "$wrong/expected.hex"
if "$build/timing_stage_tb/Vtiming_stage_tb" +vectors="$wrong" +cycles="$(cat "$wrong/cycles.txt")" \
    > "$wrong/run.log" 2>&1; then
  echo "timing_run: FAIL, the stage bench passed a wrong mu"
  failures=$((failures + 1))
else
  echo "timing_run: the stage bench rejects a wrong mu, as it must"
fi

if [ "$failures" -ne 0 ]; then
  echo "timing_run: FAIL, $failures checks failed"
  exit 1
fi
echo "timing_run: PASS"
