#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--delta", required=True, help="delta netlist mapped onto the spare types")
parser.add_argument("--binding", required=True)
parser.add_argument("--netlist", required=True, help="netlist of the routed base")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base")
parser.add_argument("--spares", required=True, help="record of the spares at insertion")
parser.add_argument("--choices", help="gates held to a given spare: GATE SPARE per line")
parser.add_argument("--edits", required=True, help="odb edits, written")
parser.add_argument("--nets", required=True, help="nets that the fix changes, written")
parser.add_argument("--assignment", required=True, help="gate, spare and distance, written")
args = parser.parse_args()


def fail(text):
    sys.exit(f"meco-delta: {text}")


OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    cells = {}
    for match in instance.finditer(open(path).read()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (master, dict(connection.findall(body)))
    return cells


# BASE
base = read_netlist(args.netlist)
drivers = {}
loads = collections.defaultdict(list)
for name, (master, pins) in base.items():
    for pin, net in pins.items():
        if not net:
            continue
        if pin in OUTPUT_PINS:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))

scale = None
place = {}
inside = False
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
for line in open(args.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        scale = float(line.split()[3])
    if line.startswith("COMPONENTS"):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if inside:
        match = component.match(line)
        if match:
            place[match.group(1).replace("\\", "")] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
if not place:
    fail(f"no placed component in {args.def_file}")

spares = collections.defaultdict(list)
for line in open(args.spares):
    name, master = line.split()[:2]
    if "_tie_" not in name:
        spares[master].append(name)
for name in [name for names in spares.values() for name in names]:
    if name not in base:
        fail(f"spare {name} is not in the base netlist")

# BINDING
# PORT MODE INSTANCE PIN, where a range [a:b] in the port and in the instance
# name runs bit by bit side by side.
rng = re.compile(r"\[(\d+):(\d+)\]")


def expand(text):
    match = rng.search(text)
    if not match:
        return [text]
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return [text[:match.start()] + f"[{bit}]" + text[match.end():] for bit in range(high, low + step, step)]


bindings = []
for number, line in enumerate(open(args.binding), 1):
    line = line.split("#", 1)[0].strip()
    if not line:
        continue
    fields = line.split()
    if len(fields) != 4 or fields[1] not in ("net", "cut", "decode"):
        fail(f"{args.binding}:{number}: unparsed line")
    ports, instances = expand(fields[0]), expand(fields[2])
    if len(ports) != len(instances):
        fail(f"{args.binding}:{number}: {len(ports)} port bits against {len(instances)} instances")
    for port, inst in zip(ports, instances):
        if inst not in base or fields[3] not in base[inst][1]:
            fail(f"{args.binding}:{number}: no pin {inst}/{fields[3]} in the base")
        bindings.append((port, fields[1], inst, fields[3]))

# DELTA
delta = read_netlist(args.delta)
if re.search(r"^\s*assign\b", open(args.delta).read(), re.M):
    fail(f"{args.delta} holds an assign, which no spare can carry")
delta_ports = set()
for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", open(args.delta).read(), re.M):
    if match.group(2):
        high, low = map(int, re.findall(r"\d+", match.group(2)))
        delta_ports.update(f"{match.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    else:
        delta_ports.add(match.group(3))
bound = {port for port, *_ in bindings}
if delta_ports - bound:
    fail(f"ports without a binding: {', '.join(sorted(delta_ports - bound))}")
if bound - delta_ports:
    fail(f"bindings of no port: {', '.join(sorted(bound - delta_ports))}")

# The net of each delta port in the base, and the pins that outputs take over
port_net = {}
moved_pins = collections.defaultdict(list)
for port, mode, inst, pin in bindings:
    net = base[inst][1][pin]
    if mode == "net":
        port_net[port] = net
    elif mode == "cut":
        moved_pins[port].append((inst, pin))
    else:
        # Loads of the flop output in its own polarity, through buffers, that
        # are neither scan inputs nor in the flop's own data cone.
        own_data = set()
        frontier = [base[inst][1]["D"]]
        while frontier:
            net = frontier.pop()
            driver = drivers.get(net, (None, None))[0]
            if driver is None or driver in own_data or "CLK" in base[driver][1]:
                continue
            own_data.add(driver)
            frontier.extend(n for p, n in base[driver][1].items() if p not in OUTPUT_PINS and n)
        frontier = [base[inst][1][pin]]
        while frontier:
            net = frontier.pop()
            for load, load_pin in loads[net]:
                master = base[load][0]
                if master.startswith(("BUF", "HB")):
                    frontier.append(base[load][1]["Y"])
                elif load_pin == "SI" or load in own_data or master.startswith("INV"):
                    continue
                else:
                    moved_pins[port].append((load, load_pin))
        if not moved_pins[port]:
            fail(f"{port}: no decode load of {inst}/{pin}")

# ASSIGNMENT
# A line GATE SPARE holds a gate to a spare, and avoid SPARE keeps a spare
# out of the nearest choice.
choices = {}
avoided = set()
if args.choices:
    for number, line in enumerate(open(args.choices), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            fail(f"{args.choices}:{number}: unparsed line")
        if fields[0] == "avoid":
            avoided.add(fields[1])
        else:
            choices[fields[0]] = fields[1]

gates = {name: (master, pins) for name, (master, pins) in delta.items()}
output_net = {}
for name, (master, pins) in gates.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            output_net[name] = net
readers = collections.defaultdict(list)
for name, (master, pins) in gates.items():
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS:
            readers[net].append(name)


# A base net that buffers carry across the die has copies. A new gate takes
# the copy whose driver is nearest to it, as the 1.2 cells did, so that the
# flop on the far side gets no long branch of its own. Hold buffers that
# repair used as buffers count too: they slow only the way from a bank.
def copies(net):
    found = [net]
    for copy in found:
        for load, _ in loads[copy]:
            if base[load][0].startswith(("BUF", "HB")):
                found.append(base[load][1]["Y"])
    return found


# The point a gate is drawn to: the base pins that its output takes over,
# else the new gates that it feeds. Gates are placed from the outputs back,
# so the logic gathers at the registers that it feeds, and its inputs from the
# banks reach it on the wires that they already run toward the register core.
def reference(gate):
    net = output_net[gate]
    points = [place[c] for c, _ in moved_pins.get(net, []) if c in place]
    # A buffer or inverter of a base net goes beside that net's driver, so
    # that it drives the long way in place of a weak flop, and the base net
    # gains only a short branch.
    master, pins = gates[gate]
    inputs = [n for p, n in pins.items() if p not in OUTPUT_PINS]
    if not points and master.startswith(("BUF", "INV")) and inputs[0] in port_net:
        driver = drivers.get(port_net[inputs[0]], (None, None))[0]
        if driver in place:
            points = [place[driver]]
    if not points:
        points = [position[g] for g in readers[net] if g in position]
    if not points:
        fail(f"gate {gate} has no placed neighbour")
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def ready(gate):
    return all(g in position for g in readers[output_net[gate]])


held = set(choices.values())
used = set()
assignment = {}
position = {}
remaining = set(gates)
while remaining:
    waiting = sorted(g for g in remaining if ready(g))
    if not waiting:
        fail(f"the delta has a loop through {sorted(remaining)[0]}")
    for gate in waiting:
        master = gates[gate][0]
        if gate in choices:
            spare = choices[gate]
            if spare in used or spare not in spares[master]:
                fail(f"choice {spare} for {gate} is used or not a free {master}")
        else:
            # A spare that a choice holds for another gate is not free.
            free = [s for s in spares[master] if s not in used and s not in avoided and s not in held]
            if not free:
                fail(f"no free spare {master} left for {gate}")
            x, y = reference(gate)
            spare = min(free, key=lambda s: (abs(place[s][0] - x) + abs(place[s][1] - y), s))
        used.add(spare)
        assignment[gate] = spare
        position[gate] = place[spare]
        remaining.remove(gate)


# EDITS
changed = set()
tcl = ["set block [ord::get_db_block]",
       "proc base_net {name} {",
       "  set net [$::block findNet $name]",
       "  if {$net eq \"NULL\"} {",
       "    error \"meco: no net $name\"",
       "  }",
       "  return $net",
       "}",
       "proc new_net {name} {",
       "  set net [$::block findNet $name]",
       "  if {$net eq \"NULL\"} {",
       "    set net [odb::dbNet_create $::block $name]",
       "  }",
       "  return $net",
       "}",
       "proc eco_pin {inst pin} {",
       "  set found [$::block findInst $inst]",
       "  if {$found eq \"NULL\"} {",
       "    error \"meco: no instance $inst\"",
       "  }",
       "  return [$found findITerm $pin]",
       "}"]


def tcl_name(name):
    # The database escapes the brackets of a flat name that is no bus bit.
    if name.startswith("\\"):
        name = name[1:].replace("[", "\\[").replace("]", "\\]")
    elif "." in name:
        name = name.replace("[", "\\[").replace("]", "\\]")
    return "{" + name.strip() + "}"


def net_command(net):
    if net.startswith("meco_"):
        return f"[new_net {tcl_name(net)}]"
    return f"[base_net {tcl_name(net)}]"


def nearest_copy(net, point):
    # A hold buffer's copy counts 20 um farther, so that it serves only a
    # gate far from the others, where the delay does not matter.
    def distance(copy):
        driver = drivers.get(copy, (None, None))[0]
        if driver not in place:
            return math.inf
        penalty = 20.0 if base[driver][0].startswith("HB") else 0.0
        return abs(place[driver][0] - point[0]) + abs(place[driver][1] - point[1]) + penalty
    return min(copies(net), key=lambda copy: (distance(copy), copy))


def net_for(net, point=None):
    if net in port_net:
        if point is None:
            return port_net[net]
        return nearest_copy(port_net[net], point)
    return f"meco_{net.strip('_')}" if net not in delta_ports else f"meco_{re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_')}"


report = ["gate,type,spare,x_um,y_um,load_distance_um"]
for gate in sorted(assignment):
    master, pins = gates[gate]
    spare = assignment[gate]
    spare_pins = base[spare][1]
    for pin, net in sorted(pins.items()):
        if pin not in spare_pins and pin not in OUTPUT_PINS:
            fail(f"{gate}: pin {pin} not on {spare}")
        old = spare_pins.get(pin)
        if old:
            changed.add(old)
        target = net_for(net, place[spare] if pin not in OUTPUT_PINS else None)
        changed.add(target)
        tcl.append(f"[eco_pin {tcl_name(spare)} {pin}] disconnect")
        tcl.append(f"[eco_pin {tcl_name(spare)} {pin}] connect {net_command(target)}")
    # Manhattan distance to the farthest load of the gate's output
    net = output_net[gate]
    loads_at = [place[c] for c, _ in moved_pins.get(net, []) if c in place] + [position[g] for g in readers[net]]
    x, y = place[spare]
    distance = max((abs(px - x) + abs(py - y) for px, py in loads_at), default=0.0)
    report.append(f"{gate},{master},{spare},{x:.3f},{y:.3f},{distance:.1f}")

for port, pins in sorted(moved_pins.items()):
    target = net_for(port)
    for inst, pin in pins:
        changed.add(base[inst][1][pin])
        changed.add(target)
        tcl.append(f"[eco_pin {tcl_name(inst)} {pin}] disconnect")
        tcl.append(f"[eco_pin {tcl_name(inst)} {pin}] connect {net_command(target)}")

# Spares that the binding names (a flop of the fix), with the distance to
# the farthest new gate that reads or drives them
bound_spares = {}
all_spares = {name: master for master, names in spares.items() for name in names}
for port, mode, inst, pin in bindings:
    if inst in all_spares:
        bound_spares.setdefault(inst, []).append(port)
for inst, ports in sorted(bound_spares.items()):
    x, y = place[inst]
    readers_at = [position[g] for port in ports for g in readers.get(port, [])]
    readers_at += [position[g] for g in gates if output_net[g] in ports]
    distance = max((abs(px - x) + abs(py - y) for px, py in readers_at), default=0.0)
    report.append(f"{'+'.join(sorted(ports))},{all_spares[inst]},{inst},{x:.3f},{y:.3f},{distance:.1f}")

with open(args.edits, "w") as out:
    out.write("\n".join(tcl) + "\n")
# Net names as the database and DEF write them
with open(args.nets, "w") as out:
    out.write("\n".join(sorted(tcl_name(net)[1:-1] for net in changed)) + "\n")
with open(args.assignment, "w") as out:
    out.write("\n".join(report) + "\n")
types = collections.Counter(gates[g][0] for g in gates)
types.update(all_spares[inst] for inst in bound_spares)
print(f"meco-delta: {len(gates) + len(bound_spares)} cells on spares, {len(changed)} nets changed, "
      f"{sum(len(p) for p in moved_pins.values())} base pins moved")
for master, count in sorted(types.items()):
    print(f"meco-delta: {master} {count} used of {len(spares[master])}")
