import hashlib
import json
import os
import sys

# Only the inputs that the views are made from are compared. The bench and
# the RTL of a sign-off run are not shipped.
SHIPPED_FROM = ("build/", "constraints/")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(out_path, entries):
    lines = []
    faults = []
    for entry in entries:
        run, report_path = entry.split("=", 1)
        if not os.path.isfile(report_path):
            faults.append(f"{run}: missing {report_path}")
            continue
        with open(report_path) as channel:
            report = json.load(channel)
        lines.append(f"{run}: {report_path}, {report.get('name')} {report.get('verdict')}")
        for path, recorded in sorted(report.get("inputs", {}).items()):
            if not path.startswith(SHIPPED_FROM):
                continue
            if not os.path.isfile(path):
                faults.append(f"{run}: {path} is gone")
            elif sha256(path) != recorded:
                faults.append(f"{run}: {path} differs from the file that the sign-off run read")
            else:
                lines.append(f"  {path} as read by the run")
    verdict = "FAIL" if faults else "PASS"
    text = "\n".join(lines + faults + [f"handoff-inputs: {verdict}"])
    with open(out_path, "w") as out:
        out.write(text + "\n")
    print(text)
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.stderr.write("usage: handoff_inputs.py OUT.txt RUN=report.json ..\n")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2:]))
