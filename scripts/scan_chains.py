#!/usr/bin/env python3
"""Usage: scan_chains.py --top TOP --out DIR NETLIST.v [NETLIST.v ...]

Writes DIR/chains.txt and the shift bench DIR/scan_shift_tb.sv, or fails on a
broken chain. Modules that the netlists define are flattened, so a top is
traced through its slices when their netlists are given as well.
"""

import argparse
import re
import sys
from collections import defaultdict

# CELL ROLES
# name, cell pattern, input pin, output pin, inverting, shift stage
ROLES = [
    ("scan_flop", re.compile(r"^SDF[HL]x\w*_ASAP7_75t_"), "SI", "QN", True, True),
    ("latch", re.compile(r"^DHLx\w*_ASAP7_75t_|^DLLx\w*_ASAP7_75t_"), "D", "Q", False, False),
    ("buffer", re.compile(r"^(BUF|HB)\w*_ASAP7_75t_"), "A", "Y", False, False),
    ("inverter", re.compile(r"^INV\w*_ASAP7_75t_"), "A", "Y", True, False),
]
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class NetlistError(Exception):
    pass


# TOKENS
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment", "attribute", "directive"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", -1)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise NetlistError(f"{self.path}:{token[2]}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            raise NetlistError(f"{self.path}:{token[2]}: expected a name, found '{token[1]}'")
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            raise NetlistError(f"{self.path}:{token[2]}: expected a number, found '{token[1]}'")
        return int(token[1])

    def skip_balanced(self):
        depth = 0
        while True:
            token = self.take()
            if token[1] == "(":
                depth += 1
            elif token[1] == ")":
                depth -= 1
                if depth == 0:
                    return


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, net):
        if net not in self.ranges:
            return [net]
        msb, lsb = self.ranges[net]
        step = -1 if msb >= lsb else 1
        return [f"{net}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", text)
    if not match:
        value = int(text)
        return [f"'{b}" for b in format(value, "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = (["0"] * width + bits)[-width:]
    return [f"'{b}" for b in bits]


def parse_expression(parser, module):
    """Bits of an expression, most significant first. Constants start with a quote."""
    token = parser.peek()
    if token[1] == "{":
        parser.take("{")
        if parser.peek()[0] == "number" and parser.peek(1)[1] == "{":
            count = parser.integer()
            parser.take("{")
            inner = []
            while True:
                inner += parse_expression(parser, module)
                if parser.peek()[1] == ",":
                    parser.take(",")
                    continue
                break
            parser.take("}")
            parser.take("}")
            return inner * count
        bits = []
        while True:
            bits += parse_expression(parser, module)
            if parser.peek()[1] == ",":
                parser.take(",")
                continue
            break
        parser.take("}")
        return bits
    if token[0] == "number":
        parser.take()
        return constant_bits(token[1])
    net = parser.name()
    if parser.peek()[1] == "[":
        parser.take("[")
        high = parser.integer()
        if parser.peek()[1] == ":":
            parser.take(":")
            low = parser.integer()
            parser.take("]")
            step = -1 if high >= low else 1
            return [f"{net}[{i}]" for i in range(high, low + step, step)]
        parser.take("]")
        return [f"{net}[{high}]"]
    return module.bits(net)


def parse_declaration(parser, module, kind):
    bus = None
    while parser.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
        parser.take()
    if parser.peek()[1] == "[":
        parser.take("[")
        msb = parser.integer()
        parser.take(":")
        lsb = parser.integer()
        parser.take("]")
        bus = (msb, lsb)
    names = []
    while True:
        name = parser.name()
        names.append(name)
        if bus:
            module.ranges[name] = bus
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind
        if parser.peek()[1] == "=" and kind == "wire":
            parser.take("=")
            right = parse_expression(parser, module)
            module.assigns.append((module.bits(name), right))
        if parser.peek()[1] == ",":
            # An ANSI port list continues with the next direction keyword.
            if parser.peek(1)[1] in ("input", "output", "inout"):
                return names
            parser.take(",")
            continue
        return names


def parse_module(parser):
    module = Module(parser.name())
    if parser.peek()[1] == "#":
        parser.take("#")
        parser.skip_balanced()
    parser.take("(")
    while parser.peek()[1] != ")":
        keyword = parser.peek()[1]
        if keyword in ("input", "output", "inout"):
            parser.take()
            module.port_order += parse_declaration(parser, module, keyword)
        else:
            module.port_order.append(parser.name())
        if parser.peek()[1] == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")

    while True:
        token = parser.peek()
        keyword = token[1]
        if keyword == "endmodule":
            parser.take()
            return module
        if keyword in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
            parser.take()
            parse_declaration(parser, module, keyword)
            parser.take(";")
        elif keyword == "assign":
            parser.take()
            while True:
                left = parse_expression(parser, module)
                parser.take("=")
                right = parse_expression(parser, module)
                if len(left) != len(right):
                    right = (["'0"] * len(left) + right)[-len(left):]
                module.assigns.append((left, right))
                if parser.peek()[1] == ",":
                    parser.take(",")
                    continue
                break
            parser.take(";")
        elif token[0] == "name":
            cell = parser.name()
            if parser.peek()[1] == "#":
                parser.take("#")
                parser.skip_balanced()
            instance = parser.name()
            parser.take("(")
            pins = {}
            position = 0
            while parser.peek()[1] != ")":
                if parser.peek()[1] == ".":
                    parser.take(".")
                    pin = parser.name()
                    parser.take("(")
                    bits = [] if parser.peek()[1] == ")" else parse_expression(parser, module)
                    parser.take(")")
                    pins[pin] = bits
                else:
                    pins[position] = parse_expression(parser, module)
                position += 1
                if parser.peek()[1] == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            module.instances.append((cell, instance, pins, token[2]))
        else:
            raise NetlistError(f"{parser.path}:{token[2]}: cannot read '{keyword}' in module {module.name}")


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        parser = Parser(tokenize(text, path), path)
        while parser.peek()[0] != "end":
            token = parser.take()
            if token[1] == "module":
                module = parse_module(parser)
                modules[module.name] = module
            elif token[1] in ("timescale", "celldefine", "endcelldefine"):
                continue
            else:
                raise NetlistError(f"{path}:{token[2]}: cannot read '{token[1]}' outside a module")
    return modules


# FLATTENING
class Design:
    def __init__(self):
        self.parent = []
        self.names = []
        self.leaves = []          # (path, cell, {pin: [node, ...]})
        self.boxes = []           # instances of modules that no netlist defines and no kit holds

    def node(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def flatten(modules, top):
    design = Design()
    stack = [(modules[top], "", None)]
    top_ports = {}
    while stack:
        module, prefix, binding = stack.pop()
        local = {}

        def lookup(bit):
            if bit.startswith("'"):
                return design.node(bit)
            if bit not in local:
                local[bit] = design.node(prefix + bit)
            return local[bit]

        if binding is None:
            for port in module.port_order:
                for bit in module.bits(port):
                    top_ports[bit] = lookup(bit)
        else:
            for bit, node in binding.items():
                local[bit] = node
        for left, right in module.assigns:
            for a, b in zip(left, right):
                if not b.startswith("'"):
                    design.union(lookup(a), lookup(b))
        for cell, instance, pins, line in module.instances:
            path = prefix + instance
            if cell in modules:
                child = modules[cell]
                child_binding = {}
                for pin, bits in pins.items():
                    if isinstance(pin, int):
                        pin = child.port_order[pin]
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise NetlistError(f"{path}: pin {pin} has {len(bits)} bits for {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        if not bit.startswith("'"):
                            child_binding[port_bit] = lookup(bit)
                stack.append((child, path + "/", child_binding))
            else:
                if not KIT_CELL.search(cell):
                    design.boxes.append((path, cell))
                leaf_pins = {}
                for pin, bits in pins.items():
                    leaf_pins[pin] = [None if bit.startswith("'") else lookup(bit) for bit in bits]
                design.leaves.append((path, cell, leaf_pins))
    return design, top_ports


# TRACING
def role_of(cell):
    for role in ROLES:
        if role[1].match(cell):
            return role
    return None


def trace(design, top_ports, chains, scan_in, scan_out):
    loads = defaultdict(list)       # root -> [(leaf index, pin)]
    drivers = {}                    # root of an output net -> leaf index
    for index, (path, cell, pins) in enumerate(design.leaves):
        role = role_of(cell)
        for pin, nodes in pins.items():
            for node in nodes:
                if node is None:
                    continue
                root = design.find(node)
                loads[root].append((index, pin))
                if role and pin == role[3]:
                    drivers[root] = index
    port_of = {}
    for bit, node in top_ports.items():
        port_of.setdefault(design.find(node), []).append(bit)

    def endpoints(root, inversions, depth, seen):
        """Scan stages and scan outputs reachable from a net through buffers and inverters."""
        found = []
        for bit in port_of.get(root, []):
            if bit.startswith(scan_out + "["):
                found.append(("port", bit, inversions, []))
        for index, pin in loads[root]:
            path, cell, pins = design.leaves[index]
            role = role_of(cell)
            if not role or pin != role[2]:
                continue
            if role[0] in ("scan_flop", "latch"):
                found.append(("cell", index, inversions, []))
            elif depth < 64 and index not in seen:
                output = pins.get(role[3], [])
                if len(output) == 1 and output[0] is not None:
                    seen.add(index)
                    for kind, target, parity, through in endpoints(design.find(output[0]),
                                                                   inversions + role[4], depth + 1, seen):
                        found.append((kind, target, parity, [index] + through))
        return found

    results = []
    errors = []
    on_chain = set()
    for chain in range(chains):
        start = top_ports.get(f"{scan_in}[{chain}]")
        if start is None:
            errors.append(f"no port {scan_in}[{chain}]")
            results.append(None)
            continue
        root = design.find(start)
        stages = []
        elements = []
        inversions = 0
        while True:
            found = endpoints(root, 0, 0, set())
            if not found:
                last = design.leaves[elements[-1]][0] if elements else f"{scan_in}[{chain}]"
                errors.append(f"chain {chain} stops after {len(stages)} flops, at {last}")
                results.append(None)
                break
            if len(found) > 1:
                names = [design.leaves[t][0] if k == "cell" else t for k, t, _, _ in found]
                errors.append(f"chain {chain} forks after {len(stages)} flops into {', '.join(names[:4])}")
                results.append(None)
                break
            kind, target, parity, through = found[0]
            inversions += parity
            elements += through
            if kind == "port":
                if target != f"{scan_out}[{chain}]":
                    errors.append(f"chain {chain} ends at {target}")
                    results.append(None)
                else:
                    results.append((stages, elements, inversions % 2))
                break
            if target in on_chain:
                errors.append(f"chain {chain} reaches {design.leaves[target][0]} a second time")
                results.append(None)
                break
            on_chain.add(target)
            elements.append(target)
            path, cell, pins = design.leaves[target]
            role = role_of(cell)
            if role[5]:
                stages.append(target)
            inversions += role[4]
            output = pins.get(role[3], [])
            if len(output) != 1 or output[0] is None:
                errors.append(f"chain {chain}: {path} has no {role[3]} connection")
                results.append(None)
                break
            root = design.find(output[0])

    # Flops off every chain
    off_chain = [path for index, (path, cell, pins) in enumerate(design.leaves)
                 if role_of(cell) and role_of(cell)[0] == "scan_flop" and index not in on_chain]
    plain = [path for path, cell, pins in design.leaves
             if PLAIN_FLOP.match(cell) and not (role_of(cell) and role_of(cell)[0] == "scan_flop")]
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    if plain:
        errors.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    return results, errors


# BENCH
def write_bench(path, top, module, results, args):
    width = {port: len(module.bits(port)) for port in module.port_order}
    lengths = [len(result[0]) for result in results]
    inverted = [result[2] for result in results]
    held = dict(item.split("=", 1) for item in args.hold)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam real PERIOD_NS = {args.period_ns};")
    lines.append(f"  localparam int  CHAINS = {args.chains};")
    lines.append(f"  localparam int  EXTRA = {args.extra};")
    lines.append("  localparam int  LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};")
    lines.append("  localparam bit  INVERTED [CHAINS] = '{" + ", ".join(map(str, inverted)) + "};")
    lines.append(f"  localparam int  CYCLES = {max(lengths) + args.extra};")
    lines += ["", "  // CLOCK AND PORTS", "  logic clock = 1'b0;",
              "  always #(PERIOD_NS / 2) clock = ~clock;", ""]
    connections = []
    for port in module.port_order:
        direction = module.directions.get(port)
        range_text = f"[{width[port] - 1}:0] " if port in module.ranges else ""
        if direction == "output" or direction == "inout":
            lines.append(f"  wire  {range_text}{port};")
        elif port in args.clock:
            lines.append(f"  wire  {port} = clock;")
        elif port == args.scan_in:
            lines.append(f"  logic {range_text}{port} = '0;")
        elif port == args.scan_enable:
            lines.append(f"  wire  {port} = 1'b1;")
        else:
            value = held.get(port, "0")
            lines.append(f"  wire  {range_text}{port} = {{{width[port]}{{1'b{value}}}}};")
        connections.append(f"    .{port}({port})")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("""
  // PATTERN
  // Each chain gets its own pseudo-random sequence, driven on the falling edge.
  bit [15:0] lfsr [CHAINS];
  bit        sent [CHAINS][CYCLES];
  int        first_known [CHAINS];
  int        matched [CHAINS];
  int        failures = 0;
  int        edges = 0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 16'hace1 ^ (16'(i) << 4) ^ 16'(i);
      first_known[i] = -1;
      matched[i] = 0;
    end
    for (int i = 0; i < CHAINS; i++) begin
      sent[i][0] = lfsr[i][0];
      """ + args.scan_in + """[i] = lfsr[i][0];
    end
  end

  // CHECKS
  // After k rising edges a chain of L flops shows the bit sent before edge k - L + 1.
  always @(negedge clock) begin
    for (int i = 0; i < CHAINS; i++) begin
      automatic logic seen = """ + args.scan_out + """[i];
      if (first_known[i] < 0 && !$isunknown(seen))
        first_known[i] = edges;
      if (edges >= LENGTH[i] && edges < CYCLES) begin
        if (seen === (sent[i][edges - LENGTH[i]] ^ INVERTED[i]))
          matched[i]++;
        else begin
          failures++;
          if (failures <= 20)
            $error("SCAN chain %0d: %b after %0d shifts, %b expected", i, seen, edges,
                   sent[i][edges - LENGTH[i]] ^ INVERTED[i]);
        end
      end
    end
    if (edges < CYCLES)
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] = {lfsr[i][14:0], lfsr[i][15] ^ lfsr[i][13] ^ lfsr[i][12] ^ lfsr[i][10]};
        sent[i][edges] = lfsr[i][0];
        """ + args.scan_in + """[i] = lfsr[i][0];
      end
  end

  always @(posedge clock)
    edges++;

  // RESULT
  // Flops start unknown, so the first known output shows the length as simulated.
  initial begin
    wait (edges == CYCLES);
    @(negedge clock);
    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN chain %0d: %0d flops traced, known after %0d shifts, %0d of %0d bits matched",
               i, LENGTH[i], first_known[i], matched[i], CYCLES - LENGTH[i]);
      if (first_known[i] != LENGTH[i]) begin
        failures++;
        $error("SCAN chain %0d: output known after %0d shifts, %0d expected", i, first_known[i], LENGTH[i]);
      end
      if (matched[i] != CYCLES - LENGTH[i])
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL, %0d failures", failures);
    $finish;
  end

endmodule""")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write a shift bench.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 for other inputs")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--extra", type=int, default=100, help="bits checked beyond the longest chain")
    args = parser.parse_args()
    if not args.clock:
        args.clock = ["core_clk", "reg_clk"]

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        design, top_ports = flatten(modules, args.top)
    except (NetlistError, OSError) as error:
        print(f"check-scan: FAIL, {error}")
        return 1
    for port in [args.scan_enable] + [p for p in args.clock if p in modules[args.top].port_order]:
        if port not in modules[args.top].port_order:
            print(f"check-scan: FAIL, {args.top} has no port {port}")
            return 1
    args.clock = [p for p in args.clock if p in modules[args.top].port_order]
    if not args.clock:
        print("check-scan: FAIL, no clock port found")
        return 1

    results, errors = trace(design, top_ports, args.chains, args.scan_in, args.scan_out)
    cells = len(design.leaves)
    boxes = sorted({cell for path, cell in design.boxes})
    print(f"scan: {cells} cells flattened from {args.top}; other cells: {', '.join(boxes) or 'none'}")

    with open(f"{args.out}/chains.txt", "w") as handle:
        for chain, result in enumerate(results):
            if result is None:
                handle.write(f"chain {chain}: broken\n")
                continue
            stages, elements, inverted = result
            handle.write(f"chain {chain}: {len(stages)} flops, {len(elements)} cells, "
                         f"{'inverting' if inverted else 'not inverting'}\n")
            for index in elements:
                path, cell, pins = design.leaves[index]
                handle.write(f"  {path} {cell}\n")
    for chain, result in enumerate(results):
        if result:
            print(f"scan: chain {chain} has {len(result[0])} flops and "
                  f"{'inverts' if result[2] else 'does not invert'}")
    for error in errors:
        print(f"scan: {error}")
    if errors:
        print(f"check-scan: FAIL, {len(errors)} faults in the chains")
        return 1
    write_bench(f"{args.out}/scan_shift_tb.sv", args.top, modules[args.top], results, args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
