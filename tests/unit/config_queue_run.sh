#!/bin/sh
# Configuration queue unit test
set -eu
verilate=${UNIT_VERILATE:?"set UNIT_VERILATE to the simulator command that make unit exports"}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/config_queue}
seeds=${SEEDS:-"1 2 3"}
cycles=${CYCLES:-100000}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
queue=$root/rtl/config_queue.sv
mkdir -p "$build"

# Build a mutant copy of the queue, for a run that must fail
case "${MUTANT:-}" in
  "") ;;
  ready)
    echo "config_queue_run: ready without the pop term, in a copy"
    sed 's/assign ready = ~valid\[DEPTH-1\] | pop;/assign ready = ~valid[DEPTH-1];/' "$queue" > "$build/config_queue.sv"
    ;;
  free6)
    echo "config_queue_run: slot 6 always counted free, in a copy"
    sed 's/first_free\[k\] = ~valid\[k\] &/first_free[k] = (k == 6 ? 1'"'"'b1 : ~valid[k]) \&/' "$queue" > "$build/config_queue.sv"
    ;;
  *)
    echo "config_queue_run: unknown MUTANT ${MUTANT}"
    exit 1
    ;;
esac
if [ -n "${MUTANT:-}" ]; then
  if cmp -s "$queue" "$build/config_queue.sv"; then
    echo "config_queue_run: the mutation left the queue unchanged"
    exit 1
  fi
  queue=$build/config_queue.sv
fi

# Build with the kit's clock gate model
echo "config_queue_run: building in $build"
$verilate --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module config_queue_tb -Mdir "$build/obj" \
  "$queue" "$root/rtl/clock_gate.sv" "$root/tests/unit/config_queue_tb.sv" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; echo "config_queue_run: build failed"; exit 1; }

# Run each seed and require its pass line
status=0
for seed in $seeds; do
  echo "config_queue_run: seed $seed"
  "$build/obj/Vconfig_queue_tb" +seed="$seed" +cycles="$cycles" > "$build/seed$seed.log" 2>&1 || status=1
  grep -E "^config_queue_tb:|ERROR|CONFIG_QUEUE" "$build/seed$seed.log" | head -n 8 || true
  grep -q "^CONFIG_QUEUE PASS" "$build/seed$seed.log" || status=1
done
if [ $status -ne 0 ]; then
  echo "config_queue_run: FAIL"
  exit 1
fi
echo "config_queue_run: PASS"
