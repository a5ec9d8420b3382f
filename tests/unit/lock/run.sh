#!/bin/sh
# =============================================================================
# run.sh
# Build and run the lock unit test
# =============================================================================

set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${UNIT_BUILD:-$root/build/unit/lock}
mkdir -p "$work"

python3 "$here/gen_vectors.py" --check

verilator --binary --timing -j 4 --top-module tb_lock -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style \
  "$here/tb_lock.sv" \
  "$root/rtl/css_lock.sv" \
  "$root/rtl/css_lock_table.sv" \
  "$root/rtl/css_lock_divider.sv" \
  "$root/rtl/css_lock_multiplier.sv" \
  "$root/rtl/css_clock_gate.sv" \
  "$here/sg13g2_slgcp_1.sv" > "$work/build.log"

cd "$here"
timeout 60 "$work/obj/Vtb_lock" | tee "$work/sim.log"
grep -q "^1 passed, 0 failed" "$work/sim.log"
