#!/usr/bin/env bash
set -u

if [ $# -lt 3 ]; then
  echo "usage: lane_fifo_fill.sh SOURCES OUTPUT TEST..., SOURCES holding the patched rtl/ and tb/, PERIOD_NS in the environment (1.25 by default)" >&2
  exit 2
fi

sources=$(realpath "$1")
output=$(realpath -m "$2")
shift 2
tests=("$@")
probe_dir=$(realpath "$(dirname "$0")/../tests/lane_fifo_fill")
verilate=(verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style)

depth=$(sed -n 's/^ *parameter int LANE_FIFO_DEPTH *= *\([0-9][0-9]*\).*/\1/p' "$sources/rtl/slice/msa_slice.sv")
if [ -z "$depth" ]; then
  echo "FAIL no LANE_FIFO_DEPTH in $sources/rtl/slice/msa_slice.sv"
  exit 1
fi
mkdir -p "$output"

# READY AGAINST FILL
# One FIFO of the sources' depth, filled with no pops while the pipe keeps offering.
timing=$output/ready_timing
mkdir -p "$timing"
"${verilate[@]}" --top-module lane_fifo_ready_tb -GDEPTH="$depth" -Mdir "$timing" -o Vready \
  "$sources/rtl/common/msa_clock_gate.sv" "$sources/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$sources/rtl/slice/msa_slice_lane_fifo.sv" "$probe_dir/ready_timing_tb.sv" > "$timing/build.log" 2>&1 \
  || { tail -n 20 "$timing/build.log"; echo "FAIL ready timing: build"; exit 1; }
"$timing/Vready" > "$timing/run.log" 2>&1
timing_line=$(grep '^depth ' "$timing/run.log")
if grep -qx 'READY PASS' "$timing/run.log"; then
  echo "pass ready timing, $timing_line"
  timing_fail=0
else
  grep '^MISS' "$timing/run.log"
  echo "FAIL ready timing, ${timing_line:-no result}"
  timing_fail=1
fi

# BENCH WITH THE PROBE
# The bench's own file list, with the probe bound into every lane FIFO. The
# build is kept while no source is newer than it.
bench=$output/bench
binary=$bench/Vmsa_tb
bench_files=$(sed -e 's/#.*//' -e '/^+/d' "$sources/tb/msa_tb.f")
stale=1
if [ -x "$binary" ]; then
  stale=0
  for file in $bench_files "$sources/tb/msa_tb.f" "$probe_dir/fill_probe.sv"; do
    case $file in /*) ;; *) file=$sources/$file ;; esac
    [ "$file" -nt "$binary" ] && stale=1
  done
fi
if [ $stale -eq 1 ]; then
  mkdir -p "$bench"
  (cd "$sources" && "${verilate[@]}" --top-module msa_tb -Mdir "$bench" -o Vmsa_tb -f tb/msa_tb.f \
    "$probe_dir/fill_probe.sv") > "$bench/build.log" 2>&1 \
    || { tail -n 20 "$bench/build.log"; echo "FAIL bench build"; exit 1; }
fi

# RUNS
period=${PERIOD_NS:-1.25}
table=$output/fill.txt
printf '%-12s %-6s %5s %5s %11s %11s %11s %11s\n' test result depth most full_lanes full_cycles ready_falls taken_low > "$table"
failed=0
filled=0
for test in "${tests[@]}"; do
  log=$output/$test.log
  (cd "$sources" && "$binary" +test="$test" +period_ns="$period") > "$log" 2>&1
  status=$?

  result=pass
  if [ $status -ne 0 ] || ! grep -v '^- ' "$log" | tail -n 1 | grep -qx 'BENCH PASS'; then
    result=FAIL
  fi

  # One line per lane FIFO: the most entries, cycles full, ready falls and the checks
  read -r lanes most full_lanes full_cycles falls taken mismatches < <(awk -v depth="$depth" '
    /^- lane fifo / {
      lanes++
      for (i = 1; i < NF; i++) value[$i] = $(i + 1)
      if (value["most"] > most) most = value["most"]
      if (value["most"] == depth) full_lanes++
      full_cycles += value["full_cycles"]; falls += value["ready_falls"]
      taken += value["taken_while_low"]; mismatches += value["ready_mismatches"]
    }
    END { print lanes + 0, most + 0, full_lanes + 0, full_cycles + 0, falls + 0, taken + 0, mismatches + 0 }' "$log")

  notes=""
  if [ "$lanes" -ne 8 ]; then
    result=FAIL
    notes="$notes, $lanes probe records of 8"
  fi
  if [ "$taken" -ne 0 ] || [ "$mismatches" -ne 0 ]; then
    result=FAIL
    notes="$notes, $taken requests taken while ready was low, $mismatches cycles with ready not matching the fill"
  fi
  [ "$result" = FAIL ] && failed=$((failed + 1))
  [ "$full_lanes" -gt 0 ] && filled=$((filled + 1))

  echo "$result $test: most $most of $depth entries, full in $full_lanes of 8 lanes for $full_cycles lane cycles, ready fell $falls times$notes"
  printf '%-12s %-6s %5s %5s %11s %11s %11s %11s\n' "$test" "$result" "$depth" "$most" "$full_lanes" "$full_cycles" "$falls" "$taken" >> "$table"
done

# VERDICT
status=0
if [ $failed -gt 0 ] || [ $timing_fail -gt 0 ]; then
  status=1
fi
if [ $filled -eq 0 ]; then
  echo "FAIL no test fills a lane FIFO of depth $depth"
  status=1
fi
echo "lane fifo fill at depth $depth: $((${#tests[@]} - failed)) of ${#tests[@]} tests passed, $filled filled a lane FIFO"
exit $status
