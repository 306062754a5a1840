#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")


def fail(text):
    print(f"vcd_window: {text}", file=sys.stderr)
    sys.exit(1)


# NETLIST
def read_modules(paths):
    """Every module of the netlists, as lists of instances (type, name, [(pin, net bit or None)]),
    and the ports of each."""
    modules = {}
    ports = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        index = 0
        current = None
        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                current = []
                name = name_of(tokens[index + 1])
                modules[name] = current
                end = tokens.index(";", index)
                ports[name] = [name_of(word) for word in tokens[index + 2:end] if word not in "(),"]
                index = end + 1
            elif token == "endmodule":
                current = None
                index += 1
            elif current is None or token in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"):
                index = tokens.index(";", index) + 1
            else:
                index = read_instance(tokens, index, current)
    return modules, ports


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_instance(tokens, index, instances):
    cell, name = name_of(tokens[index]), name_of(tokens[index + 1])
    if tokens[index + 2] != "(":
        fail(f"cannot read instance {name} of {cell}")
    index += 3
    pins = []
    while tokens[index] != ")":
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or tokens[index + 2] != "(":
            fail(f"cannot read the pins of {name}")
        pin = name_of(tokens[index + 1])
        index, bits = read_expression(tokens, index + 3)
        if tokens[index] != ")":
            fail(f"cannot read pin {pin} of {name}")
        index += 1
        if len(bits) == 1:
            pins.append((pin, bits[0]))
        else:
            for offset, bit in enumerate(bits):
                pins.append((f"{pin}[{len(bits) - 1 - offset}]", bit))
    if tokens[index + 1] != ";":
        fail(f"no ; after instance {name}")
    instances.append((cell, name, pins))
    return index + 2


def read_expression(tokens, index):
    """Net bits of a connection, most significant first. Constants and open pins give None."""
    token = tokens[index]
    if token == ")":
        return index, [None]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            index, part = read_expression(tokens, index)
            bits.extend(part)
        return index + 1, bits
    if token[0].isdigit():
        width = int(token.split("'")[0]) if "'" in token else 32
        return index + 1, [None] * width
    net = name_of(token)
    if tokens[index + 1] == "[":
        if tokens[index + 3] != "]":
            fail(f"cannot read a part of {net}")
        return index + 4, [f"{net}[{tokens[index + 2]}]"]
    return index + 1, [net]


# VCD HEADER
def read_header(stream):
    """Scopes as {path: {net bit: (code, offset, width)}}, and the time unit in ps."""
    scopes = {}
    path = []
    unit_ps = None
    words = []
    for raw in stream:
        words.extend(raw.decode(errors="replace").split())
        if not words or (words[-1] != "$end" and words[0] != "$enddefinitions"):
            continue
        keyword = words[0]
        if keyword == "$scope":
            path.append(name_of(words[2]))
            scopes.setdefault("/".join(path), {})
        elif keyword == "$upscope":
            path.pop()
        elif keyword == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(words[1:-1]))
            if not match:
                fail(f"cannot read '{' '.join(words)}'")
            scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
            unit_ps = int(match.group(1)) * scale
            if unit_ps < 1 or unit_ps != int(unit_ps):
                fail(f"the VCD's time unit of {unit_ps} ps is not a whole number of ps")
            unit_ps = int(unit_ps)
        elif keyword == "$var":
            width, code, net = int(words[2]), words[3], name_of(words[4])
            nets = scopes["/".join(path)]
            part = words[5] if len(words) == 7 else f"[{width - 1}:0]" if width > 1 else None
            single = re.fullmatch(r"\[(\d+)\]", part or "")
            span = re.fullmatch(r"\[(\d+):(\d+)\]", part or "")
            if part is None:
                nets[net] = (code, 0, 1)
            elif single and width == 1:
                nets[f"{net}[{single.group(1)}]"] = (code, 0, 1)
            elif span and abs(int(span.group(1)) - int(span.group(2))) + 1 == width:
                msb, lsb = int(span.group(1)), int(span.group(2))
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    nets[f"{net}[{bit}]"] = (code, abs(msb - bit), width)
            else:
                fail(f"cannot read '{' '.join(words)}'")
        elif keyword == "$enddefinitions":
            if unit_ps is None:
                fail("no $timescale in the VCD")
            return scopes, unit_ps
        words = []
    fail("no $enddefinitions in the VCD")


# PINS
def leaf_pins(modules, ports, top, scope, scopes):
    """Leaf instances with their pins' net bits, by scope. The top's own ports
    come first, as pins of the scope itself."""
    if scope not in scopes:
        fail(f"no scope {scope} in the VCD")
    nets = scopes[scope]
    top_pins = [(net, key) for net, key in nets.items() if re.sub(r"\[\d+\]$", "", net) in ports[top]]
    instances = [(scope.rpartition("/")[0], scope.rpartition("/")[2], top_pins)]
    missing = 0
    stack = [(top, scope)]
    while stack:
        module, path = stack.pop()
        if path not in scopes:
            fail(f"no scope {path} in the VCD")
        nets = scopes[path]
        for cell, name, pins in modules[module]:
            if cell in modules:
                stack.append((cell, f"{path}/{name}"))
                continue
            kept = []
            for pin, net in pins:
                if net is None:
                    continue
                if net not in nets:
                    missing += 1
                    continue
                kept.append((pin, nets[net]))
            if kept:
                instances.append((path, name, kept))
    return instances, missing


# SAIF
# Only brackets are escaped, because the timer finds no instance whose dots or
# dollar signs carry a backslash.
def escape(name):
    return re.sub(r"([\[\]()\\\s])", r"\\\1", name)


def write_saif(path, instances, bit_index, counts, highs, unit_ps, duration):
    tree = {}
    for instance_path, name, pins in instances:
        node = tree
        for part in f"{instance_path}/{name}".split("/"):
            node = node.setdefault(part, {})
        node[None] = pins
    with open(path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        handle.write(f'(PROGRAM_NAME "vcd_window.py")\n(DIVIDER / )\n(TIMESCALE {unit_ps} ps)\n(DURATION {duration})\n')
        write_node(handle, tree, bit_index, counts, highs, duration)
        handle.write(")\n")


def write_node(handle, node, bit_index, counts, highs, duration):
    for name, child in node.items():
        if name is None:
            continue
        handle.write(f"(INSTANCE {escape(name)}\n")
        if child.get(None):
            handle.write("(NET\n")
            for pin, key in child[None]:
                bit = bit_index[key]
                high = int(highs[bit])
                handle.write(f"({escape(pin)} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {int(counts[bit])}))\n")
            handle.write(")\n")
        write_node(handle, child, bit_index, counts, highs, duration)
        handle.write(")\n")


# VALUE CHANGES
# A code of up to three printable characters is read as a number in base 95,
# with digits 1 to 94, so codes of different lengths never meet.
CODE_DIGITS = 3
SCALAR, VECTOR, MARK, KEYWORD, REAL, EMPTY = 1, 2, 3, 4, 5, 6
KINDS = numpy.zeros(256, numpy.uint8)
for chars, kind in ((b"01xzXZ", SCALAR), (b"bB", VECTOR), (b"#", MARK), (b"$", KEYWORD), (b"rR", REAL), (b"\n", EMPTY)):
    KINDS[list(chars)] = kind


def code_number(code):
    number = 0
    for place, char in enumerate(code.encode()):
        number += (char - 32) * 95 ** place
    return number


def read_numbers(buffer, starts, lengths):
    numbers = numpy.zeros(len(starts), numpy.int64)
    for place in range(int(lengths.max()) if len(lengths) else 0):
        inside = lengths > place
        digits = buffer[numpy.minimum(starts + place, len(buffer) - 1)].astype(numpy.int64) - 48
        numbers = numpy.where(inside, numbers * 10 + digits, numbers)
    return numbers


class Changes:
    """Value changes of one chunk of the VCD body, as net bits, values and times.
    Each bit's changes keep their order."""

    def __init__(self, reader, chunk):
        buffer = numpy.frombuffer(chunk, numpy.uint8)
        ends = numpy.flatnonzero(buffer == 10)
        starts = numpy.empty_like(ends)
        starts[0] = 0
        starts[1:] = ends[:-1] + 1
        kinds = KINDS[buffer[starts]]

        # Times
        marks = numpy.flatnonzero(kinds == MARK)
        mark_times = numpy.append(reader.time, read_numbers(buffer, starts[marks] + 1, ends[marks] - starts[marks] - 1))
        slots = numpy.cumsum(kinds == MARK)

        # Keywords, and the blocks after $dumpoff or $comment, whose values are not changes
        for line in numpy.flatnonzero(kinds == KEYWORD):
            words = chunk[starts[line]:ends[line]].decode(errors="replace").split()
            if reader.skipping is not None:
                if words[-1:] == ["$end"]:
                    kinds[reader.skipping:line + 1] = EMPTY
                    reader.skipping = None
                continue
            if words[0] == "$dumpoff":
                reader.dumpoff(int(mark_times[slots[line]]))
            if words[0] not in ("$dumpvars", "$dumpon", "$dumpall", "$end") and words[-1] != "$end":
                reader.skipping = line
        if reader.skipping is not None:
            kinds[reader.skipping:] = EMPTY
            reader.skipping = 0
        if len(marks):
            if reader.first_time is None:
                reader.first_time = int(mark_times[1])
            reader.time = int(mark_times[-1])
        if not kinds.all():
            line = int(numpy.flatnonzero(kinds == 0)[0])
            fail(f"cannot read '{chunk[starts[line]:ends[line]].decode(errors='replace')}'")

        # Scalars
        lines = numpy.flatnonzero(kinds == SCALAR)
        code_starts = starts[lines] + 1
        code_lengths = ends[lines] - code_starts
        if len(lines) and code_lengths.max() > CODE_DIGITS:
            fail(f"VCD codes longer than {CODE_DIGITS} characters")
        numbers = buffer[code_starts].astype(numpy.int32) - 32
        for place in range(1, CODE_DIGITS):
            digits = buffer[numpy.minimum(code_starts + place, len(buffer) - 1)].astype(numpy.int32) - 32
            numbers += numpy.where(code_lengths > place, digits * 95 ** place, 0)
        bits = [reader.table[numbers]]
        values = [buffer[starts[lines]] == ord("1")]
        times = [mark_times[slots[lines]]]

        # Vectors, which are few
        for line in numpy.flatnonzero(kinds == VECTOR):
            text, code = chunk[starts[line] + 1:ends[line]].split()
            vector = reader.vectors.get(code.decode())
            if vector is None:
                continue
            text = text.rjust(len(vector), b"0")[-len(vector):]
            bits.append(vector)
            values.append(numpy.frombuffer(text, numpy.uint8) == ord("1"))
            times.append(numpy.full(len(vector), mark_times[slots[line]]))

        bits = numpy.concatenate(bits)
        tracked = bits >= 0
        self.bits = bits[tracked]
        self.values = numpy.concatenate(values)[tracked].view(numpy.uint8)
        self.times = numpy.concatenate(times)[tracked]


class Reader:
    """Follows the value of every tracked net bit and counts toggles inside the windows."""

    def __init__(self, size, table, vectors, windows, on_window):
        self.size = size
        self.table = table
        self.vectors = vectors
        self.windows = windows
        self.on_window = on_window
        self.state = numpy.zeros(size, numpy.uint8)
        self.time = 0
        self.first_time = None
        self.skipping = None
        self.window = 0
        self.inside = False

    def dumpoff(self, time):
        if self.inside and time < self.windows[self.window][1]:
            fail(f"the dump stops at {time}, inside window {self.windows[self.window][2]}")

    def take(self, changes):
        low = -1
        while self.window < len(self.windows):
            start, end, _ = self.windows[self.window]
            if not self.inside:
                self.apply(changes, low, start, False)
                low = start
                if self.time <= start:
                    return
                if self.first_time is None or self.first_time > start:
                    fail(f"the VCD starts after window {self.windows[self.window][2]} starts")
                self.opening = self.state.copy()
                self.counts = numpy.zeros(self.size, numpy.int64)
                self.rises = numpy.zeros(self.size)
                self.falls = numpy.zeros(self.size)
                self.inside = True
            self.apply(changes, low, end, True)
            low = end
            if self.time <= end:
                return
            self.close()
        self.apply(changes, low, None, False)

    def close(self):
        start, end, path = self.windows[self.window]
        highs = (self.falls - self.rises - self.opening * float(start) + self.state * float(end)).astype(numpy.int64)
        self.on_window(path, self.counts, highs, end - start)
        self.inside = False
        self.window += 1

    def apply(self, changes, low, high, counting):
        """Takes the changes after time low up to high, and counts their toggles if asked."""
        chosen = changes.times > low
        if high is not None:
            chosen &= changes.times <= high
        bits = changes.bits[chosen]
        if len(bits) == 0:
            return
        # A stable sort by bit in two passes of 16 bits, which run as radix sorts
        order = numpy.argsort((bits & 0xFFFF).astype(numpy.uint16), kind="stable")
        order = order[numpy.argsort((bits[order] >> 16).astype(numpy.uint16), kind="stable")]
        bits = bits[order]
        values = changes.values[chosen][order]
        group_start = numpy.ones(len(bits), bool)
        group_start[1:] = bits[1:] != bits[:-1]
        group_end = numpy.ones(len(bits), bool)
        group_end[:-1] = group_start[1:]
        before = numpy.empty_like(values)
        before[1:] = values[:-1]
        before[group_start] = self.state[bits[group_start]]
        toggled = values != before
        if counting:
            times = changes.times[chosen][order][toggled].astype(float)
            toggled_bits = bits[toggled]
            rising = values[toggled] == 1
            self.counts += numpy.bincount(toggled_bits, minlength=self.size)
            self.rises += numpy.bincount(toggled_bits[rising], weights=times[rising], minlength=self.size)
            self.falls += numpy.bincount(toggled_bits[~rising], weights=times[~rising], minlength=self.size)
        self.state[bits[group_end]] = values[group_end]

    def finish(self):
        if self.inside and self.time >= self.windows[self.window][1]:
            self.close()
        if self.window < len(self.windows):
            fail(f"the VCD ends at {self.time} before window {self.windows[self.window][2]} ends")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Activity of every leaf pin in time windows of a VCD of netlist nets")
    parser.add_argument("--top", required=True, help="top module of the netlists")
    parser.add_argument("--scope", required=True, help="the top's scope in the VCD, such as msa_tb/dut")
    parser.add_argument("--netlist", action="append", required=True, help="a netlist, once for each file")
    parser.add_argument("vcd", help="the VCD, which may be a pipe")
    parser.add_argument("windows", nargs="+", metavar="START_NS END_NS OUT.saif")
    options = parser.parse_args()
    if len(options.windows) % 3:
        fail("each window needs a start, an end and a SAIF file")

    modules, ports = read_modules(options.netlist)
    if options.top not in modules:
        fail(f"no module {options.top} in the netlists")
    stream = sys.stdin.buffer if options.vcd == "-" else open(options.vcd, "rb")
    scopes, unit_ps = read_header(stream)
    instances, missing = leaf_pins(modules, ports, options.top, options.scope.strip("/"), scopes)

    windows = []
    for index in range(0, len(options.windows), 3):
        start, end, path = options.windows[index:index + 3]
        start_tick = round(float(start) * 1e3 / unit_ps)
        end_tick = round(float(end) * 1e3 / unit_ps)
        if end_tick <= start_tick or (windows and start_tick < windows[-1][1]):
            fail(f"window {path} is empty, or starts before the one ahead of it ends")
        windows.append((start_tick, end_tick, path))

    # One counter for each net bit that a pin reads
    bit_index = {}
    for _, _, pins in instances:
        for _, key in pins:
            bit_index.setdefault(key, len(bit_index))
    table = numpy.full(95 ** CODE_DIGITS, -1, numpy.int32)
    vectors = {}
    for (code, offset, width), bit in bit_index.items():
        if width == 1:
            if len(code) > CODE_DIGITS:
                fail(f"VCD codes longer than {CODE_DIGITS} characters")
            table[code_number(code)] = bit
        else:
            vectors.setdefault(code, numpy.full(width, -1, numpy.int32))[offset] = bit

    def on_window(path, counts, highs, duration):
        write_saif(path, instances, bit_index, counts, highs, unit_ps, duration)

    reader = Reader(len(bit_index), table, vectors, windows, on_window)
    rest = b""
    while True:
        block = stream.read(1 << 25)
        if not block:
            break
        block = rest + block
        cut = block.rfind(b"\n") + 1
        rest = block[cut:]
        if cut:
            reader.take(Changes(reader, block[:cut]))
    if rest.strip():
        reader.take(Changes(reader, rest + b"\n"))
    reader.finish()

    pins = sum(len(pins) for _, _, pins in instances)
    print(f"vcd_window: {len(windows)} windows, {pins} pins of {len(instances)} instances, "
          f"{missing} pins on nets that are not in the VCD")
    return 0


if __name__ == "__main__":
    sys.exit(main())
