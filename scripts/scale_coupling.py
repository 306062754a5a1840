#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^\*D_NET\s+(\S+)\s+(\S+)")


def scale(source, factor, target):
    scaled = 0
    net = None
    with open(source) as lines, open(target, "w") as out:
        for number, line in enumerate(lines, 1):
            if net is None:
                match = HEADER.match(line)
                if not match:
                    out.write(line)
                    continue
                net, total = match.group(1), float(match.group(2))
                added, body, in_cap = 0.0, [], False
                continue
            if line.startswith("*"):
                in_cap = line.strip() == "*CAP"
            elif in_cap:
                fields = line.split()
                if len(fields) == 4:
                    value = float(fields[3])
                    added += value * (factor - 1)
                    line = "%s %s %s %g\n" % (fields[0], fields[1], fields[2], value * factor)
                    scaled += 1
                elif len(fields) != 3 and fields:
                    raise ValueError("%s:%d: unparsed capacitance: %s" % (source, number, line.strip()))
            body.append(line)
            if line.strip() == "*END":
                out.write("*D_NET %s %g\n" % (net, total + added))
                out.writelines(body)
                net = None
    if net is not None:
        raise ValueError("%s ends inside net %s" % (source, net))
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("factor", type=float)
    parser.add_argument("target")
    args = parser.parse_args()
    try:
        scaled = scale(args.source, args.factor, args.target)
    except (OSError, ValueError) as error:
        print("scale_coupling: %s" % error, file=sys.stderr)
        return 1
    if scaled == 0:
        print("scale_coupling: no coupling capacitance in %s" % args.source, file=sys.stderr)
        return 1
    print("scale_coupling: %d coupling capacitances of %s scaled by %g" % (scaled, args.source, args.factor))
    return 0


if __name__ == "__main__":
    sys.exit(main())
