#!/usr/bin/env python3
"""Bench entries of one revision on its final netlist with delays"""

import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = "8.138"
HARNESS_TOPS = ("exu_gls_exempt", "exu_gls_resets", "exu_gls_x_monitor", "exu_gls_crossings")


def say(text):
    print(f"gls-bench: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def run_logged(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode


def prepare(options, out):
    """Exemption harness, reset tables and the drive point of this corner"""
    exempt = out / "exempt_harness.sv"
    if run_logged([sys.executable, "gls/exempt.py", options.netlist, "--check", "gls/exempt.txt", "--harness", str(exempt)],
                  out / "exempt.log"):
        fail(f"the exemption list does not fit {options.netlist}, see {out / 'exempt.log'}")
    if run_logged([sys.executable, "gls/resets.py", options.netlist, "--out", str(out / "tables")], out / "resets.log"):
        fail(f"the reset tables could not be written, see {out / 'resets.log'}")
    if options.drive:
        return options.drive
    done = subprocess.run([sys.executable, "gls/points.py", "--ports", options.ports], cwd=ROOT,
                          capture_output=True, text=True)
    (out / "points.log").write_text(done.stdout + done.stderr)
    if done.returncode:
        fail(f"no drive point for {options.ports}: {done.stderr.strip()}")
    drive = subprocess.run([sys.executable, "gls/points.py", "--ports", options.ports, "--drive"], cwd=ROOT,
                           capture_output=True, text=True, check=True).stdout.strip()
    return drive


def listed_misses(options):
    """Entries of this revision and corner that fail for a cause listed in the pending file"""
    pending = {line.split()[0] for line in Path(options.pending).read_text().splitlines() if line.strip()}
    misses = {}
    for line in Path(options.misses).read_text().splitlines():
        if line.startswith("#") or line.startswith("revision\t") or not line.strip():
            continue
        revision, corner, entry, key, pattern = line.split("\t")
        if revision != options.revision or corner != options.corner:
            continue
        if key not in pending:
            fail(f"{options.misses} names {key}, which {options.pending} does not list")
        misses[entry] = (key, re.compile(pattern))
    return misses


def matches_miss(out, name, miss):
    """Whether a failed entry failed exactly as its listed miss says"""
    key, pattern = miss
    judged = json.loads((out / name / "judge.json").read_text())
    errors = [line for line in (out / name / "sim.log").read_text(errors="replace").splitlines() if "ERROR:" in line]
    if judged["failures"] == ["bench verdict FAIL, not PASS"]:
        return bool(errors) and all(pattern.match(line) for line in errors)

    # A run whose bench passed and that only the judge failed must match in
    # every one of the judge's failures
    return (not errors and bool(judged["failures"]) and "bench verdict FAIL, not PASS" not in judged["failures"]
            and all(pattern.match(line) for line in judged["failures"]))


def plusarg(words, key):
    values = [word.split("=", 1)[1] for word in words if word.startswith(f"+{key}=")]
    return values[-1] if values else None


def entries(design_file):
    design = json.loads(Path(design_file).read_text())
    bench = design["bench"]
    runs = []
    for entry in bench["plusargs"]:
        words = shlex.split(entry)
        runs.append({"name": plusarg(words, "test"), "entry": plusarg(words, "test"), "words": words,
                     "seed": int(plusarg(words, "seed")), "then_seed": plusarg(words, "then_seed"), "extra": False})
    return bench, runs


def reseeded(run, offset):
    """The entry at its own seed plus an offset, and the test it chains at its then_seed plus the same"""
    seed = run["seed"] + offset
    then_seed = int(run["then_seed"] or run["seed"]) + offset
    words = [word for word in run["words"] if not word.startswith(("+seed=", "+then_seed="))]
    words += [f"+seed={seed}", f"+then_seed={then_seed}"]
    return {"name": f"{run['entry']}-seed{seed}", "entry": run["entry"], "words": words, "seed": seed,
            "then_seed": str(then_seed), "extra": True}


def run_entry(options, out, bench, name, words, drive):
    folder = out / name
    harness = [str(out / "exempt_harness.sv"), str(out / "tables/resets_monitor.sv"), "gls/x_monitor.sv",
               "gls/crossing_monitor.sv"]
    command = shlex.split(options.simulate) + [
        "--netlist", options.netlist, "--sdf", options.sdf, "--corner", options.corner, "--out", str(folder),
        "--cache", str(out / "cache"), "--top", bench["top"]]
    for top in HARNESS_TOPS:
        command += ["--top", top]
    for source in bench["files"] + harness:
        command += ["--source", source]
    for folder_name in bench["inc"]:
        command += ["--incdir", folder_name]
    command += ["--plusarg", " ".join(words + [f"+period_ns={PERIOD_NS}", f"+drive_ns={drive}"] + options.plusarg)]
    started = time.time()
    simulated = run_logged(command, out / f"{name}.sim.log")
    judged = run_logged([sys.executable, "gls/judge.py", str(folder), "--exempt", "gls/exempt.txt",
                         "--tables", str(out / "tables")], out / f"{name}.judge.log")
    seconds = time.time() - started
    lines = (out / f"{name}.judge.log").read_text(errors="replace").splitlines()
    verdict = [line.split(": ", 1)[1] for line in lines if line.startswith(("judge: GLS PASS", "judge: GLS FAIL"))]
    return name, simulated, judged, seconds, verdict[-1] if verdict else "no verdict from the judge"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--corner", required=True, choices=("slow", "fast"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True, help="SDF that the simulation reads")
    parser.add_argument("--ports", required=True, help="port windows written with the SDF")
    parser.add_argument("--design", required=True, help="design.json that lists the bench and its entries")
    parser.add_argument("--simulate", required=True, help="command of one annotated run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", action="append", default=[], help="entries to run (default: all)")
    parser.add_argument("--seed-offset", type=int, action="append", default=[],
                        help="run the entries again with this added to +seed and +then_seed, in place of their own seeds")
    parser.add_argument("--plusarg", action="append", default=[], help="further plusarg of every run")
    parser.add_argument("--drive", help="drive point in ns, in place of the one from the port budgets")
    parser.add_argument("--misses", default="gls/misses.tsv", help="entries that fail for a listed cause")
    parser.add_argument("--pending", default="tb/pending", help="the project's list of open items")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    drive = prepare(options, out)
    bench, runs = entries(options.design)
    unknown = sorted(set(options.only) - {run["entry"] for run in runs})
    if unknown:
        fail(f"{options.design} has no entry {', '.join(unknown)}")
    if options.only:
        runs = [run for run in runs if run["entry"] in options.only]
    if options.seed_offset:
        runs = [reseeded(run, offset) for offset in options.seed_offset for run in runs]
    if not runs:
        fail("no bench entries to run")
    say(f"{options.revision} at {options.corner}: {len(runs)} runs, core_clk {PERIOD_NS} ns, "
        f"drive and read point {drive} ns, {options.jobs} at a time")
    for run in runs:
        if run["extra"]:
            say(f"{run['name']}: {' '.join(run['words'])}")

    misses = listed_misses(options)
    failed = 0
    listed = []
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = [pool.submit(run_entry, options, out, bench, run["name"], run["words"], drive) for run in runs]
        for run, job in zip(runs, jobs):
            name, simulated, judged, seconds, verdict = job.result()
            passed = simulated == 0 and judged == 0
            result = "PASS" if passed else "FAIL"
            # A miss listed for one run holds for that run alone. A run at
            # another seed may pass where the entry's own seed shows the
            # entry's miss, but fails on any error other than the listed one.
            named = run["name"] in misses
            miss = misses.get(run["name"]) or misses.get(run["entry"])
            if miss and run["extra"] and not named and passed:
                result = f"PASS, listed miss {miss[0]} not shown at this seed"
            elif miss:
                if not passed and matches_miss(out, name, miss):
                    result = f"listed miss {miss[0]}"
                    listed.append(name)
                else:
                    result = f"FAIL, not as listed miss {miss[0]} says"
                    passed = False
            failed += not passed and name not in listed
            rows.append({"entry": run["entry"], "run": name, "seed": run["seed"], "then_seed": run["then_seed"],
                         "passed": passed, "result": result, "seconds": round(seconds, 1), "verdict": verdict})
            say(f"{options.revision} {options.corner} {name:12s} {result} in {seconds:5.1f} s  {verdict}")
    (out / "summary.json").write_text(json.dumps({"revision": options.revision, "corner": options.corner,
                                                  "drive_ns": drive, "runs": rows}, indent=2) + "\n")
    if failed:
        fail(f"{failed} of {len(runs)} runs of {options.revision} at {options.corner}")
    if listed:
        say(f"PASS, {len(runs) - len(listed)} runs of {options.revision} at {options.corner}, and "
            f"{', '.join(listed)} failed as their listed misses say")
        return
    say(f"PASS, {len(runs)} runs of {options.revision} at {options.corner}")


if __name__ == "__main__":
    main()
