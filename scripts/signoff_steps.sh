#!/usr/bin/env bash
# Rebuilds every level to GDS, runs the sign-off command on each and then the
# project's own checks, and prints a verdict for each step and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release

steps=(
  "layout-slice|make finish-slice views-slice"
  "signoff-slice|signoff run signoff/msa_slice.toml"
  "layout-top|make finish-top"
  "bump-sites|make check-bump-sites check-bump-sites-bad"
  "signoff-top|signoff run signoff/msa_top.toml"
  "slvt-final|tclsh scripts/slvt_count.tcl build/signoff/msa_slice/layout/final.v build/signoff/msa_top/layout/final.v"
  "floorplan-top|make check-floorplan-top"
  "four-state-reset-final|make check-xprop-final"
  "scan-shift|make check-scan"
  "power-ratio|make check-power-ratio"
  "skew|make check-skew"
  "flat-timing|make check-flat-timing"
  "crosstalk|make check-crosstalk"
  "eco-sources|make eco-src eco-synth"
  "layout-top-eco|make eco-layout eco-paths"
  "signoff-top-eco|signoff run signoff/msa_top_eco.toml"
  "slvt-final-eco|make eco-check-slvt"
  "floorplan-top-eco|make eco-check-floorplan"
  "four-state-reset-final-eco|make eco-check-xprop-final"
  "scan-shift-eco|make eco-check-scan"
  "power-ratio-eco|make eco-check-power-ratio"
  "skew-eco|make eco-check-skew"
  "flat-timing-eco|make eco-check-flat-timing"
  "crosstalk-eco|make eco-check-crosstalk"
  "handoff|make handoff"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%|*}
  command=${step#*|}
  start=$(date +%s)
  if bash -c "$command" > "build/release/$name.log" 2>&1; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  echo "$verdict $name ($(( $(date +%s) - start )) s)"
  tail -n 3 "build/release/$name.log" | sed 's/^/    /'
done

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
