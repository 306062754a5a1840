#!/usr/bin/env bash
# Rebuilds every level to GDS, runs the sign-off command on each with the
# release bars and then the project's own checks, and prints a verdict for
# each step and a closing count.
# The two speed grades and the compact derivative run side by side. The 900
# MHz top takes the pins of the 1.2 top, and the derivative the pin order of
# the 1.2 slice and top, so those layouts wait for the steps of the 800 MHz
# chain that make them. The hand-off of all three follows the chains. One
# sign-off run at a time fits in memory beside the other chains' layouts and
# checks, so those steps take a lock.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
rm -f build/release/*.done

signoff_run="flock build/release/signoff.lock signoff run"

grade800=(
  "layout-slice|make finish-slice views-slice"
  "signoff-slice|$signoff_run signoff/msa_slice.toml --release"
  "layout-top|make finish-top"
  "bump-sites|make check-bump-sites check-bump-sites-bad"
  "signoff-top|$signoff_run signoff/msa_top.toml --release"
  "slvt-final|tclsh scripts/slvt_count.tcl build/signoff/msa_slice/layout/final.v build/signoff/msa_top/layout/final.v"
  "floorplan-top|make check-floorplan-top"
  "four-state-reset-final|make check-xprop-final"
  "scan-shift|make check-scan"
  "power-ratio|make check-power-ratio"
  "skew|make check-skew"
  "flat-timing|make check-flat-timing"
  "crosstalk|make check-crosstalk"
  "eco-sources|make eco-src eco-synth"
  "desc-hi-reset|make desc-hi-reset desc-hi-reset-bad"
  "layout-top-eco|make eco-layout eco-paths"
  "pins-top|make check-pins check-pins-bad"
  "signoff-top-eco|$signoff_run signoff/msa_top_eco.toml --release"
  "slvt-final-eco|make eco-check-slvt"
  "floorplan-top-eco|make eco-check-floorplan"
  "four-state-reset-final-eco|make eco-check-xprop-final"
  "scan-shift-eco|make eco-check-scan"
  "power-ratio-eco|make eco-check-power-ratio"
  "skew-eco|make eco-check-skew"
  "flat-timing-eco|make eco-check-flat-timing"
  "crosstalk-eco|make eco-check-crosstalk"
)

grade900=(
  "layout-slice-900|make grade900-finish-slice grade900-views-slice"
  "signoff-slice-900|$signoff_run signoff/msa_slice_900.toml --release"
  "wait-top-eco|while [ ! -f build/release/layout-top-eco.done ]; do sleep 20; done; grep -qx pass build/release/layout-top-eco.done"
  "layout-top-900|make grade900-finish-top"
  "bump-sites-900|make grade900-check-bump-sites grade900-check-bump-sites-bad"
  "signoff-top-900|$signoff_run signoff/msa_top_900.toml --release"
  "slvt-final-900|tclsh scripts/slvt_count.tcl build/signoff/msa_slice_900/layout/final.v build/signoff/msa_top_900/layout/final.v"
  "floorplan-900|make grade900-check-floorplan grade900-check-floorplan-slice-routed grade900-check-floorplan-top"
  "four-state-reset-final-900|make grade900-check-xprop-final"
  "scan-shift-900|make grade900-check-scan"
  "power-ratio-900|make grade900-check-power-ratio"
  "skew-900|make grade900-check-skew"
  "flat-timing-900|make grade900-check-flat-timing"
  "crosstalk-900|make grade900-check-crosstalk"
  "bound-paths-900|make grade900-bound-paths"
  "spares-900|make grade900-check-spares grade900-check-spares-bad grade900-spare-coverage"
  "signoff-top-900-meco|$signoff_run signoff/msa_top_900_meco.toml --release"
  "pair-mutants-900|make grade900-pair-mutants"
  "desc-hi-reset-900|make grade900-desc-hi-reset grade900-desc-hi-reset-bad"
)

compact=(
  "wait-slice|while [ ! -f build/release/layout-slice.done ]; do sleep 20; done; grep -qx pass build/release/layout-slice.done"
  "layout-slice-compact|make compact-finish-slice compact-views-slice"
  "signoff-slice-compact|$signoff_run signoff/msa_slice_compact.toml --release"
  "lane-fifo-fill-compact|make compact-check-lane-fifo-fill"
  "wait-top-eco-compact|while [ ! -f build/release/layout-top-eco.done ]; do sleep 20; done; grep -qx pass build/release/layout-top-eco.done"
  "layout-top-compact|make compact-finish-top"
  "bump-sites-compact|make compact-check-bump-sites compact-check-bump-sites-bad"
  "signoff-top-compact|$signoff_run signoff/msa_top_compact.toml --release"
  "slvt-final-compact|tclsh scripts/slvt_count.tcl build/signoff/msa_slice_compact/layout/final.v build/signoff/msa_top_compact/layout/final.v"
  "floorplan-compact|make compact-check-floorplan compact-check-floorplan-slice-routed compact-check-floorplan-top"
  "four-state-reset-final-compact|make compact-check-xprop-final"
  "scan-shift-compact|make compact-check-scan"
  "power-ratio-compact|make compact-check-power-ratio"
  "skew-compact|make compact-check-skew"
  "flat-timing-compact|make compact-check-flat-timing"
  "crosstalk-compact|make compact-check-crosstalk"
  "spares-compact|make compact-check-spares compact-check-spares-bad compact-spare-coverage"
  "desc-hi-reset-compact|make compact-desc-hi-reset compact-desc-hi-reset-bad"
)

# A chain's steps in order. Each step's verdict is kept in NAME.done, and a
# chain goes on after a failed step.
run_chain() {
  local step name command start verdict
  for step in "$@"; do
    name=${step%%|*}
    command=${step#*|}
    start=$(date +%s)
    if bash -c "$command" > "build/release/$name.log" 2>&1; then
      verdict=pass
    else
      verdict=FAIL
    fi
    echo "$verdict" > "build/release/$name.done"
    {
      echo "$verdict $name ($(( $(date +%s) - start )) s)"
      tail -n 3 "build/release/$name.log" | sed 's/^/    /'
    } > "build/release/$name.verdict"
    cat "build/release/$name.verdict"
  done
}

run_chain "${grade800[@]}" > build/release/grade800.txt &
run_chain "${grade900[@]}" > build/release/grade900.txt &
run_chain "${compact[@]}" > build/release/compact.txt &
wait
run_chain "handoff|make handoff" > build/release/handoff.txt

passed=0
failed=0
for step in "${grade800[@]}" "${grade900[@]}" "${compact[@]}" "handoff|make handoff"; do
  name=${step%%|*}
  cat "build/release/$name.verdict"
  if grep -qx pass "build/release/$name.done"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
