#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/esno/xcheck}
lanes=${LANES:-2}
seed=${SEED:-1}
simulator=${SIMULATOR_COMMAND:?set SIMULATOR_COMMAND to the four-state simulator}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

fail() {
  echo "xcheck: FAIL: $*"
  exit 1
}

# Pick the design: a netlist when one is named, else the RTL files given or found, package first
if [ -n "${NETLIST:-}" ]; then
  [ -s "$NETLIST" ] || fail "$NETLIST is missing or empty"
  design=("$NETLIST")
  name=netlist
  width=$(sed -nE 's/^ *input +\[([0-9]+):0\] +chan_valid *;.*/\1/p;T;q' "$NETLIST")
  [ -n "$width" ] || fail "$NETLIST declares no chan_valid bus"
  [ $((width + 1)) -eq "$lanes" ] || fail "$NETLIST has $((width + 1)) lanes, not LANES=$lanes"
elif [ -n "${RTL_FILES:-}" ]; then
  design=()
  for file in $RTL_FILES; do
    design+=("$root/$file")
  done
  name=rtl
else
  design=("$root/rtl/esno_pkg.sv")
  for file in $(ls "$root"/rtl/*.sv | sort); do
    [ "$file" = "$root/rtl/esno_pkg.sv" ] || design+=("$file")
  done
  name=rtl
fi

# Take the reset off rpt_valid in a copy of the report unit, for a design that must fail
if [ "${BREAK_RESET:-0}" = 1 ]; then
  [ "$name" = rtl ] || fail "BREAK_RESET applies to the RTL only"
  echo "xcheck: removing the reset of rpt_valid in a copy of rtl/report.sv"
  sed '/^ *rpt_valid <= 1.b0;$/d' "$root/rtl/report.sv" > "$build/report.sv"
  cmp -s "$root/rtl/report.sv" "$build/report.sv" && fail "rpt_valid's reset line was not found"
  for index in "${!design[@]}"; do
    [ "${design[$index]}" = "$root/rtl/report.sv" ] && design[$index]=$build/report.sv
  done
  name=broken
fi

for file in "${design[@]}" "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# Write the file list
{
  printf '%s\n' "${design[@]}"
  echo "$cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "-v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$root/tests/xcheck/xcheck_tb.sv"
} > "$build/$name.f"

# Run from unknown state through both resets and traffic
echo "xcheck: simulating the $name design with LANES=$lanes"
set +e
$simulator -f "$build/$name.f" --top xcheck_tb -G LANES="$lanes" --seed "$seed" \
  2>&1 | tee "$build/$name.log" | grep --line-buffered -E '^\[|^XCHECK|ERROR'
simulator_status=${PIPESTATUS[0]}
set -e
[ "$simulator_status" -eq 0 ] || fail "the simulator ended with status $simulator_status, see $build/$name.log"
grep -q '^XCHECK PASS' "$build/$name.log" || fail "no pass line, see $build/$name.log"
echo "xcheck: PASS ($name)"
