#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh
# Four-state reset check in poppy
# ==============================================================================
# Usage: tools/xcheck.sh TOP OUT_DIR [extra source files]
# Passes when the simulation prints XCHECK PASS and exits 0. With
# XCHECK_NETLIST set, that netlist and the kit's cell models stand in for
# the RTL.
set -euo pipefail

top=$1
out=$2
shift 2
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
netlist=${XCHECK_NETLIST:-}
options=()
{
  echo "+define+FUNCTIONAL"
  echo "+define+XCHECK_DUT=$top"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  if [[ -n $netlist ]]; then
    [[ -s $netlist ]] || { echo "xcheck: FAIL, missing netlist $netlist"; exit 1; }
    echo "+define+XCHECK_NETLIST"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$netlist"
  else
    echo "tests/bench/sg13g2_slgcp_1.v"
    sed -e 's|//.*||' -e '/^\s*$/d' rtl/files.f
  fi
  for extra in "$@"; do echo "$extra"; done
  echo "tests/xcheck/xcheck_tb.sv"
} > "$out/files.f"
[[ -n $netlist ]] && options+=(-nospecify)

# Four states, registers from x, the first seed
if ! poppy sim -f "$out/files.f" "${options[@]}" --top xcheck_tb --seed 1 --timescale 1ns/1ps > "$out/xcheck.log" 2>&1; then
  tail -20 "$out/xcheck.log"
  echo "xcheck: FAIL ($top)"
  exit 1
fi
if ! grep -q "^XCHECK PASS" "$out/xcheck.log"; then
  tail -20 "$out/xcheck.log"
  echo "xcheck: FAIL ($top), no pass line"
  exit 1
fi
echo "xcheck: PASS ($top)"
