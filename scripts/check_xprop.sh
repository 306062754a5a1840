#!/usr/bin/env bash
# Usage:
#   check_xprop.sh rtl OUT_DIR [STAND_IN.sv ...]
#   check_xprop.sh netlist OUT_DIR CELL_MODELS.v NETLIST.v ...
# Runs tb/xcheck/msa_xcheck_tb.sv in the four-state simulator from an unknown
# start, both resets at their minimum lengths and no traffic, then once more
# with one register read after init. A stand-in file replaces the RTL file of
# the same name; this one must fail:
#   check_xprop.sh rtl build/checks/xprop/case tests/cases/xprop/msa_slice_lane_fifo.sv
# The simulator command comes from the environment: SIMULATE, SIM_THREADS,
# and SIM_NETLIST for the options of a netlist run. SEED defaults to 1.
set -uo pipefail

mode=${1:-}
out=${2:-}
shift 2 2>/dev/null || true
if [[ $mode != rtl && $mode != netlist ]] || [[ -z $out ]]; then
  sed -n '2,12p' "$0" >&2
  exit 2
fi
if [[ -z ${SIMULATE:-} ]]; then
  echo "check-xprop: FAIL, SIMULATE is not set" >&2
  exit 1
fi
seed=${SEED:-1}
bench=tb/xcheck/msa_xcheck_tb.sv

fail() {
  echo "check-xprop: FAIL, $*"
  exit 1
}

mkdir -p "$out"
list=$out/files.f
: > "$list"

# FILE LIST
if [[ $mode == rtl ]]; then
  files=(rtl/common/msa_pkg.sv)
  for file in rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv tb/models/*.sv; do
    [[ $file == rtl/common/msa_pkg.sv ]] && continue
    for stand_in in "$@"; do
      [[ $(basename "$stand_in") == $(basename "$file") ]] && file=$stand_in
    done
    files+=("$file")
  done
  for stand_in in "$@"; do
    printf '%s\n' "${files[@]}" | grep -qxF "$stand_in" || fail "$stand_in replaces no RTL file"
  done
  options=()
else
  (( $# >= 2 )) || fail "a netlist run needs the cell models and at least one netlist"
  # The kit's clock gate model takes the place of the RTL one.
  files=("$@" tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv)
  read -r -a options <<< "${SIM_NETLIST:-}"
  (( ${#options[@]} )) || fail "SIM_NETLIST is not set"
fi
files+=("$bench")
for file in "${files[@]}"; do
  [[ -f $file ]] || fail "missing $file"
  echo "$file" >> "$list"
done

# RUNS
read -r -a simulate <<< "$SIMULATE ${SIM_THREADS:-}"
failed=0
for run in idle read; do
  log=$out/$run.log
  plusargs=()
  [[ $run == read ]] && plusargs=(+register_read)
  timeout 600 "${simulate[@]}" -f "$list" --top msa_xcheck_tb --seed "$seed" "${options[@]}" "${plusargs[@]}" \
    > "$log" 2>&1
  status=$?

  errors=$(grep -c -E '^(ERROR|Error|%Error)' "$log")
  summary=$(grep -E '^XCHECK [0-9]+ core samples' "$log" | tail -n 1)
  grep -E '^ERROR' "$log" | grep -v 'ProcAssertFail' | head -n 10
  grep -E -A1 'ProcAssertFail' "$log" | grep 'Scope:' | sed 's/.*Scope: /assertion failed: /' | sort | uniq -c | head -n 10
  [[ -n $summary ]] && echo "$run: $summary"
  if (( status == 124 )); then
    echo "$run: the simulator timed out, see $log"
  elif [[ -z $summary ]]; then
    echo "$run: the bench did not finish, see $log"
  elif (( status != 0 )); then
    echo "$run: the simulator exited with $status and $errors errors, see $log"
  elif (( errors > 0 )) || ! grep -qx 'XCHECK PASS' "$log"; then
    echo "$run: the bench did not pass, see $log"
  else
    echo "$run: pass"
    continue
  fi
  failed=1
done

# VERDICT
(( failed == 0 )) || fail "$mode, seed $seed"
echo "check-xprop: PASS ($mode, seed $seed)"
