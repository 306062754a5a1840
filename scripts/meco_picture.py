import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, final_def, assignment, out = sys.argv[1:5]

used = set()
with open(assignment) as table:
    for row in csv.DictReader(table):
        used.add(row["spare"])
if not used:
    sys.exit(f"meco-picture: {assignment} lists no spare")

places = {}
units = None
with open(final_def) as f:
    for line in f:
        if units is None:
            m = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if m:
                units = int(m.group(1))
        m = re.match(r'\s*- (spare_\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
        if m:
            places[m.group(1)] = (int(m.group(3)) / units, int(m.group(4)) / units)
missing = used - set(places)
if missing:
    sys.exit(f"meco-picture: {len(missing)} spares of the assignment are not in {final_def}")

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
shown = {40, 50, 60, 70}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_layer in shown
    layer.next()
view.zoom_fit()

# Free spares in grey, the spares that the fix took in red, each larger than
# the cell so that it shows
markers = []
for name, (x, y) in sorted(places.items()):
    marker = lay.Marker(view)
    marker.set(db.DBox(x - 0.6, y - 0.6, x + 1.0, y + 1.0))
    colour = 0xff0000 if name in used else 0x909090
    marker.color = colour
    marker.frame_color = colour
    marker.dither_pattern = 0
    markers.append(marker)
for name in sorted(used):
    x, y = places[name]
    marker = lay.Marker(view)
    marker.set(db.DBox(x - 1.4, y - 1.4, x + 1.8, y + 1.8))
    marker.color = 0xff0000
    marker.frame_color = 0xff0000
    marker.dither_pattern = 0
    markers.append(marker)
view.save_image(out, 1236, 1026)
print(f"meco-picture: {len(used)} spares of the fix marked among {len(places)}")
