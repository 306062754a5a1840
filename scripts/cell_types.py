#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam", "defparam"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>[^\s\\A-Za-z_])
""", re.VERBOSE | re.DOTALL)

# Drive strength and kit suffix, as in BUFx6f_ASAP7_75t_R, NOR2x1p5_ASAP7_75t_L or ICGx8DC_ASAP7_75t_L
FAMILY = re.compile(r"^(.*?)x(p?\d+(?:p\d+)?)[A-Za-z]*(_ASAP7_75t_\w+)?$")
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV)")


# READERS
# Each gives (instance, master, {pin: net}). Backslashes are dropped from
# names, so that escaped Verilog names and DEF names compare equal.
def verilog_instances(path):
    tokens = []
    for match in TOKEN.finditer(Path(path).read_text()):
        if match.lastgroup in ("name", "escaped"):
            tokens.append(match.group().lstrip("\\"))
        elif match.lastgroup == "other":
            tokens.append(match.group())
    tokens = [";" if token == "endmodule" else token for token in tokens]

    index = 0
    while index < len(tokens):
        start = index
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        statement = tokens[start:index]
        index += 1
        if len(statement) < 2 or statement[0] in KEYWORDS:
            continue

        position = 1
        if statement[1] == "#":
            depth = 0
            position = 2
            while True:
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                position += 1
                if depth == 0:
                    break
        name = statement[position]

        pins = {}
        position += 1
        while position < len(statement):
            if statement[position] == "." and statement[position + 2] == "(":
                depth = 1
                end = position + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(statement[end], 0)
                    end += 1
                pins[statement[position + 1]] = "".join(statement[position + 3:end - 1])
                position = end
            else:
                position += 1
        yield name, statement[0], pins


def def_instances(path):
    masters = {}
    pins = defaultdict(dict)
    section = None
    net = None
    for line in open(path):
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        fields = line.replace("\\", "").split()
        if section == "COMPONENTS" and fields and fields[0] == "-":
            masters[fields[1]] = fields[2]
        elif section == "NETS" and fields:
            if fields[0] == "-":
                net = fields[1]
                fields = fields[2:]
            # Connections come first, and options and wires follow the first +
            for index, field in enumerate(fields):
                if field.startswith("+") or field == ";":
                    net = None
                    break
                if net and field == "(" and fields[index + 1] != "PIN":
                    pins[fields[index + 1]][fields[index + 2]] = net
    for name, master in masters.items():
        yield name, master, pins[name]


# Buffers and inverters fed from a net, through buffers and inverters
def tree_below(instances, net):
    loads = defaultdict(list)
    for name, master, pins in instances:
        if REPEATER.match(master) and "A" in pins:
            loads[pins["A"]].append(name)
    by_name = {name: pins for name, master, pins in instances}
    tree = set()
    pending = [net]
    while pending:
        for name in loads.get(pending.pop(), []):
            if name not in tree:
                tree.add(name)
                pending.append(by_name[name].get("Y"))
    return tree


def count(path, args):
    reader = def_instances if path.endswith(".def") else verilog_instances
    instances = list(reader(path))
    tree = tree_below(instances, args.tree) if args.tree else None
    counts = Counter()
    for name, master, pins in instances:
        if tree is not None and name not in tree:
            continue
        if not any(fnmatchcase(master, pattern) for pattern in args.cells):
            continue
        if any(fnmatchcase(master, pattern) for pattern in args.exclude_master):
            continue
        if any(fnmatchcase(name, pattern) for pattern in args.exclude_instance):
            continue
        if args.by == "family":
            match = FAMILY.match(master)
            master = match.group(1) if match else master
        counts[master] += 1
    return counts


# TABLE
def print_table(header, rows, totals):
    widths = [max(len(str(row[column])) for row in [header, totals] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    # A rule of = inside a reStructuredText simple table would end it
    total_rule = "  ".join("-" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(total_rule)
    print(line(totals))
    print(rule)


parser = argparse.ArgumentParser(description="Cell masters of one netlist, or of two and their difference. "
                                 "A .def file is read from its COMPONENTS and NETS sections.")
parser.add_argument("netlists", nargs="+", metavar="NETLIST")
parser.add_argument("--label", action="append", default=[], help="column name for each netlist, in order")
parser.add_argument("--cells", action="append", default=None,
                    help="masters that are counted at all (default *_ASAP7_75t_*, which leaves out the memories)")
parser.add_argument("--exclude-master", action="append", default=None,
                    help="master pattern left out (default FILLER*, TAPCELL*, DECAP*)")
parser.add_argument("--exclude-instance", action="append", default=None,
                    help="instance pattern left out (default spare_*; 'none' keeps every instance)")
parser.add_argument("--by", choices=("master", "family"), default="master",
                    help="family joins drive strengths and thresholds (BUFx2 and BUFx6f as BUF)")
parser.add_argument("--tree", metavar="NET", help="count only the buffers and inverters fed from NET")
parser.add_argument("--top", type=int, default=0, help="print only the first N rows")
args = parser.parse_args()

args.cells = args.cells or ["*_ASAP7_75t_*"]
args.exclude_master = args.exclude_master or ["FILLER*", "TAPCELL*", "DECAP*"]
args.exclude_instance = [pattern for pattern in (args.exclude_instance or ["spare_*"]) if pattern != "none"]
if len(args.netlists) > 2:
    sys.exit("cell_types: one or two netlists")
labels = args.label + [Path(path).name for path in args.netlists[len(args.label):]]
if len(labels) == 2 and labels[0] == labels[1]:
    labels = ["first", "second"]

tables = [count(path, args) for path in args.netlists]
masters = set().union(*tables)
if len(tables) == 1:
    header = [args.by, labels[0]]
    rows = [[master, tables[0][master]] for master in sorted(masters, key=lambda m: (-tables[0][m], m))]
    totals = ["total", sum(tables[0].values())]
else:
    before, after = tables
    header = [args.by, labels[0], labels[1], "difference"]
    rows = [[master, before[master], after[master], f"{after[master] - before[master]:+d}"]
            for master in sorted(masters, key=lambda m: (-abs(after[m] - before[m]), m))]
    totals = ["total", sum(before.values()), sum(after.values()),
              f"{sum(after.values()) - sum(before.values()):+d}"]
if args.top:
    rows = rows[:args.top]
print_table(header, rows, totals)
