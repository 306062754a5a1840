#!/usr/bin/env python3
"""Compare the outline and signal pins of a layout with a pin DEF."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pins", required=True, help="DEF that holds the outline and signal pins to keep")
args = parser.parse_args()


def read(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;\n(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        sys.exit("check-pins: FAIL, no DIEAREA or PINS section in %s" % path)
    pins = {}
    statements = [s for s in re.split(r";\s*\n", section.group(2)) if s.strip()]
    if len(statements) != int(section.group(1)):
        sys.exit("check-pins: FAIL, %d pin statements for PINS %s in %s" % (len(statements), section.group(1), path))
    for statement in statements:
        name = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", statement)
        if not name:
            sys.exit("check-pins: FAIL, unparsed pin statement in %s: %s" % (path, statement.strip()[:80]))
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not shape or not place:
            sys.exit("check-pins: FAIL, unparsed pin %s in %s" % (name.group(1), path))
        pins[name.group(1)] = shape.groups() + place.groups()
    return " ".join(die.group(1).split()), pins


die, pins = read(args.def_file)
kept_die, kept = read(args.pins)
faults = []
if die != kept_die:
    faults.append("outline %s, kept %s" % (die, kept_die))
for name in sorted(set(pins) | set(kept)):
    if name not in pins:
        faults.append("%s missing" % name)
    elif name not in kept:
        faults.append("%s not in %s" % (name, args.pins))
    elif pins[name] != kept[name]:
        faults.append("%s at %s, kept %s" % (name, " ".join(pins[name]), " ".join(kept[name])))
for fault in faults[:20]:
    print("check-pins: " + fault)
if faults:
    print("check-pins: FAIL, %d differences against %s" % (len(faults), args.pins))
    sys.exit(1)
print("check-pins: PASS, outline and %d signal pins equal %s" % (len(pins), args.pins))
