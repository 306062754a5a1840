import re
import sys
from collections import defaultdict

EDGE_ORDER = ["north", "east", "south", "west"]


def read_def(path):
    with open(path) as channel:
        text = channel.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    start = text.index("\nPINS ")
    section = text[start:text.index("\nEND PINS", start)]
    pins = []
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not layers or not place:
            raise SystemExit(f"handoff-pins: {path}: pin {name} has no shape or place")
        pins.append((name, use, direction, layers, [int(place.group(1)), int(place.group(2))]))
    return units, die, pins


def edge_of(x, y, die):
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def interface(name):
    return re.sub(r"\[\d+\]$", "", name)


def main(def_path, out_path):
    units, die, pins = read_def(def_path)
    um = lambda value: value / units
    lines = [f"outline {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um"]

    signals = defaultdict(list)
    supplies = []
    for name, use, direction, layers, (x, y) in pins:
        if use in ("POWER", "GROUND"):
            supplies.append((name, layers, x, y))
            continue
        edge = edge_of(x, y, die)
        along = y if edge in ("west", "east") else x
        signals[edge].append((along, name, direction.lower(), layers[0][0]))

    lines.append("")
    lines.append("Signal pins by edge, west to east on the north and south edges and south to north")
    lines.append("on the west and east edges, with the interfaces in the order in which they start")
    for edge in EDGE_ORDER:
        row = sorted(signals[edge])
        if not row:
            continue
        layers = sorted({layer for _, _, _, layer in row})
        steps = [b[0] - a[0] for a, b in zip(row, row[1:])]
        lines.append(f"{edge}: {len(row)} pins on {', '.join(layers)} from {um(row[0][0]):.3f} to "
                     f"{um(row[-1][0]):.3f} um, least pitch {um(min(steps)) if steps else 0:.3f} um")
        seen = []
        for _, name, _, _ in row:
            if interface(name) not in seen:
                seen.append(interface(name))
        lines.append("  " + " ".join(seen))

    lines.append("")
    lines.append("Supply pins")
    for name, layers, x, y in supplies:
        by_layer = defaultdict(list)
        for layer, x0, y0, x1, y1 in layers:
            by_layer[layer].append((x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        for layer, boxes in sorted(by_layer.items()):
            boxes.sort()
            width = um(boxes[0][2] - boxes[0][0])
            lefts = [box[0] for box in boxes]
            steps = sorted({b - a for a, b in zip(lefts, lefts[1:])})
            pitch = ", ".join(f"{um(step):.3f}" for step in steps) or "none"
            lines.append(f"{name}: {len(boxes)} straps on {layer}, {width:.3f} um wide, pitch {pitch} um, "
                         f"first at x = {um(lefts[0]):.3f} um")

    print("\n".join(lines))

    lines.append("")
    lines.append(f"{'pin':32} {'dir':6} {'layer':5} {'edge':5} {'along_um':>9}")
    for edge in EDGE_ORDER:
        for along, name, direction, layer in sorted(signals[edge]):
            lines.append(f"{name:32} {direction:6} {layer:5} {edge:5} {um(along):9.3f}")

    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.stderr.write("usage: handoff_pins.py FILE.def OUT.txt\n")
        sys.exit(2)
    main(sys.argv[1], sys.argv[2])
