#!/bin/sh
# Reset synchronizer unit test
set -eu
verilate=${UNIT_VERILATE:?"set UNIT_VERILATE to the simulator command that make unit exports"}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/reset_sync}
source_file=$root/rtl/reset_sync.sv
mkdir -p "$build"

# Build a mutant copy of the synchronizer, for a run that must fail
case "${MUTANT:-}" in
  "") ;;
  bypass)
    echo "reset_sync_run: scan-mode bypass held released, in a copy"
    sed 's/assign rst_n_out = scan_mode ? rst_n_in : released;/assign rst_n_out = scan_mode ? 1'"'"'b1 : released;/' \
      "$source_file" > "$build/reset_sync.sv"
    ;;
  *)
    echo "reset_sync_run: unknown MUTANT ${MUTANT}"
    exit 1
    ;;
esac
if [ -n "${MUTANT:-}" ]; then
  if cmp -s "$source_file" "$build/reset_sync.sv"; then
    echo "reset_sync_run: the mutation left the synchronizer unchanged"
    exit 1
  fi
  source_file=$build/reset_sync.sv
fi

# Build the testbench
echo "reset_sync_run: building in $build"
$verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module reset_sync_tb -Mdir "$build/obj" \
  "$source_file" "$root/rtl/sync_2ff.sv" "$root/tests/unit/reset_sync_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; echo "reset_sync_run: build failed"; exit 1; }

# Run and require the pass line
"$build/obj/Vreset_sync_tb" > "$build/run.log" 2>&1 || true
grep -E "ERROR|RESET_SYNC" "$build/run.log" | head -n 8 || true
if ! grep -q "^RESET_SYNC PASS" "$build/run.log"; then
  echo "reset_sync_run: FAIL"
  exit 1
fi
echo "reset_sync_run: PASS"
