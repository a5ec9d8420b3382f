#!/usr/bin/env bash
# =============================================================================
# run.sh
# Lint and run the host unit test
# =============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=${WORK:-$root/build/unit/host}
threads=${THREADS:-4}

mkdir -p "$work"
cd "$here"

models=(
  +define+FUNCTIONAL
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$here/sg13g2_slgcp_1.sv"
)

# The block's own files, with stubs in place of the sample-side units
units="css_sample_in|css_lane|css_lane_.*|css_sine_rom|css_xform|css_xform_.*|css_twiddle_rom"
units="$units|css_detector|css_detector_.*|css_lock|css_lock_.*|css_ionogram|css_ionogram_.*"
mapfile -t rtl < <(grep -v '^\s*$' "$root/rtl/files.f" | grep -Ev "/($units)\.sv$" | sed "s|^|$root/|")
stubs=("$here/stubs/stub_control.sv" "$here"/stubs/css_*.sv)

# Lint of the full block with the real units
verilator --lint-only -Wall "$here/lint.vlt" "${models[@]}" \
  $(sed "s|^|$root/|" "$root/rtl/files.f") --top-module kilmar_css

verilator --binary --timing --assert --timescale 1ps/1ps --sched-zero-delay -Wno-fatal -Wno-lint -Wno-style \
  --threads 1 -j "$threads" --Mdir "$work/obj" \
  "${models[@]}" "${stubs[@]}" "${rtl[@]}" "$here/tb_host.sv" \
  --top-module tb_host -o tb_host > "$work/build.log"

"$work/obj/tb_host" "$@" | tee "$work/run.log"
grep -q '^PASS$' "$work/run.log"
