#!/usr/bin/env bash
# Usage: cell_models.sh OUT.v
# Writes the kit's cell models for every threshold flavour into OUT.v, for
# netlist simulation. The kit ships its models for RVT only, and the other
# flavours have the same functions under another name suffix.
set -euo pipefail

out=${1:?usage: cell_models.sh OUT.v}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
flavours="R L SL SRAM"

sources=("$models"/asap7sc7p5t_*_RVT_TT_*.v "$models"/empty.v)
for file in "${sources[@]}"; do
  [[ -f $file ]] || { echo "cell_models: missing $file" >&2; exit 1; }
done

mkdir -p "$(dirname "$out")"
tmp=$out.tmp

# PRIMITIVES
# Several model files repeat the same tables; each is written once.
awk '
  /^primitive/ { name = $2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1; inside = 1 }
  inside && keep { print }
  /^endprimitive/ { inside = 0 }
' "${sources[@]}" > "$tmp"

# MODULES
# Flop and latch outputs get 10 ps, so that in a run without delays a flop on a
# deeper branch of the clock tree can never take its neighbour's new value.
for flavour in $flavours; do
  awk '
    /^primitive/ { inside = 1 }
    !inside { print }
    /^endprimitive/ { inside = 0 }
  ' "${sources[@]}" | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
    -e 's/^\([[:space:]]*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' >> "$tmp"
done

count=$(grep -c '^module' "$tmp")
if (( count < 200 )); then
  echo "cell_models: only $count modules written" >&2
  exit 1
fi
mv "$tmp" "$out"
echo "cell_models: $count cell models in $out"
