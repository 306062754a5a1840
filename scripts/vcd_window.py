#!/usr/bin/env python3
"""Usage: vcd_window.py IN.vcd START_NS END_NS OUT.vcd [START_NS END_NS OUT.vcd ...]

Cuts time windows out of a VCD in one pass; IN.vcd may be a pipe. Each window
starts with every kept signal's value at its start and ends with a time mark
at its end. Variables inside the kit's cell models that are not pins are left
out, which makes the files several times smaller for the power tool.
"""

import re
import sys

CELL_INTERNAL = re.compile(r"^(notifier|delayed_\w+|int_fwire_\w+|int_twire_\w+|adacond\d+|xcr_\d+|\w+__bar)$")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(text):
    print(f"vcd_window: {text}", file=sys.stderr)
    sys.exit(1)


def read_header(stream):
    """Lines up to and including $enddefinitions."""
    lines = []
    while True:
        line = stream.readline()
        if not line:
            fail("no $enddefinitions in the VCD")
        lines.append(line)
        if "$enddefinitions" in line:
            return lines


def timescale_ns(header):
    text = " ".join(line.strip() for line in header)
    match = re.search(r"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", text)
    if not match:
        fail("no $timescale in the VCD")
    return int(match.group(1)) * UNITS[match.group(2)]


def filter_header(header):
    """Drops the model internals of leaf scopes. Returns the lines and the kept codes."""
    kept_lines = []
    kept_codes = set()
    scope = []           # lines of the scope being read, when it may be a leaf
    pending = []         # (line, is_internal, code) of that scope
    has_child = [False]

    def flush(leaf):
        for line, internal, code in pending:
            if leaf and internal:
                continue
            kept_lines.append(line)
            if code is not None:
                kept_codes.add(code)
        pending.clear()

    for line in header:
        words = line.split()
        if words[:1] == ["$scope"]:
            flush(False)
            has_child[-1] = True
            has_child.append(False)
            kept_lines.append(line)
        elif words[:1] == ["$upscope"]:
            flush(not has_child[-1])
            has_child.pop()
            kept_lines.append(line)
        elif words[:1] == ["$var"]:
            if len(words) < 6:
                fail(f"cannot read '{line.strip()}'")
            pending.append((line, bool(CELL_INTERNAL.match(words[4])), words[3]))
        else:
            flush(False)
            kept_lines.append(line)
    return kept_lines, kept_codes


def main():
    if len(sys.argv) < 5 or (len(sys.argv) - 2) % 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    source = sys.argv[1]
    windows = []
    for index in range(2, len(sys.argv), 3):
        start, end, path = float(sys.argv[index]), float(sys.argv[index + 1]), sys.argv[index + 2]
        if end <= start:
            fail(f"window {path} ends before it starts")
        windows.append({"start": start, "end": end, "path": path, "file": None, "done": False})

    stream = sys.stdin if source == "-" else open(source, errors="replace")
    header = read_header(stream)
    unit_ns = timescale_ns(header)
    header, codes = filter_header(header)
    for window in windows:
        window["start_tick"] = int(round(window["start"] / unit_ns))
        window["end_tick"] = int(round(window["end"] / unit_ns))

    values = {}
    time = 0
    last_time = None

    def open_window(window):
        handle = open(window["path"], "w")
        handle.writelines(header)
        handle.write(f"#{window['start_tick']}\n$dumpvars\n")
        for code, value in values.items():
            handle.write(f"{value}{code}\n" if len(value) == 1 else f"{value} {code}\n")
        handle.write("$end\n")
        window["file"] = handle
        window["last"] = window["start_tick"]

    def close_window(window):
        window["file"].write(f"#{window['end_tick']}\n")
        window["file"].close()
        window["file"] = None
        window["done"] = True

    for line in stream:
        if not line.strip():
            continue
        first = line[0]
        if first == "#":
            time = int(line[1:])
            last_time = time
            for window in windows:
                if window["file"] is None and not window["done"] and time >= window["start_tick"]:
                    open_window(window)
                if window["file"] is not None and time > window["end_tick"]:
                    close_window(window)
            continue
        if first == "$":
            continue
        if first in "01xzXZ":
            value, code = first.lower(), line[1:].strip()
        elif first in "bBrR":
            parts = line.split()
            if len(parts) != 2:
                fail(f"cannot read '{line.strip()}'")
            value, code = parts[0].lower(), parts[1]
        else:
            fail(f"cannot read '{line.strip()}'")
        if code not in codes:
            continue
        values[code] = value
        for window in windows:
            handle = window["file"]
            if handle is not None:
                if window["last"] != time:
                    handle.write(f"#{time}\n")
                    window["last"] = time
                handle.write(f"{value}{code}\n" if len(value) == 1 else f"{value} {code}\n")

    for window in windows:
        if window["file"] is not None:
            if last_time is not None and last_time >= window["end_tick"]:
                close_window(window)
            else:
                window["file"].close()
                fail(f"the VCD ends at {last_time} before window {window['path']} ends")
        elif not window["done"]:
            fail(f"the VCD ends at {last_time} before window {window['path']} starts")
    print(f"vcd_window: {len(windows)} windows from {source}, {len(codes)} signals kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
