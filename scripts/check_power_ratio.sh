#!/usr/bin/env bash
set -uo pipefail

out=${1:-}
if [[ -z $out ]]; then
  echo "usage: check_power_ratio.sh OUT_DIR, with SIMULATE, STA and the POWER_* settings in the environment" >&2
  exit 2
fi

fail() {
  echo "check-power-ratio: FAIL, $*"
  exit 1
}

for name in SIMULATE SIM_NETLIST POWER_RTL_FILES POWER_SIM_FILES POWER_TB POWER_SCOPE POWER_LIMIT_PCT STA \
            POWER_LIBS POWER_TOP POWER_NETLISTS POWER_SPEF POWER_SDC POWER_BLOCKS; do
  [[ -n ${!name:-} ]] || fail "$name is not set"
done
read -r -a rtl_files <<< "$POWER_RTL_FILES"
read -r -a sim_files <<< "$POWER_SIM_FILES"
read -r -a netlists <<< "$POWER_NETLISTS"
for file in "${rtl_files[@]}" "${sim_files[@]}" "${netlists[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done
read -r -a simulate <<< "$SIMULATE ${SIM_THREADS:-}"
read -r -a netlist_options <<< "$SIM_NETLIST"
read -r -a plusargs <<< "${POWER_PLUSARGS:-}"
read -r -a sim_options <<< "${POWER_SIM_OPTIONS:-}"
blocks=()
[[ $POWER_BLOCKS == none ]] || read -r -a blocks <<< "$POWER_BLOCKS"
rm -rf "$out"
mkdir -p "$out"
printf '%s\n' "${rtl_files[@]}" > "$out/rtl.f"
printf '%s\n' "${sim_files[@]}" > "$out/files.f"
started=$SECONDS

figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)\$/\1/p" "$2" | tail -n 1
}

bench_passed() {
  [[ $(grep -v '^\s*$' "$1" | tail -n 1) == "BENCH PASS" ]] && ! grep -q -E '^(ERROR|BENCH FAIL)' "$1"
}

# WINDOWS
# The bench is cycle-exact, so its RTL gives the windows in seconds.
timeout 600 "${simulate[@]}" -f "$out/rtl.f" --top "$POWER_TB" --seed 1 "${plusargs[@]}" > "$out/rtl.log" 2>&1
status=$?
(( status == 0 )) || fail "the RTL run exited with $status, see $out/rtl.log"
bench_passed "$out/rtl.log" || fail "the bench did not pass on the RTL, see $out/rtl.log"
windows=()
for name in idle_start_ns idle_end_ns load_start_ns load_end_ns; do
  value=$(figure $name "$out/rtl.log")
  [[ -n $value ]] || fail "no FIGURE $name in $out/rtl.log"
  windows+=("$value")
done
echo "windows: idle ${windows[0]} to ${windows[1]} ns, load ${windows[2]} to ${windows[3]} ns"

# ACTIVITY
# One netlist run dumps the nets of the top and of every hardened block from
# the first window's start on. The dump stops 1 ns past the last window's end,
# so that the changes at that end are kept. The VCD goes through a pipe, and
# only the SAIF files of the two windows reach the disk.
scope=${POWER_SCOPE//\//.}
dump_ns=$(awk -v start="${windows[0]}" -v end="${windows[3]}" 'BEGIN { print end - start + 1 }')
{
  echo '`timescale 1ns/1ps'
  echo 'module power_dump;'
  echo '  initial begin'
  echo "    #${windows[0]};"
  echo "    \$dumpfile(\"$out/activity.vcd\");"
  echo "    \$dumpvars(1, $scope);"
  for block in "${blocks[@]}"; do
    echo "    \$dumpvars(1, $scope.$block);"
  done
  echo "    #$dump_ns \$dumpoff;"
  echo '  end'
  echo 'endmodule'
} > "$out/power_dump.sv"

netlist_arguments=()
for netlist in "${netlists[@]}"; do
  netlist_arguments+=(--netlist "$netlist")
done
mkfifo "$out/activity.vcd"
timeout 1800 python3 scripts/vcd_window.py --top "$POWER_TOP" --scope "$POWER_SCOPE" "${netlist_arguments[@]}" "$out/activity.vcd" \
  "${windows[0]}" "${windows[1]}" "$out/idle.saif" "${windows[2]}" "${windows[3]}" "$out/load.saif" \
  > "$out/window.log" 2>&1 &
reader=$!
timeout 1800 "${simulate[@]}" -f "$out/files.f" "$out/power_dump.sv" --top "$POWER_TB" --top power_dump --seed 1 \
  "${netlist_options[@]}" "${sim_options[@]}" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
# A simulator that never opened the pipe would leave the reader waiting.
timeout 5 bash -c ": > '$out/activity.vcd'" 2> /dev/null
wait $reader
read_status=$?
rm -f "$out/activity.vcd"
(( status == 0 )) || fail "the netlist run exited with $status, see $out/sim.log"
bench_passed "$out/sim.log" || fail "the bench did not pass on the netlists, see $out/sim.log"
(( read_status == 0 )) || fail "the windows were not read from the dump, see $out/window.log"
index=0
for name in idle_start_ns idle_end_ns load_start_ns load_end_ns; do
  [[ $(figure $name "$out/sim.log") == "${windows[$index]}" ]] \
    || fail "the netlist run moved $name from the RTL's ${windows[$index]} ns, see $out/sim.log"
  index=$((index + 1))
done
echo "netlist run: $(tail -n 1 "$out/window.log")"

# POWER
for window in idle load; do
  POWER_OUT=$out/$window POWER_SAIF=$out/$window.saif \
    timeout 1800 $STA -no_init -exit scripts/window_power.tcl > "$out/$window.log" 2>&1 &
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
if [[ $POWER_SPEF == none ]]; then
  parasitics="none, an estimate without wires"
else
  parasitics=$POWER_SPEF
  (( ${#blocks[@]} == 0 )) || parasitics+=" and ${POWER_BLOCK_SPEF:-} for ${blocks[*]}"
fi
awk -v idle="$idle" -v load="$load" -v limit="$POWER_LIMIT_PCT" -v parasitics="$parasitics" \
    -v windows="idle ${windows[0]} to ${windows[1]} ns, load ${windows[2]} to ${windows[3]} ns" 'BEGIN {
  printf "parasitics  %s\nwindows     %s\n\n", parasitics, windows
  if (load <= 0) { print "check-power-ratio: FAIL, no full-load power"; exit 1 }
  ratio = 100 * idle / load
  printf "window  standard cells, mW\nidle    %.4f\nload    %.4f\nidle is %.1f%% of full load, limit %s%%\n", idle, load, ratio, limit
  if (ratio > limit) { print "check-power-ratio: FAIL"; exit 1 }
  print "check-power-ratio: PASS"
}' | tee "$out/ratio.txt"
verdict=${PIPESTATUS[0]}
echo "check-power-ratio took $((SECONDS - started)) s"
exit "$verdict"
