#!/usr/bin/env bash
# Scan shift check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${NETLIST:?set NETLIST to the stitched netlist}
stitch_log=${STITCH_LOG:?set STITCH_LOG to the placement log with the stitching report}
build=${BUILD:-$root/build/esno/scan}
lanes=${LANES:-2}
seed=${SEED:-1}
simulator=${SIMULATOR_COMMAND:?set SIMULATOR_COMMAND to the gate-level simulator}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
chains=16
mkdir -p "$build"

fail() {
  echo "scan_check: FAIL: $*"
  exit 1
}

for file in "$netlist" "$stitch_log" "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# Read the chain lengths that the stitching reported
# The log holds one line per chain; a later run in the same log counts, so the last 16 lines are kept.
grep -E '^Scan chain +[0-9]+: +[0-9]+ flops' "$stitch_log" | tail -n $chains \
  | awk '{ sub(":", "", $3); print $3, $4 }' > "$build/expected.txt"
[ "$(wc -l < "$build/expected.txt")" -eq $chains ] || fail "$stitch_log reports no $chains chains"
for chain in $(seq 0 $((chains - 1))); do
  grep -q "^$chain " "$build/expected.txt" || fail "$stitch_log has no length for chain $chain"
done
expected_total=$(awk '{ total += $2 } END { print total }' "$build/expected.txt")
longest=$(awk '$2 > max { max = $2 } END { print max }' "$build/expected.txt")
echo "scan_check: stitching reports $expected_total flops in $chains chains, longest $longest"

# Count the scan flops of the netlist, which the chains must hold between them
# Take the lane count from the netlist's ports
width=$(sed -nE 's/^ *input +\[([0-9]+):0\] +chan_valid *;.*/\1/p;T;q' "$netlist")
[ -n "$width" ] || fail "$netlist declares no chan_valid bus"
[ $((width + 1)) -eq "$lanes" ] || fail "$netlist has $((width + 1)) lanes, not LANES=$lanes"

# Spare flops stay off the chains until a change takes one
scan_flops=$(grep -E '^ *sg13g2_sdfrbpq_[0-9]+ ' "$netlist" | grep -cvE '^ *sg13g2_sdfrbpq_[0-9]+ +spare_' || true)
spare_flops=$(grep -cE '^ *sg13g2_sdfrbpq_[0-9]+ +spare_' "$netlist" || true)
[ "$scan_flops" -gt 0 ] || fail "$netlist holds no scan flop"
echo "scan_check: $netlist holds $scan_flops scan flops and $spare_flops spare flops"

# Swap the scan inputs of two flops, for a netlist that must fail
if [ "${SWAP_SCAN:-0}" = 1 ]; then
  echo "scan_check: swapping the scan inputs of the 100th and 5000th scan flops in a copy"
  awk '
    /\.SCD\(/ { count++; if (count == 100) first = NR; if (count == 5000) second = NR }
    { line[NR] = $0 }
    END {
      if (!second) exit 1
      match(line[first], /\.SCD\([^)]*\)/); first_pin = substr(line[first], RSTART, RLENGTH)
      match(line[second], /\.SCD\([^)]*\)/); second_pin = substr(line[second], RSTART, RLENGTH)
      sub(/\.SCD\([^)]*\)/, second_pin, line[first])
      sub(/\.SCD\([^)]*\)/, first_pin, line[second])
      for (i = 1; i <= NR; i++) print line[i]
    }' "$netlist" > "$build/swapped.v" || fail "$netlist has fewer than 5000 scan inputs"
  cmp -s "$netlist" "$build/swapped.v" && fail "the swap left the netlist unchanged"
  netlist=$build/swapped.v
fi

# Write the file list
cat > "$build/files.f" <<LIST
$cells/sg13g2_udp.v
-v $cells/sg13g2_stdcell.v
-v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
-v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$netlist
$root/tests/scan/scan_tb.sv
LIST

# Shift through every chain
max_length=$((longest + 64))
echo "scan_check: simulating with shifts of up to $max_length bits"
status=0
set +e
$simulator -f "$build/files.f" --top scan_tb -G LANES="$lanes" --seed "$seed" +max_length="$max_length" \
  2>&1 | tee "$build/scan.log" | grep --line-buffered -E '^\[|^chain|^ERROR|^SCAN'
simulator_status=${PIPESTATUS[0]}
set -e
if [ "$simulator_status" -ne 0 ]; then
  echo "scan_check: the simulator ended with status $simulator_status"
  status=1
fi
grep -q '^SCAN PASS' "$build/scan.log" || status=1

# Compare each measured length with the stitching report
grep -E '^chain [0-9]+ length [0-9]+ on clk_(smp|hk)$' "$build/scan.log" | awk '{ print $2, $4, $6 }' \
  > "$build/measured.txt" || true
measured_total=0
for chain in $(seq 0 $((chains - 1))); do
  expected=$(awk -v chain=$chain '$1 == chain { print $2 }' "$build/expected.txt")
  read -r measured clock < <(awk -v chain=$chain '$1 == chain { print $2, $3 }' "$build/measured.txt") || true
  want_clock=clk_smp
  [ $chain -eq 15 ] && want_clock=clk_hk
  if [ -z "${measured:-}" ]; then
    echo "scan_check: chain $chain has no measured length"
    status=1
  elif [ "$measured" != "$expected" ] || [ "$clock" != "$want_clock" ]; then
    echo "scan_check: chain $chain is $measured flops on $clock, the stitching reports $expected on $want_clock"
    status=1
  fi
  measured_total=$((measured_total + ${measured:-0}))
  measured=
done
if [ "$measured_total" -ne "$scan_flops" ]; then
  echo "scan_check: the chains shift $measured_total flops of $scan_flops"
  status=1
fi

if [ $status -ne 0 ]; then
  fail "see $build/scan.log"
fi
echo "scan_check: PASS, $chains chains, $measured_total flops"
