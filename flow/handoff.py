#!/usr/bin/env python3
"""Hand-off folder of one revision."""

import argparse
import datetime
import hashlib
import json
import os
import shutil
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
VERDICTS = ("PASS", "OPEN")


def fail(message):
    print(f"handoff: FAIL, {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sources(args):
    """Return {hand-off name: source path} for the revision."""
    flow = args.flow_dir
    files = {
        "exu.gds": f"{flow}/final.gds",
        "exu.v": f"{flow}/final.v",
        "exu_nominal.spef": f"{flow}/final.spef",
        "exu.lef": f"{flow}/exu.lef",
        "signoff_report.json": f"{args.signoff_dir}/report.json",
        "spare_cells.csv": args.spare_map,
    }
    for corner in CORNERS:
        files[f"exu_{corner}.lib"] = f"{flow}/exu_{corner}.lib"
    for extra in args.extra:
        files[os.path.basename(extra)] = extra
    return files


def check_inputs(args):
    files = sources(args)
    signed_def = f"{args.flow_dir}/final.def"
    needed = list(files.values()) + [signed_def]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"handoff: missing {path}")
        fail(f"{len(missing)} input(s) of revision {args.revision} are missing")

    # Hand off only the layout that was signed off
    report = json.load(open(files["signoff_report.json"]))
    verdict = report.get("verdict")
    if verdict not in VERDICTS:
        if not args.unsigned:
            fail(f"{files['signoff_report.json']} has the verdict {verdict}, not {' or '.join(VERDICTS)}")
        print(f"handoff: revision {args.revision} is NOT SIGNED OFF (verdict {verdict}), handed off as the best routed database")
    inputs = report.get("inputs", {})
    for path in (signed_def, files["exu.gds"]):
        if path not in inputs:
            fail(f"the sign-off in {args.signoff_dir} did not read {path}")
        if inputs[path] != sha256(path):
            fail(f"{path} is not the file that the sign-off in {args.signoff_dir} read")
        print(f"handoff: {path} is the one signed off ({verdict})")

    # Every view must be at least as new as the signed-off DEF
    def_time = os.path.getmtime(signed_def)
    layout = [path for name, path in files.items() if path.startswith(args.flow_dir + "/")]
    stale = [path for path in layout if os.path.getmtime(path) < def_time]
    if stale:
        fail(f"older than {signed_def}: {', '.join(stale)}")
    print(f"handoff: {len(files)} inputs of revision {args.revision} present")
    return files, report


def written_at(signoff_dir):
    stamp = os.path.getmtime(os.path.join(signoff_dir, "report.json"))
    return datetime.datetime.fromtimestamp(stamp, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def summary_text(report, signoff_dir):
    checks = report.get("checks", {})
    lines = [
        f"Sign-off of {report.get('name')} (top {report.get('top')}), signoff {report.get('version')}",
        f"Report: {signoff_dir}/report.json, handed off as signoff_report.json",
        f"Run: {'release run (--release)' if report.get('release') is True else 'not a release run'}, "
        f"report written {written_at(signoff_dir)}, sha256 {sha256(os.path.join(signoff_dir, 'report.json'))}",
        f"Verdict: {report.get('verdict')}" + ("" if report.get("verdict") in VERDICTS else ", NOT SIGNED OFF"),
        f"Not run: {', '.join(report.get('not_run', [])) or 'none'}",
        "",
    ]
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = check.get("status", "?").upper()
        count = f"{passed} of {len(items)} items passed" if items else ""
        lines.append(f"{status:<6} {name:<12} {count}".rstrip())
        for item in items:
            if item.get("status") not in ("pass", "n/a"):
                lines.append(f"       {item.get('status')}: {item.get('name')}: {item.get('text')}")
        for note in check.get("notes", []):
            lines.append(f"       note: {note}")
    lines.append("")
    lines.append("Figures:")
    for name, value in sorted(report.get("figures", {}).items()):
        lines.append(f"  {name} = {value:.6g}" if isinstance(value, float) else f"  {name} = {value}")
    return "\n".join(lines) + "\n"


def package(args, files, report):
    os.makedirs(args.stage, exist_ok=True)
    for name, path in sorted(files.items()):
        shutil.copyfile(path, os.path.join(args.stage, name))
        print(f"handoff: {name} from {path}")
    with open(os.path.join(args.stage, "signoff_summary.txt"), "w") as summary:
        summary.write(summary_text(report, args.signoff_dir))

    # List every file with its size and digest
    names = sorted(name for name in os.listdir(args.stage) if name != "MANIFEST")
    with open(os.path.join(args.stage, "MANIFEST"), "w") as manifest:
        manifest.write(f"# Hand-off of exu revision {args.revision}, generated by flow/handoff.py (make handoff)\n")
        manifest.write("# sha256, size in bytes, file\n")
        for name in names:
            path = os.path.join(args.stage, name)
            manifest.write(f"{sha256(path)}  {os.path.getsize(path):>10}  {name}\n")
    print(f"handoff: MANIFEST lists {len(names)} files")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--spare-map", required=True)
    parser.add_argument("--extra", action="append", default=[], help="another file of this revision")
    parser.add_argument("--stage", help="folder to fill; without it only the inputs are checked")
    parser.add_argument("--unsigned", action="store_true",
                        help="hand off a layout whose sign-off failed, marked as not signed off")
    args = parser.parse_args()

    files, report = check_inputs(args)
    if args.stage:
        package(args, files, report)


if __name__ == "__main__":
    main()
