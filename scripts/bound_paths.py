#!/usr/bin/env python3
import argparse
import csv
import re
import sys

COLUMNS = ["endpoint", "startpoint", "slack_ps", "arrival_ps", "required_ps",
           "cell_delay_ps", "wire_delay_ps", "skew_ps"]
HEADER = re.compile(r"^# (.+): setup endpoints below (-?\d+(?:\.\d+)?) ps$")

# CLASSES
# Rules on the start and end pins, taken in the order of CLASSES. The debit
# loop ends in a bank's result entry or pass flag, whatever starts it. A
# crossbar path runs from one of slice copy buffer, spine FIFO, bank or
# enqueue port to another. It can also return to the bank it left, since the
# ports' pop steers a bank's output FIFO and the bank's own spine arbiter
# steers its read-stage copy registers.
SLICE_LOOKUP = re.compile(r"^(u_slice\d+)/u_lookup\.")
IN_SLICE = re.compile(r"^(u_slice\d+)/")
DEBIT_LOOP = re.compile(r"^g_bank\[\d+\]\.u_bank\.res_(entry\[\d+\]|passed)[$/]")
CROSSBAR_UNIT = re.compile(r"^(u_slice\d+/u_copy|g_spine\[\d+\]\.u_fifo|g_bank\[\d+\]\.u_bank|g_enqueue\[\d+\]\.u_port)\.")
CROSSBAR_STEERED = re.compile(r"^(g_bank\[\d+\]\.u_bank)\.(fifo_entry|fifo_valid|room|rd_payload|rd_word)[\[$]")
MACRO_PIN = re.compile(r"\.u_(sram|rf)\.u_macro/[^/]+$")


def slice_lookup(start, end):
    lookup = SLICE_LOOKUP.match(end)
    inside = IN_SLICE.match(start)
    return bool(lookup and inside and lookup.group(1) == inside.group(1))


def debit_loop(start, end):
    return bool(DEBIT_LOOP.match(end))


def crossbar(start, end):
    first = CROSSBAR_UNIT.match(start)
    last = CROSSBAR_UNIT.match(end)
    if first and last and first.group(1) != last.group(1):
        return True
    steered = CROSSBAR_STEERED.match(end)
    return bool(first and steered and first.group(1) == steered.group(1))


def memory_access(start, end):
    return bool(MACRO_PIN.search(start) or MACRO_PIN.search(end))


def ports(start, end):
    return "/" not in start or "/" not in end


CLASSES = [
    ("slice lookup", slice_lookup),
    ("debit loop", debit_loop),
    ("crossbars", crossbar),
    ("memory access", memory_access),
    ("ports", ports),
    ("other", lambda start, end: True),
]


def class_of(start, end):
    for name, rule in CLASSES:
        if rule(start, end):
            return name
    raise AssertionError("no class")


class InputError(Exception):
    pass


def read_paths(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"missing {path}: {error.strerror}")
    if len(lines) < 2:
        raise InputError(f"{path}: no header")
    header = HEADER.match(lines[0])
    if not header:
        raise InputError(f"{path}:1: unparsed line: {lines[0]}")
    if lines[1].split("\t") != COLUMNS:
        raise InputError(f"{path}:2: unexpected columns: {lines[1]}")

    rows = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
            raise InputError(f"{path}:{number}: unparsed row: {line}")
        row = dict(zip(COLUMNS, fields))
        try:
            for column in COLUMNS[2:]:
                row[column] = float(row[column])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed row: {line}")
        if row["endpoint"] in rows:
            raise InputError(f"{path}:{number}: endpoint listed twice: {row['endpoint']}")
        rows[row["endpoint"]] = row
    return header.group(1), float(header.group(2)), rows


def join_session(session, bound_file, nominal_file, below):
    label, bound_below, bound = read_paths(bound_file)
    if bound_below < below:
        raise InputError(f"{bound_file} lists endpoints below {bound_below:g} ps only, not below {below:g} ps")
    # A list made at this very limit is taken whole, as the timer compared the
    # unrounded slack (159.96 ps is under 160 ps and reads 160.0).
    listed = [row for row in bound.values() if bound_below == below or row["slack_ps"] < below]
    if nominal_file is not None:
        _, nominal_below, nominal = read_paths(nominal_file)
    elif listed:
        raise InputError(f"{session}: {len(listed)} endpoints below {below:g} ps and no nominal session to join")

    joined = []
    for row in listed:
        plain = nominal.get(row["endpoint"])
        if plain is None:
            raise InputError(f"{session}: {row['endpoint']} has no row in {nominal_file}, "
                             f"which stops at {nominal_below:g} ps")
        joined.append({
            "session": session,
            "class": class_of(row["startpoint"], row["endpoint"]),
            "endpoint": row["endpoint"],
            "startpoint": row["startpoint"],
            "slack_bound_ps": row["slack_ps"],
            "slack_nominal_ps": plain["slack_ps"],
            "cell_ps": row["cell_delay_ps"],
            "wire_ps": row["wire_delay_ps"],
            "coupling_ps": plain["slack_ps"] - row["slack_ps"],
            "skew_ps": row["skew_ps"],
            "nominal_startpoint": plain["startpoint"],
        })
    return label, joined


def summary_lines(run, below, labels, rows):
    lines = [f"Setup endpoints below {below:g} ps at the crosstalk bound, run {run}"]
    for session, label in labels:
        count = sum(1 for row in rows if row["session"] == session)
        lines.append(f"{session} ({label}): {count} endpoints")
    lines.append("")
    lines.append(f"{'session':9} {'class':14} {'count':>5} {'bound':>7} {'nominal':>8} "
                 f"{'cell':>7} {'wire':>7} {'coupling':>8}  worst endpoint")
    for session, label in labels:
        for name, _ in CLASSES:
            members = [row for row in rows if row["session"] == session and row["class"] == name]
            if not members:
                lines.append(f"{session:9} {name:14} {0:5d}")
                continue
            worst = min(members, key=lambda row: row["slack_bound_ps"])
            lines.append(f"{session:9} {name:14} {len(members):5d} {worst['slack_bound_ps']:7.1f} "
                         f"{worst['slack_nominal_ps']:8.1f} {worst['cell_ps']:7.1f} {worst['wire_ps']:7.1f} "
                         f"{worst['coupling_ps']:8.1f}  {worst['endpoint']}")
    moved = sum(1 for row in rows if row["startpoint"] != row["nominal_startpoint"])
    lines.append("")
    lines.append(f"{moved} endpoints have another worst startpoint at nominal coupling")
    return lines


def write_csv(path, run, rows):
    columns = ["session", "class", "endpoint", "startpoint", "slack_bound_ps", "slack_nominal_ps",
               "cell_ps", "wire_ps", "coupling_ps", "skew_ps"]
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by make bound-paths (scripts/bound_paths.py) from run {run}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(columns)
        for row in rows:
            writer.writerow([row[column] if isinstance(row[column], str) else f"{row[column]:.1f}"
                             for column in columns])


def main():
    parser = argparse.ArgumentParser(
        description="Join the setup paths of the crosstalk bound with those of the plain session.")
    parser.add_argument("--run", required=True, help="run name for the CSV comment line")
    parser.add_argument("--below", type=float, default=160.0, help="slack at the bound, in ps")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--session", nargs="+", action="append", required=True,
                        metavar="NAME BOUND [NOMINAL]",
                        help="a session's paths.tsv at the bound and, unless it lists nothing, without")
    options = parser.parse_args()

    labels = []
    rows = []
    try:
        for session in options.session:
            if len(session) not in (2, 3):
                raise InputError(f"--session {' '.join(session)}: give a name, the bound's paths.tsv "
                                 f"and the nominal paths.tsv")
            name, bound_file = session[:2]
            nominal_file = session[2] if len(session) == 3 else None
            label, joined = join_session(name, bound_file, nominal_file, options.below)
            labels.append((name, label))
            rows.extend(joined)
    except InputError as error:
        print(f"bound paths: {error}", file=sys.stderr)
        return 1

    rows.sort(key=lambda row: (row["slack_bound_ps"], row["endpoint"]))
    lines = summary_lines(options.run, options.below, labels, rows)
    print("\n".join(lines))
    if options.summary:
        with open(options.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    write_csv(options.csv, options.run, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
