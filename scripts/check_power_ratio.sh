#!/usr/bin/env bash
# Usage: check_power_ratio.sh OUT_DIR, with these in the environment:
#   SIMULATE SIM_THREADS SIM_NETLIST SIM_DUMP  the simulator command and its options
#   POWER_SIM_FILES  cell models, memory models, netlists and the bench, in that order
#   POWER_TB POWER_PLUSARGS  the bench's top and its run
#   POWER_SIM_OPTIONS  more simulator options for both runs, such as a random start
#   STA and the POWER_* settings of scripts/window_power.tcl but POWER_OUT and POWER_VCD
#   POWER_LIMIT_PCT  highest idle power, in percent of full load
# Runs the bench on the netlist twice, first to read its FIGURE lines for the
# idle and load windows, then with a VCD dump cut to those windows. Standard-cell
# power of each window then comes from the timer. make check-bad-inputs runs it
# with the clock gates of tests/cases/power/ held open, where it must fail.
set -uo pipefail

out=${1:-}
if [[ -z $out ]]; then
  sed -n '2,12p' "$0" >&2
  exit 2
fi

fail() {
  echo "check-power-ratio: FAIL, $*"
  exit 1
}

for name in SIMULATE SIM_NETLIST SIM_DUMP POWER_SIM_FILES POWER_TB POWER_SCOPE POWER_LIMIT_PCT STA \
            POWER_LIBS POWER_TOP POWER_NETLISTS POWER_SPEF POWER_SDC POWER_BLOCKS; do
  [[ -n ${!name:-} ]] || fail "$name is not set"
done
read -r -a sim_files <<< "$POWER_SIM_FILES"
for file in "${sim_files[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done
read -r -a simulate <<< "$SIMULATE ${SIM_THREADS:-}"
read -r -a netlist_options <<< "$SIM_NETLIST"
read -r -a plusargs <<< "${POWER_PLUSARGS:-}"
read -r -a sim_options <<< "${POWER_SIM_OPTIONS:-}"
rm -rf "$out"
mkdir -p "$out"
printf '%s\n' "${sim_files[@]}" > "$out/files.f"

figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)\$/\1/p" "$2" | tail -n 1
}

bench_passed() {
  [[ $(grep -v '^\s*$' "$1" | tail -n 1) == "BENCH PASS" ]] && ! grep -q -E '^(ERROR|BENCH FAIL)' "$1"
}

# WINDOWS
timeout 3600 "${simulate[@]}" -f "$out/files.f" --top "$POWER_TB" --seed 1 "${netlist_options[@]}" \
  "${sim_options[@]}" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
(( status == 0 )) || fail "the bench run exited with $status, see $out/sim.log"
bench_passed "$out/sim.log" || fail "the bench did not pass, see $out/sim.log"
windows=()
for name in idle_start_ns idle_end_ns load_start_ns load_end_ns; do
  value=$(figure $name "$out/sim.log")
  [[ -n $value ]] || fail "no FIGURE $name in $out/sim.log"
  windows+=("$value")
done
echo "windows: idle ${windows[0]} to ${windows[1]} ns, load ${windows[2]} to ${windows[3]} ns"

# ACTIVITY
# The dump goes through a pipe and only the two windows reach the disk.
read -r -a dump <<< "$SIM_DUMP"
mkfifo "$out/dump.vcd"
timeout 7200 python3 scripts/vcd_window.py "$out/dump.vcd" "${windows[0]}" "${windows[1]}" "$out/idle.vcd" \
  "${windows[2]}" "${windows[3]}" "$out/load.vcd" > "$out/window.log" 2>&1 &
cutter=$!
timeout 7200 "${simulate[@]}" -f "$out/files.f" --top "$POWER_TB" --seed 1 "${netlist_options[@]}" \
  "${sim_options[@]}" "${dump[@]}" "$out/dump.vcd" "${plusargs[@]}" > "$out/sim_dump.log" 2>&1
status=$?
# A simulator that never opened the pipe would leave the cutter waiting.
timeout 5 bash -c ": > '$out/dump.vcd'" 2> /dev/null
wait $cutter
cut_status=$?
rm -f "$out/dump.vcd"
(( status == 0 )) || fail "the dumping run exited with $status, see $out/sim_dump.log"
(( cut_status == 0 )) || fail "the windows were not cut, see $out/window.log"
index=0
for name in idle_start_ns idle_end_ns load_start_ns load_end_ns; do
  [[ $(figure $name "$out/sim_dump.log") == "${windows[$index]}" ]] \
    || fail "the dumping run moved $name, see $out/sim_dump.log"
  index=$((index + 1))
done

# POWER
for window in idle load; do
  POWER_OUT=$out/$window POWER_VCD=$out/$window.vcd \
    timeout 3600 $STA -no_init -exit scripts/window_power.tcl > "$out/$window.log" 2>&1 &
done
wait -n; first=$?
wait -n; second=$?
for window in idle load; do
  [[ -f $out/$window/power.txt ]] || { tail -n 3 "$out/$window.log"; fail "no power for the $window window, see $out/$window.log"; }
done
(( first == 0 && second == 0 )) || fail "a timer session failed, see $out/idle.log and $out/load.log"

# VERDICT
idle=$(awk '$1 == "standard_cell_mw" { print $2 }' "$out/idle/power.txt")
load=$(awk '$1 == "standard_cell_mw" { print $2 }' "$out/load/power.txt")
[[ -n $idle && -n $load ]] || fail "unreadable power figures in $out"
estimate=""
if grep -q '^parasitics none' "$out/idle/power.txt" "$out/load/power.txt"; then
  estimate=" (an estimate without parasitics)"
fi
awk -v idle="$idle" -v load="$load" -v limit="$POWER_LIMIT_PCT" -v note="$estimate" 'BEGIN {
  if (load <= 0) { print "check-power-ratio: FAIL, no full-load power"; exit 1 }
  ratio = 100 * idle / load
  printf "window  standard cells, mW\nidle    %.4f\nload    %.4f\nidle is %.1f%% of full load, limit %s%%\n", idle, load, ratio, limit
  if (ratio > limit) { print "check-power-ratio: FAIL" note; exit 1 }
  print "check-power-ratio: PASS" note
}' | tee "$out/ratio.txt"
exit "${PIPESTATUS[0]}"
