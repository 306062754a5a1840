#!/usr/bin/env bash
# Runs the CI steps in order, prints a verdict for each and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(
  "lock-bench-slice|signoff run signoff/msa_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_slice"
  "lock-bench-top|signoff run signoff/msa_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top"
  "lock-bench-top-eco|make eco-src && signoff run signoff/msa_top_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_eco"
  "keep-mutants|make eco-mutants eco-mutants-bad"
  "desc-hi-reset|make desc-hi-reset desc-hi-reset-bad grade900-desc-hi-reset grade900-desc-hi-reset-bad compact-desc-hi-reset compact-desc-hi-reset-bad"
  "pins-bad|make check-pins-bad"
  "lock-bench-slice-900|make grade900-eco-src && signoff run signoff/msa_slice_900.toml --only lock,design,bench --out build/ci/signoff_slice_900"
  "lock-bench-top-900|make grade900-eco-src && signoff run signoff/msa_top_900.toml --only lock,design,bench --out build/ci/signoff_top_900"
  "lock-bench-top-900-meco|make grade900-eco-src && signoff run signoff/msa_top_900_meco.toml --only lock,design,bench --out build/ci/signoff_top_900_meco"
  "pair-mutants|make grade900-pair-mutants"
  "bench-with-assertions|make sim"
  "four-state-bench|make sim-four-state"
  "random-start-resets|make sim-random"
  "four-state-reset|make check-xprop"
  "place-slice|make ci-place-slice"
  "floorplan-rules|make check-floorplan"
  "equivalence-slice|make equiv-slice-placed"
  "early-slice|signoff run signoff/msa_slice.toml --early build/msa_slice/layout/3_place.def --out build/ci/early_slice"
  "synth-top|make synth-top"
  "early-top|signoff run signoff/msa_top.toml --early build/msa_top/synth/synth.v --out build/ci/early_top"
  "lock-bench-slice-compact|make compact-eco-src && signoff run signoff/msa_slice_compact.toml --only lock,design,bench --out build/ci/signoff_slice_compact"
  "lock-bench-top-compact|make compact-eco-src && signoff run signoff/msa_top_compact.toml --only lock,design,bench --out build/ci/signoff_top_compact"
  "place-slice-compact|make compact-ci-place-slice"
  "floorplan-rules-compact|make compact-check-floorplan"
  "early-slice-compact|signoff run signoff/msa_slice_compact.toml --early build/compact/msa_slice/layout/3_place.def --out build/ci/early_slice_compact"
  "synth-top-compact|make compact-synth-top"
  "early-top-compact|signoff run signoff/msa_top_compact.toml --early build/compact/msa_top/synth/synth.v --out build/ci/early_top_compact"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%|*}
  command=${step#*|}
  start=$(date +%s)
  if bash -c "$command" > "build/ci/$name.log" 2>&1; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  echo "$verdict $name ($(( $(date +%s) - start )) s)"
  tail -n 3 "build/ci/$name.log" | sed 's/^/    /'
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
