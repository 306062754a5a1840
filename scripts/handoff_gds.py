import re
import sys
from collections import Counter

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def own_shapes(layout, cell):
    counts = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = cell.shapes(index).size()
    return +counts


def child_counts(layout, cell):
    counts = Counter()
    for inst in cell.each_inst():
        counts[layout.cell(inst.cell_index).name] += inst.size()
    return counts


def check(top_path, top_name, block_path, block_name, copies, report_path, empty_pattern):
    lines = []
    faults = []
    top_layout = read(top_path)
    block_layout = read(block_path)

    tops = [cell.name for cell in top_layout.top_cells()]
    if tops != [top_name]:
        faults.append(f"{top_path}: top cells {tops}, expected only {top_name}")
    top = top_layout.cell(top_name)
    merged = top_layout.cell(block_name)
    own = block_layout.cell(block_name)
    if top is None or merged is None or own is None:
        faults.append(f"missing cell: {top_name} in {top_path}, or {block_name} in either file")
    else:
        placed = child_counts(top_layout, top)[block_name]
        lines.append(f"{top_name}: {placed} placements of {block_name}")
        if placed != copies:
            faults.append(f"{top_name} places {block_name} {placed} times, expected {copies}")

        merged_shapes = own_shapes(top_layout, merged)
        block_shapes = own_shapes(block_layout, own)
        lines.append(f"{block_name} in {top_name}: {sum(merged_shapes.values())} shapes on "
                     f"{len(merged_shapes)} layers, {sum(child_counts(top_layout, merged).values())} cell placements")
        lines.append(f"{block_name} on its own: {sum(block_shapes.values())} shapes on "
                     f"{len(block_shapes)} layers, {sum(child_counts(block_layout, own).values())} cell placements")
        if merged_shapes != block_shapes:
            faults.append(f"the shapes of {block_name} in {top_name} differ from its own GDS")
        if child_counts(top_layout, merged) != child_counts(block_layout, own):
            faults.append(f"the cells placed in {block_name} in {top_name} differ from its own GDS")
        if merged.dbbox() != own.dbbox():
            faults.append(f"{block_name} spans {merged.dbbox()} in {top_name} and {own.dbbox()} on its own")

    empty = [cell.name for cell in top_layout.each_cell() if cell.is_empty()]
    allowed = [name for name in empty if empty_pattern and re.fullmatch(empty_pattern, name)]
    if allowed:
        lines.append(f"cells without layout, as allowed: {', '.join(sorted(allowed))}")
    for name in sorted(set(empty) - set(allowed)):
        faults.append(f"cell {name} has no layout")

    verdict = "FAIL" if faults else "PASS"
    text = "\n".join(lines + faults + [f"handoff-gds {top_name}: {verdict}"])
    with open(report_path, "w") as report:
        report.write(text + "\n")
    print(text)
    return 1 if faults else 0


# A copy with the block's own shapes taken out, for the bad-input case.
def empty_block(top_path, block_name, out_path):
    layout = read(top_path)
    layout.cell(block_name).clear_shapes()
    layout.write(out_path)
    return 0


USAGE = """usage: handoff_gds.py check TOP.gds TOP_CELL BLOCK.gds BLOCK_CELL COPIES REPORT [EMPTY_PATTERN]
       handoff_gds.py empty-block TOP.gds BLOCK_CELL OUT.gds
"""

if __name__ == "__main__":
    args = sys.argv[1:]
    if len(args) in (7, 8) and args[0] == "check":
        sys.exit(check(args[1], args[2], args[3], args[4], int(args[5]), args[6], args[7] if len(args) == 8 else ""))
    if len(args) == 4 and args[0] == "empty-block":
        sys.exit(empty_block(args[1], args[2], args[3]))
    sys.stderr.write(USAGE)
    sys.exit(2)
