import re, sys
import klayout.db as db
import klayout.lay as lay

gds, start_def, final_def, out = sys.argv[1:5]


def placed(def_file):
    cells = {}
    units = None
    with open(def_file) as f:
        for line in f:
            if units is None:
                m = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if m:
                    units = int(m.group(1))
            m = re.match(r'\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if m and not m.group(2).startswith('FILLER'):
                cells[m.group(1)] = (int(m.group(3)) / units, int(m.group(4)) / units)
    return cells


start = placed(start_def)
final = placed(final_def)
new = [place for name, place in final.items() if name not in start]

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

# Each new cell as a red square, larger than the cell so that it shows
markers = []
for x, y in new:
    marker = lay.Marker(view)
    marker.set(db.DBox(x - 1.2, y - 1.2, x + 1.6, y + 1.6))
    marker.color = 0xff0000
    marker.frame_color = 0xff0000
    marker.dither_pattern = 0
    markers.append(marker)
view.save_image(out, 1236, 1026)
print(f"{len(new)} new cells marked")
