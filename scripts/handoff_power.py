import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys


def fail(text):
    print(f"handoff-power: FAIL, {text}")
    sys.exit(1)


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git)"
    return head + (" with uncommitted changes" if changed else "")


def run_power(entry):
    run, path = entry.split("=", 1)
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, "rb") as channel:
        raw = channel.read()
    report = json.loads(raw)
    check = report.get("checks", {}).get("power")
    if check is None:
        fail(f"{path} has no power check")
    return run, path, hashlib.sha256(raw).hexdigest()[:12], report, check


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ratio", required=True)
    parser.add_argument("--ratio-copy", required=True)
    parser.add_argument("--block", required=True, help="RUN=report.json of the hardened block")
    parser.add_argument("--top", required=True, help="RUN=report.json of the top")
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # STANDARD CELLS, IDLE AND FULL LOAD
    if not os.path.isfile(args.ratio):
        fail(f"missing {args.ratio}: make check-power-ratio writes it from the final netlists")
    with open(args.ratio) as channel:
        ratio_text = channel.read().strip()
    idle = re.search(r"^idle\s+([0-9.]+)$", ratio_text, re.M)
    load = re.search(r"^load\s+([0-9.]+)$", ratio_text, re.M)
    share = re.search(r"^idle is ([0-9.]+)% of full load, limit ([0-9.]+)%$", ratio_text, re.M)
    verdict = re.search(r"^check-power-ratio: (PASS|FAIL)(.*)$", ratio_text, re.M)
    if not (idle and load and share and verdict):
        fail(f"{args.ratio} does not read as a power ratio report")
    if "without parasitics" in verdict.group(2):
        fail(f"{args.ratio} was taken without parasitics")
    shutil.copyfile(args.ratio, args.ratio_copy)

    lines = [
        "Standard-cell power of msa_top with its four slices, on the final netlists with parasitics",
        f"(make check-power-ratio, {args.ratio}), workload activity, TT corner alone (estimate)",
        f"  idle          {float(idle.group(1)):9.3f} mW",
        f"  full load     {float(load.group(1)):9.3f} mW",
        f"  idle share    {float(share.group(1)):9.1f} %   limit {share.group(2)} %, check-power-ratio: {verdict.group(1)}",
        "",
        "Power at full load with the memory allowances, from the sign-off power check",
    ]

    # SIGN-OFF FIGURES
    figures = {}
    for role, entry in (("block", args.block), ("top", args.top)):
        run, path, digest, report, check = run_power(entry)
        name = report.get("name")
        lines.append(f"  {name}: run {run} ({path}, sha256 {digest}), verdict {report.get('verdict')}, power check {check.get('status')}")
        values = {key: value["value"] for key, value in check.get("figures", {}).items()}
        if "power_mw" in values:
            figures[role] = values
            lines.append(f"    total {values['power_mw']:.2f} mW, macros {values.get('macro_power_mw', 0):.2f} mW, "
                         f"standard cells {values['power_mw'] - values.get('macro_power_mw', 0):.2f} mW, "
                         f"leakage {values.get('leakage_power_mw', 0):.2f} mW")
        else:
            for item in check.get("items", []):
                lines.append(f"    no figure: {item.get('text')}")
        for note in check.get("notes", []):
            lines.append(f"    note: {note}")

    # Sign-off counts every copy of a hardened block with its own run's power,
    # so the top's figure is the whole block's.
    if "top" in figures:
        lines.append(f"  whole block: {figures['top']['power_mw']:.2f} mW (estimate, TT with the memory allowances)")
    elif "block" in figures:
        lines.append(f"  whole block: not given, the top's power check has no figure. The {args.copies} slices "
                     f"alone draw {args.copies * figures['block']['power_mw']:.2f} mW.")
    else:
        lines.append("  whole block: not given, no power check has a figure")
    lines.append("")
    lines.append(f"Hand-off built at commit {commit()}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
