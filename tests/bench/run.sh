#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds the top-level testbench in Verilator and runs it
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

jobs=1
probes=0
latency=0
while [ $# -gt 0 ]; do
  case $1 in
    -j) jobs=$2; shift 2 ;;
    -p) probes=1; shift ;;
    -l) latency=1; shift ;;
    *)  break ;;
  esac
done

all_runs="workload detect_track chirp_dwell links_loss ratio_change ratio_clamp
          registers overrun reset_sample reset_fabric reset_both reset_sweep
          ratio_respace dwell_lost_frame lanes7_workload closed_row_drain
          reset_kept_rows reset_fabric_stop reset_fabric_drain ratio_mixed
          reset_fabric_row_tail row_drain_turns"
runs=${*:-$all_runs}

out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

# RANDOM_START=N starts every unreset register and memory word from the
# random values of seed N instead of zeros. The design's assertions are not
# qualified by its reset and would judge that state before the reset has
# acted, so they are off in such a run.
start_args=""
if [ -n "${RANDOM_START:-}" ]; then
  start_args="+verilator+rand+reset+2 +verilator+seed+$RANDOM_START +verilator+noassert"
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  tests/bench/sg13g2_slgcp_1.v
)

rtl_list=${RTL_LIST:-rtl/files.f}
if [ -f "$rtl_list" ]; then
  design=(-f "$rtl_list" -I"$(dirname "$rtl_list")")
elif [ -f rtl/kilmar_css.sv ]; then
  echo "rtl/files.f missing: taking every file in rtl/"
  design=(-Irtl rtl/*.sv)
else
  echo "rtl/kilmar_css.sv or rtl/files.f missing: building against the port stub"
  design=(tests/bench/kilmar_css_stub.sv)
fi

bench=(tb/kilmar_css_tb_pkg.sv tb/kilmar_css_ahb_monitor.sv tb/kilmar_css_tb.sv)

# The probes bind checks into the design. The sign-off build has none, since
# its bench may not reach inside.
extra=()
if [ "$probes" -eq 1 ]; then
  extra=(tests/bench/kilmar_css_probes.sv)
fi

# The latency probes print the times from a frame's end at the end of a run
if [ "$latency" -eq 1 ]; then
  extra+=(tests/bench/kilmar_css_latency.sv)
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

build() {
  local obj=$1 log=$2
  shift 2
  local start
  start=$(date +%s)
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-MODDUP -DFUNCTIONAL --x-initial unique --x-assign unique \
    -j 4 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' --top-module kilmar_css_tb --Mdir "$obj" -o kilmar_css_tb \
    "${extra[@]}" "${models[@]}" "${design[@]}" "$@" > "$log" 2>&1 || {
      grep -m 20 '%Error' "$log" || tail -20 "$log"
      exit 1
    }
  echo "build $(basename "$obj"): $(( $(date +%s) - start )) s"
}

build "$out/obj" "$out/build.log" "${bench[@]}"

# lanes7_workload needs the design at LANES = 7, while the sign-off bench
# keeps one plain instance. Its binary is built from a copy of the bench
# whose instance line sets the parameter.
if [[ " $(echo $runs) " == *" lanes7_workload "* ]]; then
  mkdir -p "$out/lanes7"
  sed 's/^\( *\)kilmar_css dut (/\1kilmar_css #(.LANES(7)) dut (/' tb/kilmar_css_tb.sv \
    > "$out/lanes7/kilmar_css_tb.sv"
  if cmp -s tb/kilmar_css_tb.sv "$out/lanes7/kilmar_css_tb.sv"; then
    echo "instance line 'kilmar_css dut (' not found in tb/kilmar_css_tb.sv"
    exit 1
  fi
  build "$out/obj_lanes7" "$out/build_lanes7.log" \
    tb/kilmar_css_tb_pkg.sv tb/kilmar_css_ahb_monitor.sv "$out/lanes7/kilmar_css_tb.sv"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

one_run() {
  local name=$1
  local log=$out/run.$name.log
  local begin end verdict
  local binary=$out/obj/kilmar_css_tb
  if [ "$name" = lanes7_workload ]; then
    binary=$out/obj_lanes7/kilmar_css_tb
  fi
  begin=$(date +%s.%N)
  "$binary" $start_args "+test=$name" +period_ns=7.8125 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if grep -q '^%Error' "$log"; then
    verdict="FAIL (assertion)"
  fi
  printf '%-18s %6.1f s  %s\n' "$name" "$(echo "$end - $begin" | bc)" "${verdict:-NO VERDICT}"
}
export -f one_run
export out start_args

printf '%s\n' $runs | xargs -P "$jobs" -I{} bash -c 'one_run {}'

failed=0
for name in $runs; do
  if ! grep -q '^BENCH PASS' "$out/run.$name.log" || grep -q '^%Error' "$out/run.$name.log"; then
    failed=$((failed + 1))
  fi
done
echo "$(( $(echo $runs | wc -w) - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
