#!/usr/bin/env bash
# Usage: check_scan.sh TOP OUT_DIR CELL_MODELS.v NETLIST.v [NETLIST.v ...]
# Traces the eight chains of a stitched netlist and shifts a pattern through
# each in the four-state simulator with scan_en high. Give the netlists of
# every level below TOP as well. These must fail, the first in the trace and
# the second in the simulation:
#   check_scan.sh scan_small build/checks/scan/cut CELLS.v tests/cases/scan/cut.v
#   check_scan.sh scan_small build/checks/scan/gate CELLS.v tests/cases/scan/gate_closed.v
# The simulator command comes from SIMULATE, SIM_THREADS and SIM_NETLIST.
set -uo pipefail

if (( $# < 4 )); then
  sed -n '2,9p' "$0" >&2
  exit 2
fi
top=$1
out=$2
models=$3
shift 3

fail() {
  echo "check-scan: FAIL, $*"
  exit 1
}

[[ -n ${SIMULATE:-} ]] || fail "SIMULATE is not set"
read -r -a options <<< "${SIM_NETLIST:-}"
(( ${#options[@]} )) || fail "SIM_NETLIST is not set"
for file in "$models" "$@" tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv; do
  [[ -f $file ]] || fail "missing $file"
done

# TRACE
rm -rf "$out"
mkdir -p "$out"
python3 scripts/scan_chains.py --top "$top" --out "$out" --hold core_rst_n=1 --hold reg_rst_n=1 "$@" \
  | tee "$out/trace.log"
(( PIPESTATUS[0] == 0 )) || exit 1
[[ -f $out/scan_shift_tb.sv ]] || fail "no bench was written"

# SHIFT
printf '%s\n' "$models" tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv "$@" \
  "$out/scan_shift_tb.sv" > "$out/files.f"
read -r -a simulate <<< "$SIMULATE ${SIM_THREADS:-}"
timeout 1800 "${simulate[@]}" -f "$out/files.f" --top scan_shift_tb --seed 1 "${options[@]}" \
  > "$out/sim.log" 2>&1
status=$?

# VERDICT
grep -E '^SCAN chain [0-9]+:' "$out/sim.log"
grep -E '^ERROR' "$out/sim.log" | head -n 10
(( status == 124 )) && fail "the simulator timed out, see $out/sim.log"
(( status == 0 )) || fail "the simulator exited with $status, see $out/sim.log"
grep -q -E '^(ERROR|Error|%Error)' "$out/sim.log" && fail "errors in $out/sim.log"
grep -qx 'SCAN PASS' "$out/sim.log" || fail "the shift did not pass, see $out/sim.log"
echo "check-scan: PASS ($top, $(grep -c -E '^SCAN chain' "$out/sim.log") chains)"
