#!/usr/bin/env python3
import argparse
import re
import sys

# Orientations as the database writes them, and as DEF does
ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}

parser = argparse.ArgumentParser()
parser.add_argument("--record", required=True)
parser.add_argument("--def", dest="def_file", required=True)
args = parser.parse_args()

record = {}
for number, line in enumerate(open(args.record), 1):
    fields = line.split()
    if len(fields) != 5:
        sys.exit(f"check-spares: {args.record}:{number}: unparsed line")
    name, master, x, y, orient = fields
    record[name] = (master, int(x), int(y), ORIENT.get(orient, orient))
if not record:
    sys.exit(f"check-spares: {args.record} lists no spare")

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
found = {}
inside = False
for line in open(args.def_file):
    if line.startswith("COMPONENTS"):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if inside and line.lstrip().startswith("- spare_"):
        match = component.match(line)
        if not match:
            sys.exit(f"check-spares: {args.def_file}: unparsed component line: {line.strip()}")
        name, master, status, x, y, orient = match.groups()
        found[name.replace("\\", "")] = (master, int(x), int(y), orient, status)

faults = []
for name, (master, x, y, orient) in sorted(record.items()):
    if name not in found:
        faults.append(f"{name}: removed")
        continue
    new_master, new_x, new_y, new_orient, status = found[name]
    if new_master != master:
        faults.append(f"{name}: {master} became {new_master}")
    if (new_x, new_y, new_orient) != (x, y, orient):
        faults.append(f"{name}: moved from ({x} {y}) {orient} to ({new_x} {new_y}) {new_orient}")
    if status != "FIXED":
        faults.append(f"{name}: {status}, not fixed")
for name in sorted(set(found) - set(record)):
    faults.append(f"{name}: not in the record")

for fault in faults:
    print(f"check-spares: FAIL {fault}")
print(f"check-spares: {len(record)} spares recorded, {len(found)} in {args.def_file}, {len(faults)} faults")
sys.exit(1 if faults else 0)
