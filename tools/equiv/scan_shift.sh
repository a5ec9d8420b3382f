#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh
# Scan shift simulation of the routed netlist in poppy
# ==============================================================================
# Usage: tools/equiv/scan_shift.sh pass
#        tools/equiv/scan_shift.sh fails SED_SCRIPT
# Reads SCAN_PLACE_DB, SCAN_REPORT and SCAN_DIR, optionally SCAN_THREADS, and
# runs from the repository root.
set -euo pipefail

mode=${1:?pass or fails}
mutation=${2:-}
place_db=${SCAN_PLACE_DB:?}
report=${SCAN_REPORT:?}
work=${SCAN_DIR:?}
threads=${SCAN_THREADS:-4}

fail() {
  echo "scan-shift: FAIL: $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------
for file in "$place_db" "$report"; do
  [[ -s $file ]] || fail "missing input $file"
done
rm -rf "$work"
mkdir -p "$work"
before=$(stat -c %Y "$place_db" "$report")
cp -p "$place_db" "$work/place.odb"
cp -p "$report" "$work/scan_chains.rpt"
[[ $(stat -c %Y "$place_db" "$report") == "$before" ]] || fail "the flow rewrote its results during the copy"

NETLIST_SOURCE=$work/place.odb NETLIST_FULL=$work/place.v NETLIST_FUNC=$work/place_func.v \
  laypnr -exit tools/equiv/write_netlists.tcl > "$work/write.log" 2>&1 \
  || { tail -20 "$work/write.log"; fail "netlist writer, see $work/write.log"; }

netlist=$work/place.v
if [[ $mode == fails ]]; then
  [[ -s $mutation ]] || fail "missing sed script $mutation"
  sed -f "$mutation" "$work/place.v" > "$work/place_bad.v"
  if cmp -s "$work/place.v" "$work/place_bad.v"; then
    fail "$mutation changed nothing"
  fi
  diff "$work/place.v" "$work/place_bad.v" | sed 's/^/scan-shift: changed /' || true
  netlist=$work/place_bad.v
elif [[ $mode != pass ]]; then
  fail "unknown mode $mode"
fi

python3 scripts/scan_lengths.py --report "$work/scan_chains.rpt" --netlist "$netlist" \
  --output "$work/lengths.hex"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cat > "$work/files.f" <<LIST
+define+FUNCTIONAL
-nospecify
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$netlist
tests/scan/scan_shift_tb.sv
LIST

start=$(date +%s.%N)
code=0
timeout 600 poppy sim -f "$work/files.f" --top scan_shift_tb --seed 1 --threads "$threads" \
  --timescale 1ns/1ps "+lengths=$work/lengths.hex" > "$work/sim.log" 2>&1 || code=$?
end=$(date +%s.%N)
elapsed=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.0f", b - a }')
grep -E '^chain .*FAIL|^chain [0-9]+: bit' "$work/sim.log" | head -20 || true
result=$(grep -m1 -E 'SCAN SHIFT (PASS|FAIL)' "$work/sim.log" || true)
echo "scan-shift: simulator exit $code, $elapsed s: ${result:-no result line}"

passed=0
[[ $code -eq 0 && $result == "SCAN SHIFT PASS"* ]] && passed=1

if [[ $mode == fails ]]; then
  # Only a completed run that names a failed chain counts.
  if [[ $passed -eq 0 && $result == *"SCAN SHIFT FAIL"* ]]; then
    echo "scan-shift-fails: PASS, the cut chain was found"
    exit 0
  fi
  fail "the changed netlist was not found failing, see $work/sim.log"
fi
[[ $passed -eq 1 ]] || { tail -20 "$work/sim.log"; fail "see $work/sim.log"; }
echo "scan-shift: PASS"
