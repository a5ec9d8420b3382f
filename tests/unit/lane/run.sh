#!/usr/bin/env bash
# =============================================================================
# run.sh
# Lints, builds and runs the lane unit test
# =============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/lane}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

sources=(
  "$here/sg13g2_slgcp_1.v"
  "$root/rtl/css_clock_gate.sv"
  "$root/rtl/css_sram_512x64.sv"
  "$root/rtl/css_sine_rom.sv"
  "$root/rtl/css_sample_in.sv"
  "$root/rtl/css_lane_control.sv"
  "$root/rtl/css_lane_nco.sv"
  "$root/rtl/css_lane_mixer.sv"
  "$root/rtl/css_lane_cic.sv"
  "$root/rtl/css_lane_capture.sv"
  "$root/rtl/css_lane.sv"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# Vectors
python3 "$here/gen_vectors.py" --output "$build/expected.hex" > "$build/model.log"
if ! cmp -s "$build/expected.hex" "$here/expected.hex"; then
  echo "expected.hex differs from gen_vectors.py output" >&2
  exit 1
fi

# Lint
for top in css_lane css_sample_in; do
  verilator --lint-only -Wall --top-module "$top" -DFUNCTIONAL "$here/lint.vlt" "${sources[@]}"
done

# Build
verilator --binary --timing --assert -O1 -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module tb_lane -Mdir "$build/obj" \
  "$here/lint.vlt" "${sources[@]}" "$here/tb_lane.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log" >&2
  exit 1
}

# Capture frames against the model
timeout 120 "$build/obj/Vtb_lane" +vectors="$here/expected.hex" | tee "$build/run.log"

# The latency check must fire on a stray capture write
if timeout 60 "$build/obj/Vtb_lane" +vectors="$here/expected.hex" +break_latency > "$build/break.log" 2>&1; then
  echo "latency check: no failure on a stray write" >&2
  exit 1
fi
if ! grep -q "write_latency" "$build/break.log"; then
  cat "$build/break.log" >&2
  echo "latency check: the run failed for another reason" >&2
  exit 1
fi
echo "latency check fires on a stray write"
