import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise ValueError(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, name one")
    return tops[0]


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def compare(first_path, second_path, name, threads):
    first = read(first_path)
    second = read(second_path)
    if abs(first.dbu - second.dbu) > 1e-12:
        raise ValueError(f"database units differ: {first.dbu} and {second.dbu}")
    first_top = top_cell(first, first_path, name)
    second_top = top_cell(second, second_path, name or first_top.name)
    if first_top.name != second_top.name:
        raise ValueError(f"top cells differ: {first_top.name} and {second_top.name}")

    # The XOR runs in a deep store, so a full chip is not flattened in memory.
    # Its result is still that of the flat shapes.
    store = db.DeepShapeStore()
    store.threads = threads
    first_layers = layer_map(first)
    second_layers = layer_map(second)
    differences = []
    for layer in sorted(set(first_layers) | set(second_layers)):
        regions = []
        for top, layers in ((first_top, first_layers), (second_top, second_layers)):
            if layer in layers:
                regions.append(db.Region(top.begin_shapes_rec(layers[layer]), store))
            else:
                regions.append(db.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            area = difference.area() * first.dbu * first.dbu
            differences.append((layer, area, difference.count()))
    return first_top.name, differences


def arguments():
    # Inside KLayout (-rd first=... -rd second=...) the values arrive as globals.
    names = ("first", "second", "top", "threads")
    if "first" in globals():
        values = {key: globals().get(key, "") for key in names}
    else:
        if not 3 <= len(sys.argv) <= 5:
            raise ValueError("usage: gds_layers.py FIRST.gds SECOND.gds [TOP] [THREADS]")
        values = dict(zip(names, sys.argv[1:] + ["", ""]))
    return values["first"], values["second"], values["top"] or None, int(values["threads"] or 1)


def main():
    try:
        first_path, second_path, name, threads = arguments()
        top, differences = compare(first_path, second_path, name, threads)
    except (ValueError, RuntimeError) as error:
        print(f"gds_layers: ERROR {error}")
        return 2
    print(f"gds_layers: {top} in {first_path} and {second_path}, flattened, layer by layer")
    print(f"  {'layer/datatype':<16}{'XOR area um2':>16}{'polygons':>10}")
    for (layer, datatype), area, count in differences:
        print(f"  {f'{layer}/{datatype}':<16}{area:>16.4f}{count:>10}")
    print(f"gds_layers: {len(differences)} layers differ")
    return 1 if differences else 0


sys.exit(main())
