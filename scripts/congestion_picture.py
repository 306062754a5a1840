import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, report, out = sys.argv[1:4]

boxes = []
with open(report) as f:
    for line in f:
        found = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
        if found:
            boxes.append([float(value) for value in found.groups()])
print(f"congestion-picture: {len(boxes)} overflowing gcell edges in {report}")

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
shown = {10, 40, 50, 60, 70}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_layer in shown
    layer.next()
view.zoom_fit()

# Each overflowing gcell edge as a red square 4 um wide, so that it shows at
# the scale of the whole die
markers = []
for x1, y1, x2, y2 in boxes:
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    marker = lay.Marker(view)
    marker.set(db.DBox(cx - 2, cy - 2, cx + 2, cy + 2))
    marker.color = 0xff0000
    marker.frame_color = 0xff0000
    marker.line_width = 2
    markers.append(marker)
view.save_image(out, 1000, 830)
