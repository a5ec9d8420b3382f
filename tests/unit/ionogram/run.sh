#!/bin/sh
# =============================================================================
# run.sh
# Build and run the ionogram unit test
# =============================================================================

set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${UNIT_BUILD:-$root/build/unit/ionogram}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

python3 "$here/gen_vectors.py" --check

verilator --binary --timing -j 4 --top-module tb_ionogram -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  "$here/tb_ionogram.sv" \
  "$root/rtl/css_ionogram.sv" \
  "$root/rtl/css_sram_512x64.sv" \
  "$root/rtl/css_clock_gate.sv" \
  "$root/tests/unit/lock/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log"

cd "$here"
timeout 60 "$work/obj/Vtb_ionogram" | tee "$work/sim.log"
grep -q "^1 passed, 0 failed" "$work/sim.log"
