#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

TOKEN = re.compile(r'"[^"]*"|\S+')
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SECTIONS = {"COMPONENTS", "NETS", "SPECIALNETS", "VIAS"}


class DefError(Exception):
    pass


# DEF READING
class Def:
    """Lines of a DEF and the statements of the sections that are compared."""

    def __init__(self, path, lines=None):
        self.path = path
        if lines is None:
            with open(path) as handle:
                lines = handle.read().split("\n")
        self.lines = lines
        self.statements = {name: [] for name in SECTIONS}
        self.header = {}
        self._scan()

    def _scan(self):
        section = None
        start = None
        for number, line in enumerate(self.lines):
            tokens = TOKEN.findall(line)
            if not tokens:
                continue
            if start is None:
                if tokens[0] == "END" and len(tokens) > 1 and tokens[1] in SECTIONS:
                    section = None
                    continue
                if tokens[0] in SECTIONS and section is None:
                    section = tokens[0]
                    continue
                if section is None:
                    if tokens[0] in ("UNITS", "DIEAREA", "DESIGN"):
                        self.header[tokens[0]] = " ".join(tokens)
                    continue
                if tokens[0] != "-":
                    raise DefError(f"{self.path}:{number + 1}: expected a statement in {section}")
                start = number
            if ";" in tokens:
                if tokens.index(";") != len(tokens) - 1:
                    raise DefError(f"{self.path}:{number + 1}: more than one statement on a line")
                self.statements[section].append((start, number))
                start = None
        if start is not None or section is not None:
            raise DefError(f"{self.path}: ends inside a section or a statement")

    def text(self, span):
        return "\n".join(self.lines[span[0]:span[1] + 1])

    def named(self, section):
        result = {}
        for span in self.statements[section]:
            tokens = TOKEN.findall(self.text(span))
            result[tokens[1]] = span
        return result


# NET STATEMENTS
def split_net(tokens):
    """Connections and the '+' parts of a net statement, in order."""
    position = 2
    connections = []
    while tokens[position] == "(":
        close = tokens.index(")", position)
        connections.append(tuple(tokens[position + 1:position + 3]))
        position = close + 1
    parts = []
    for token in tokens[position:-1]:
        if token == "+":
            parts.append([])
        elif parts:
            parts[-1].append(token)
        else:
            raise DefError(f"net {tokens[1]}: unexpected {token!r}")
    return sorted(connections), parts


def wiring_paths(parts):
    """Each routed path as a string, with '*' coordinates written out."""
    paths = []
    for part in parts:
        if part[0] not in WIRING:
            continue
        path = None
        last = None
        index = 1
        while index < len(part):
            token = part[index]
            if token == "NEW" or path is None:
                if path is not None:
                    paths.append(" ".join(path))
                path = []
                last = None
                if token == "NEW":
                    index += 1
                    continue
            if token == "(":
                close = part.index(")", index)
                values = part[index + 1:close]
                if path and path[-1] == "RECT":
                    path.append("( " + " ".join(values) + " )")
                else:
                    if last is not None:
                        values = [last[k] if value == "*" and k < 2 else value for k, value in enumerate(values)]
                    last = values
                    path.append("( " + " ".join(values) + " )")
                index = close + 1
                continue
            path.append(token)
            index += 1
        if path is not None:
            paths.append(" ".join(path))
    return sorted(paths)


def digest(value):
    return hashlib.blake2b(repr(value).encode(), digest_size=16).hexdigest()


def net_table(design):
    """Name to (connection digest, wiring digest) for every regular and special net."""
    table = {}
    for span in design.statements["NETS"]:
        tokens = TOKEN.findall(design.text(span))
        connections, parts = split_net(tokens)
        table[tokens[1]] = (digest(connections), digest(wiring_paths(parts)))
    for span in design.statements["SPECIALNETS"]:
        tokens = TOKEN.findall(design.text(span))
        table["special " + tokens[1]] = (digest(tokens), digest(tokens))
    return table


def component_table(design):
    table = {}
    for span in design.statements["COMPONENTS"]:
        tokens = TOKEN.findall(design.text(span))
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                place = tuple(tokens[index + 2:index + 4] + [tokens[index + 5]])
        table[tokens[1]] = (tokens[2], place)
    return table


# SPLICE
def wiring_span(text):
    """Start and end offsets of the wiring parts in a net statement's text."""
    marks = [(match.start(), match.group(0)) for match in TOKEN.finditer(text)]
    starts = []
    for index, (offset, token) in enumerate(marks):
        if token in ("+", ";"):
            keyword = marks[index + 1][1] if token == "+" else ";"
            starts.append((offset, keyword))
    spans = []
    for index, (offset, keyword) in enumerate(starts):
        if keyword in WIRING:
            spans.append((offset, starts[index + 1][0]))
    return spans


def via_names(design):
    names = {}
    for span in design.statements["VIAS"]:
        tokens = TOKEN.findall(design.text(span))
        names[tokens[1]] = tokens
    return names


def splice(patched, routed, changed):
    patched_nets = patched.named("NETS")
    routed_nets = routed.named("NETS")
    patched_vias = via_names(patched)
    routed_vias = via_names(routed)
    replacements = {}
    for name in changed:
        if name not in patched_nets:
            raise DefError(f"changed net {name} is not in the NETS of {patched.path}")
        if name not in routed_nets:
            raise DefError(f"changed net {name} is not in the NETS of {routed.path}")
        old_text = patched.text(patched_nets[name])
        new_text = routed.text(routed_nets[name])
        old_tokens = TOKEN.findall(old_text)
        new_tokens = TOKEN.findall(new_text)
        if split_net(old_tokens)[0] != split_net(new_tokens)[0]:
            raise DefError(f"changed net {name} has other connections in {routed.path}")
        new_spans = wiring_span(new_text)
        if not new_spans and len(split_net(new_tokens)[0]) >= 2:
            raise DefError(f"changed net {name} has no wiring in {routed.path}")
        # A tie net whose every load the fix took keeps its driver alone.
        wiring = "\n".join(new_text[start:end].strip() for start, end in new_spans)
        for token in TOKEN.findall(wiring):
            if token in routed_vias and patched_vias.get(token) != routed_vias[token]:
                raise DefError(f"changed net {name} uses via {token}, which {patched.path} does not define alike")
        # Old wiring is cut out and the new goes where the first part of it stood.
        old_spans = wiring_span(old_text)
        cut = old_spans[0][0] if old_spans else old_text.rindex(";")
        pieces = []
        previous = 0
        for start, end in old_spans:
            pieces.append(old_text[previous:start])
            previous = end
        pieces.append(old_text[previous:])
        stripped = "".join(pieces)
        kept = stripped[:cut]
        rest = stripped[cut:]
        indent = " " * (len(kept) - len(kept.lstrip()) + 2)
        wiring = ("\n" + indent).join(line.strip() for line in wiring.split("\n") if line.strip())
        if wiring:
            replacements[patched_nets[name]] = kept.rstrip() + "\n" + indent + wiring + " " + rest.lstrip()
        else:
            replacements[patched_nets[name]] = kept.rstrip() + " " + rest.lstrip()
    lines = []
    skip_to = -1
    starts = {span[0]: span for span in replacements}
    for number, line in enumerate(patched.lines):
        if number <= skip_to:
            continue
        if number in starts:
            span = starts[number]
            lines.extend(replacements[span].split("\n"))
            skip_to = span[1]
            continue
        lines.append(line)
    return lines


# COMPARE
def compare(base, final, changed):
    failures = []
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        if base.header.get(key) != final.header.get(key):
            failures.append(f"{key} differs: {base.header.get(key)} / {final.header.get(key)}")

    base_nets = net_table(base)
    final_nets = net_table(final)
    connected = []
    rewired = []
    for name in sorted(set(base_nets) | set(final_nets)):
        before = base_nets.get(name)
        after = final_nets.get(name)
        if before is None or after is None:
            connected.append(name)
            rewired.append(name)
            if name not in changed:
                failures.append(f"net {name} is only in {base.path if after is None else final.path}")
            continue
        if before[0] != after[0]:
            connected.append(name)
            if name not in changed:
                failures.append(f"net {name} has other connections but is not listed")
        if before[1] != after[1]:
            rewired.append(name)
            if name not in changed:
                failures.append(f"held net {name} has other wiring")

    base_components = component_table(base)
    final_components = component_table(final)
    moved = sorted(name for name in set(base_components) | set(final_components)
                   if base_components.get(name) != final_components.get(name))
    for name in moved:
        failures.append(f"component {name}: {base_components.get(name)} / {final_components.get(name)}")
    return connected, rewired, moved, failures


def read_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.strip()
            if name and not name.startswith("#") and name not in names:
                names.append(name)
    if not names:
        raise DefError(f"{path} lists no net")
    return names


def main():
    parser = argparse.ArgumentParser(
        description="Splice the routed changed nets into the patched DEF and compare the result with the base.")
    parser.add_argument("patched", help="patched DEF, changed nets unrouted")
    parser.add_argument("routed", help="DEF of the scratch routing session")
    parser.add_argument("changed", help="changed nets, one name a line")
    parser.add_argument("--base", required=True, help="routed DEF before the fix")
    parser.add_argument("-o", "--output", required=True, help="final DEF, written only when the compare passes")
    args = parser.parse_args()

    try:
        changed = read_list(args.changed)
        patched = Def(args.patched)
        routed = Def(args.routed)
        lines = splice(patched, routed, changed)
        final = Def(args.output, lines)
        base = Def(args.base)
        connected, rewired, moved, failures = compare(base, final, set(changed))
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"meco_splice: ERROR {error}")
        return 2

    listed_unchanged = [name for name in changed if name not in connected]
    print(f"meco_splice: {len(changed)} listed nets spliced from {args.routed}")
    print(f"  nets changed               {len(connected)}")
    print(f"  nets whose wiring differs  {len(rewired)}")
    print(f"  components changed         {len(moved)}")
    if listed_unchanged:
        print(f"  listed nets whose connections did not change: {len(listed_unchanged)}")
    if failures:
        for failure in failures[:20]:
            print(f"  FAIL {failure}")
        if len(failures) > 20:
            print(f"  FAIL and {len(failures) - 20} more")
        print(f"meco_splice: FAIL, {len(failures)} differences outside the list, {args.output} not written")
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"meco_splice: PASS, wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
