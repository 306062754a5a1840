#!/usr/bin/env python3
"""Row utilization of the top's spine: standard-cell area over the area of the
rows between the slice columns. The rows are cut around the banks and their
halos, so the row area is what cells can use."""
import argparse
import re
import sys


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        for line in open(path):
            found = re.match(r'\s*(?:MACRO|SITE)\s+(\S+)', line)
            if found:
                master = found.group(1)
                continue
            found = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
                master = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    rows = []
    for found in re.finditer(r'\nROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)', text):
        site, x, y, count_x, count_y, step_x, _ = found.groups()
        rows.append((site, int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    components = re.search(r'\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS', text, re.S)
    if not rows or not components:
        sys.exit(f'spine-utilization: no rows or components in {path}')
    cells = []
    for statement in components.group(1).split(';'):
        found = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', statement, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            cells.append((name, master, int(x) / units, int(y) / units, orient))
    return rows, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--slice-master', default='msa_slice')
    parser.add_argument('--bank-master', default='fakeregfile_128x64')
    parser.add_argument('--halo', type=float, default=1.08)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    rows, cells = read_def(args.def_file)
    slices = [cell for cell in cells if cell[1] == args.slice_master]
    banks = [cell for cell in cells if cell[1] == args.bank_master]
    if len(slices) != 4 or len(banks) != 8:
        sys.exit(f'spine-utilization: {len(slices)} slices and {len(banks)} banks in {args.def_file}')
    for cell in slices + banks:
        if cell[1] not in sizes:
            sys.exit(f'spine-utilization: no size for {cell[1]}')

    slice_width = sizes[args.slice_master][0]
    centre = sum(cell[2] for cell in slices) / 4 + slice_width / 2
    west = max(cell[2] + slice_width for cell in slices if cell[2] + slice_width / 2 < centre) + args.halo
    east = min(cell[2] for cell in slices if cell[2] + slice_width / 2 > centre) - args.halo

    row_area = 0.0
    for site, x, y, width in rows:
        if site not in sizes:
            sys.exit(f'spine-utilization: no size for site {site}')
        low, high = max(x, west), min(x + width, east)
        if high > low:
            row_area += (high - low) * sizes[site][1]

    totals = {'own': 0.0, 'spare': 0.0, 'tap': 0.0, 'fill': 0.0}
    for name, master, x, y, orient in cells:
        if master in (args.slice_master, args.bank_master):
            continue
        if master not in sizes:
            sys.exit(f'spine-utilization: no size for {master}')
        width, height = sizes[master]
        if not west <= x + width / 2 <= east:
            continue
        if master.startswith('TAPCELL'):
            kind = 'tap'
        elif master.startswith('FILLER') or master.startswith('DECAP'):
            kind = 'fill'
        elif name.startswith('spare_'):
            kind = 'spare'
        else:
            kind = 'own'
        totals[kind] += width * height
    free = row_area
    print(f'spine-utilization: spine {west:.3f} to {east:.3f} um, rows {row_area:.1f} um2')
    print(f'spine-utilization: own cells {totals["own"]:.1f} um2 ({100 * totals["own"] / free:.1f}%), '
          f'with spares {totals["own"] + totals["spare"]:.1f} um2 ({100 * (totals["own"] + totals["spare"]) / free:.1f}%), '
          f'with taps too {totals["own"] + totals["spare"] + totals["tap"]:.1f} um2 ({100 * (totals["own"] + totals["spare"] + totals["tap"]) / free:.1f}%)')


if __name__ == '__main__':
    main()
