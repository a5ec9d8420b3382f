#!/usr/bin/env bash
# ==============================================================================
# equiv.sh
# Equivalence of the flow's netlists with eqcheck
# ==============================================================================
# Usage: tools/equiv/equiv.sh prove
#        tools/equiv/equiv.sh synth
#        tools/equiv/equiv.sh fails SED_SCRIPT
#        tools/equiv/equiv.sh fails_spares SED_SCRIPT
# Reads EQUIV_NETLIST, EQUIV_PLACE_DB (not in synth) and EQUIV_DIR, optionally
# EQUIV_THREADS and EQUIV_BUDGET, and runs from the repository root.
set -euo pipefail

mode=${1:?prove or fails}
mutation=${2:-}
netlist=${EQUIV_NETLIST:?}
place_db=${EQUIV_PLACE_DB:-}
[[ $mode == synth || -n $place_db ]] || { echo "equiv: FAIL: EQUIV_PLACE_DB is not set"; exit 1; }
work=${EQUIV_DIR:?}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET:-540}
signoff_home=${SIGNOFF_HOME:-$(dirname "$(dirname "$(realpath "$(command -v signoff)")")")}

fail() {
  echo "equiv: FAIL: $*"
  exit 1
}

seconds() {
  date +%s.%N
}

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------
# Synthesis alone proves RTL against the synthesized netlist only.
inputs=("$netlist")
[[ $mode == synth ]] || inputs+=("$place_db")
for file in "${inputs[@]}"; do
  [[ -s $file ]] || fail "missing input $file"
done
if [[ $mode != synth ]]; then
  [[ $place_db -nt $netlist ]] || fail "$place_db is older than $netlist, so it was not placed from it"
fi

mkdir -p "$work"
work=$(realpath "$work")
snap=$work/snap
run=$work/run
rm -rf "$snap" "$run"
mkdir -p "$snap" "$run/in/lib" "$run/out"
before=$(stat -c %Y "${inputs[@]}")
cp -p "$netlist" "$snap/synth.v"
[[ $mode == synth ]] || cp -p "$place_db" "$snap/place.odb"
[[ $(stat -c %Y "${inputs[@]}") == "$before" ]] || fail "the flow rewrote its results during the copy"

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so every input is copied to run/in below the real path of the work folder.
write_netlist() {
  NETLIST_SOURCE=$1 NETLIST_FULL=$2 NETLIST_FUNC=$3 NETLIST_SPARES=$5 \
    laypnr -exit tools/equiv/write_netlists.tcl > "$4" 2>&1 || { tail -20 "$4"; fail "netlist writer, see $4"; }
}
write_netlist "$snap/synth.v" "" "$run/in/synth.v" "$work/write_synth.log" ""
[[ $mode == synth ]] || write_netlist "$snap/place.odb" "$run/in/place_full.v" "$run/in/place.v" \
  "$work/write_place.log" "$run/in/place_spares.v"

liberty=()
while read -r lib; do
  [[ -s $lib ]] || fail "missing library $lib"
  cp "$lib" "$run/in/lib/"
  liberty+=("'in/lib/$(basename "$lib")'")
done < <(tclsh <<'TCL'
source flow/settings.tcl
puts [join $slow_libs \n]
TCL
)
liberty_list=$(IFS=,; echo "${liberty[*]}")
liberty_list=${liberty_list//,/, }

make_job() {
  sed -e "s|@LIBERTY@|$liberty_list|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
      -e "s|@PLACED@|$2|" -e "s|@SPARES@|${3:-place_spares.v}|" "tools/equiv/$1.yaml.in" > "$run/$1.yaml"
}

# Runs one job in the real folder and keeps its exit code and time.
run_job() {
  local job=$1 start end code=0
  start=$(seconds)
  (cd "$run" && timeout $((budget + 120)) eqcheck --config "$job.yaml" > "out/$job.stdout" 2>&1) || code=$?
  end=$(seconds)
  job_seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.0f", b - a }')
  job_code=$code
  job_verdict=$(grep -m1 -o 'Verdict: .*' "$run/out/$job.stdout" | cut -c1-160 || true)
  printf 'equiv: %-12s exit %d  %5s s  %s\n' "$job" "$job_code" "$job_seconds" "${job_verdict:-no verdict}"
}

# ------------------------------------------------------------------------------
# Bad netlist
# ------------------------------------------------------------------------------
if [[ $mode == fails ]]; then
  [[ -s $mutation ]] || fail "missing sed script $mutation"
  sed -f "$mutation" "$run/in/place.v" > "$run/in/place_bad.v"
  if cmp -s "$run/in/place.v" "$run/in/place_bad.v"; then
    fail "$mutation changed nothing"
  fi
  diff "$run/in/place.v" "$run/in/place_bad.v" | sed 's/^/equiv: changed /' || true
  make_job synth_place place_bad.v
  run_job synth_place
  if [[ $job_code -eq 1 && $job_verdict == *"NOT-EQUIVALENT"* ]]; then
    echo "equiv-fails: PASS, the changed netlist was found not equivalent"
    exit 0
  fi
  fail "the changed netlist was not found not equivalent (exit $job_code)"
fi
if [[ $mode == fails_spares ]]; then
  [[ -s $mutation ]] || fail "missing sed script $mutation"
  sed -f "$mutation" "$run/in/place_spares.v" > "$run/in/place_spares_bad.v"
  if cmp -s "$run/in/place_spares.v" "$run/in/place_spares_bad.v"; then
    fail "$mutation changed nothing"
  fi
  diff "$run/in/place_spares.v" "$run/in/place_spares_bad.v" | sed 's/^/equiv: changed /' || true
  make_job spares_place place.v place_spares_bad.v
  run_job spares_place
  if [[ $job_code -eq 1 && $job_verdict == *"NOT-EQUIVALENT"* ]]; then
    echo "equiv-spares-fails: PASS, the netlist with a spare that drives a port was found not equivalent"
    exit 0
  fi
  fail "the netlist with a spare that drives a port was not found not equivalent (exit $job_code)"
fi
[[ $mode == prove || $mode == synth ]] || fail "unknown mode $mode"

# ------------------------------------------------------------------------------
# Stages and reference
# ------------------------------------------------------------------------------
# The stages guide the proof of the netlist of the same run only, so the rerun
# must give the flow's netlist again.
mkdir -p "$work/synth"
start=$(seconds)
EQUIV_STAGES=$run/in/stages EQUIV_THREADS=$threads \
  SYNTH_NETLIST=$work/synth/kilmar_css.v SYNTH_REPORTS=$work/synth/reports \
  RTL_FILE_LIST=${RTL_LIST:-rtl/files.f} SIGNOFF_HOME=$signoff_home \
  gatesyn tools/equiv/synth_stages.tcl > "$work/synth/synth.log" 2>&1 \
  || { tail -20 "$work/synth/synth.log"; fail "synthesis with stages, see $work/synth/synth.log"; }
if ! cmp -s <(grep -v 'generated-by' "$snap/synth.v") <(grep -v 'generated-by' "$work/synth/kilmar_css.v"); then
  fail "synthesis rerun gave another netlist than the flow's, so its stages do not apply"
fi

EQUIV_REFERENCE=$run/in/ref.v \
  SYNTH_NETLIST=$work/synth/unused.v SYNTH_REPORTS=$work/synth/reference_reports \
  RTL_FILE_LIST=${RTL_LIST:-rtl/files.f} SIGNOFF_HOME=$signoff_home \
  gatesyn tools/equiv/reference.tcl > "$work/synth/reference.log" 2>&1 \
  || { tail -20 "$work/synth/reference.log"; fail "reference, see $work/synth/reference.log"; }
end=$(seconds)
echo "equiv: synthesis with stages and reference $(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.0f", b - a }') s"

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
# RTL against the synthesized netlist, then that against the routed netlist
# register by register, with scan held off in both.
make_job rtl_synth ""
jobs=(rtl_synth)
if [[ $mode == prove ]]; then
  make_job synth_place place.v
  make_job spares_place place.v
  jobs+=(synth_place spares_place)
fi
failed=0
for job in "${jobs[@]}"; do
  run_job "$job"
  [[ $job_code -eq 0 ]] || failed=1
done
[[ $failed -eq 0 ]] || fail "a proof did not end in exit 0, see $run/out"
if [[ $mode == synth ]]; then
  echo "equiv: PASS, synthesized netlist equivalent to the RTL with scan_en and scan_mode at 0"
else
  echo "equiv: PASS, routed netlist equivalent to the RTL with scan_en and scan_mode at 0, spare cells unread"
fi
