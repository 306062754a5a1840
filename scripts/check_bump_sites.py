"""Compare the bump sites that the grid script wrote with those in a sign-off configuration."""
import re
import sys


def sources(text):
    found = {}
    for line in text.splitlines():
        match = re.match(r"\s*sources\.(\w+)\s*=\s*(\[.*\])\s*$", line)
        if match:
            found[match.group(1)] = re.findall(r'\["(\w+)", ([-\d.]+), ([-\d.]+)\]', match.group(2))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_bump_sites.py GENERATED.toml CONFIG.toml")
    with open(sys.argv[1]) as file:
        written = sources(file.read())
    with open(sys.argv[2]) as file:
        configured = sources(file.read())
    if not written:
        print(f"check-bump-sites: FAIL, no sources in {sys.argv[1]}")
        return 1
    failed = False
    for net in sorted(set(written) | set(configured)):
        if written.get(net) != configured.get(net):
            print(f"check-bump-sites {net}: FAIL, {len(configured.get(net, []))} sites in {sys.argv[2]} "
                  f"against {len(written.get(net, []))} written by the grid")
            failed = True
        else:
            print(f"check-bump-sites {net}: {len(written[net])} sites agree")
    print("check-bump-sites: FAIL" if failed else "check-bump-sites: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
