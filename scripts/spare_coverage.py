#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--unit", action="append", default=[], help="NAME=PREFIX[,PREFIX]")
parser.add_argument("--reach", type=float, default=10.0, help="um from the unit's nearest register")
parser.add_argument("--csv")
args = parser.parse_args()

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units_line = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
scale = None
cells = {}
inside = False
for line in open(args.def_file):
    match = units_line.match(line)
    if match:
        scale = float(match.group(1))
    if line.startswith("COMPONENTS"):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if inside and line.lstrip().startswith("- "):
        match = component.match(line)
        if match:
            name, master, _, x, y = match.groups()
            cells[name.replace("\\", "")] = (master, int(x), int(y))
if scale is None or not cells:
    sys.exit(f"spare-coverage: no units or components in {args.def_file}")

spares = [line.split()[0] for line in open(args.record) if line.strip()]
islands = collections.defaultdict(list)
for name in spares:
    if name not in cells:
        sys.exit(f"spare-coverage: {name} of the record is not in the layout")
    islands[name.rsplit("_", 1)[0] if "_tie_" not in name else name.split("_tie_")[0]].append(name)
centres = []
for members in islands.values():
    centres.append((sum(cells[name][1] for name in members) / len(members) / scale,
                    sum(cells[name][2] for name in members) / len(members) / scale))

# Own registers: scan flops that are not spares
registers = {name: (x / scale, y / scale) for name, (master, x, y) in cells.items()
             if master.startswith("SDFH") and not name.startswith("spare_")}
if not registers:
    sys.exit("spare-coverage: no registers")
distances = sorted(min(abs(x - cx) + abs(y - cy) for cx, cy in centres) for x, y in registers.values())
def percentile(fraction):
    return distances[min(len(distances) - 1, int(fraction * len(distances)))]
print(f"spare-coverage: {len(spares)} spares in {len(islands)} islands, {len(registers)} own registers")
print(f"distance from a register to the nearest island (um, Manhattan): "
      f"mean {sum(distances) / len(distances):.1f}, 95% {percentile(0.95):.1f}, largest {distances[-1]:.1f}")

free = [name for name in spares if "_tie_" not in name]
types = sorted({re.sub(r"_ASAP7_75t_\w+$", "", cells[name][0]) for name in free})
rows = []
for unit in args.unit:
    label, prefixes = unit.split("=", 1)
    prefixes = prefixes.split(",")
    own = [position for name, position in registers.items() if any(name.startswith(prefix) for prefix in prefixes)]
    if not own:
        sys.exit(f"spare-coverage: unit {label} has no register")
    counts = collections.Counter()
    for name in free:
        master, x, y = cells[name]
        x, y = x / scale, y / scale
        if min(abs(x - ox) + abs(y - oy) for ox, oy in own) <= args.reach:
            counts[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
    rows.append((label, len(own), counts))

if rows:
    print(f"free spares within {args.reach:g} um of a unit's registers:")
    print("unit      registers " + " ".join(f"{t:>8}" for t in types) + "    total")
    for label, count, counts in rows:
        print(f"{label:<9} {count:>9} " + " ".join(f"{counts[t]:>8}" for t in types) + f" {sum(counts.values()):>8}")
if args.csv:
    with open(args.csv, "w") as out:
        out.write("unit,registers," + ",".join(types) + ",total\n")
        for label, count, counts in rows:
            out.write(f"{label},{count}," + ",".join(str(counts[t]) for t in types) + f",{sum(counts.values())}\n")
