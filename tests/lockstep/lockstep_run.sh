#!/bin/sh
# Lockstep run against release 1.2
set -eu
verilate=${UNIT_VERILATE:?"set UNIT_VERILATE to the simulator command that make exports"}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LOCKSTEP_BUILD:-$root/build/lockstep}
rtl=${RTL_DIR:-$root/rtl}
release=${RELEASE:-0b7df74}
seeds=${SEEDS:-"1 2 3"}
cycles=${CYCLES:-200000}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# Build a changed copy of the present RTL, for a run that must fail
case "${MUTANT:-}" in
  "") ;;
  record_field)
    echo "lockstep_run: required Es/No of every queued record off by 1 dB, in a copy"
    mutant_file=record_queue.sv
    mutant_edit='s/held <= in_record;/held <= in_record ^ (esno_pkg::record_t'"'"'(1) << 144);/'
    ;;
  record_delay)
    echo "lockstep_run: record valid taken one cycle late by the record queue, in a copy"
    mutant_file=record_queue.sv
    mutant_edit='s/assign put  = in_valid & ~valid\[write_slot\];/logic in_late;\n  always_ff @(posedge clk) in_late <= in_valid;\n  assign put = in_late \& ~valid[write_slot];/'
    ;;
  *)
    echo "lockstep_run: unknown MUTANT ${MUTANT}"
    exit 1
    ;;
esac
if [ -n "${MUTANT:-}" ]; then
  rm -rf "$build/mutant"
  mkdir -p "$build/mutant"
  cp -r "$rtl" "$build/mutant/rtl"
  perl -pi -e "$mutant_edit" "$build/mutant/rtl/$mutant_file"
  if cmp -s "$rtl/$mutant_file" "$build/mutant/rtl/$mutant_file"; then
    echo "lockstep_run: the mutation left $mutant_file unchanged"
    exit 1
  fi
  diff "$rtl/$mutant_file" "$build/mutant/rtl/$mutant_file" || true
  rtl=$build/mutant/rtl
fi

# Extract the release RTL under the r12_ prefix
echo "lockstep_run: release $release into $build/r12"
rm -rf "$build/r12"
python3 "$root/tests/lockstep/release_rtl.py" --commit "$release" --out "$build/r12"

# List the models and both RTL trees
cat > "$build/models.f" <<LIST
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$cells/sg13g2_stdcell.v
$cells/sg13g2_udp.v
LIST
{
  echo "$rtl/esno_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/esno_pkg.sv$'
} > "$build/present.f"
echo "lockstep_run: present RTL from $rtl, $(wc -l < "$build/present.f") files"

# Elaborate the release alone, so that a module left without the prefix fails here
echo "lockstep_run: elaborating the release alone"
$verilate --lint-only --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module r12_esno -f "$build/r12/files.f" -f "$build/models.f" > "$build/release_lint.log" 2>&1 \
  || { tail -n 20 "$build/release_lint.log"; echo "lockstep_run: the release does not elaborate alone"; exit 1; }

# Build both tops in one simulation
echo "lockstep_run: building"
$verilate --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module lockstep_tb -Mdir "$build/obj" -o lockstep_tb \
  -f "$build/present.f" -f "$build/r12/files.f" -f "$build/models.f" \
  "$root/tests/lockstep/lockstep_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -n 30 "$build/build.log"; echo "lockstep_run: build failed"; exit 1; }

# Run each seed and require the closing verdict
status=0
for seed in $seeds; do
  echo "lockstep_run: seed $seed, $cycles cycles"
  python3 "$root/tests/lockstep/lockstep_stimulus.py" --seed "$seed" --cycles "$cycles" \
    --smp "$build/seed$seed.smp" --hk "$build/seed$seed.hk"
  if ! "$build/obj/lockstep_tb" +seed=$seed +smp="$build/seed$seed.smp" +hk="$build/seed$seed.hk" \
      > "$build/seed$seed.log" 2>&1; then
    status=1
  fi
  grep -E "^lockstep|^\[.*lockstep|^LOCKSTEP|Assertion|%Error" "$build/seed$seed.log" | grep -v "cycles, .* blocks offered" || true
  grep -q "^LOCKSTEP PASS" "$build/seed$seed.log" || status=1
done
if [ $status -ne 0 ]; then
  echo "lockstep_run: FAILED"
  exit 1
fi
echo "lockstep_run: PASS, seeds $seeds"
