#!/usr/bin/env python3
# Bench entries at several drive points and seeds

import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

NOTE = re.compile(r"^\[\d+\] note: (loop wait|wait loop) draw (\d+) count (\d+) threshold (\d+)$")


def moved_words(entry, offset=0, seed=None):
    words = []
    for word in shlex.split(entry):
        match = re.match(r"\+(seed|then_seed)=(\d+)$", word)
        if match and seed is not None and match.group(1) == "seed":
            word = f"+seed={seed}"
        elif match:
            word = f"+{match.group(1)}={int(match.group(2)) + offset}"
        words.append(word)
    return words


def run(bench, folder, words):
    name = ",".join(word[1:] for word in words)
    log = folder / f"run.{name}.log"
    with open(log, "w") as out:
        done = subprocess.run([str(bench), "+verilator+seed+1", *words], stdout=out, stderr=subprocess.STDOUT)
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    passed = done.returncode == 0 and verdicts[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in verdicts
    error = next((line for line in lines if "ERROR" in line), "" if passed else "no verdict")
    notes = {match.group(1): tuple(map(int, match.group(2, 3, 4))) for match in map(NOTE.match, lines) if match}
    return name, passed, error, notes, log


def main():
    parser = argparse.ArgumentParser(description="Run a design's bench entries at several drive points and seeds.")
    parser.add_argument("--design", required=True, help="design.json whose bench entries are run")
    parser.add_argument("--bench", required=True, help="the built bench program")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", default="8.138")
    parser.add_argument("--drives", default="1.0,5.0,5.79,7.0")
    parser.add_argument("--offsets", default="0,100,200,300", help="added to +seed and +then_seed")
    parser.add_argument("--branch-seeds", help="FIRST:LAST: the branch entry alone at these seeds, with its notes")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    bench = Path(options.bench)
    if not bench.exists():
        sys.exit(f"bench-matrix: FAIL, no bench program {bench}")
    entries = json.loads(Path(options.design).read_text())["bench"]["plusargs"]
    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)

    # Build the list of runs
    runs = []
    if options.branch_seeds:
        first, last = map(int, options.branch_seeds.split(":"))
        branch = [entry for entry in entries if "+test=branch " in entry + " "]
        if len(branch) != 1:
            sys.exit(f"bench-matrix: FAIL, {len(branch)} branch entries in {options.design}")
        for drive in options.drives.split(","):
            for seed in range(first, last + 1):
                runs.append((drive, seed, moved_words(branch[0], seed=seed)
                             + [f"+period_ns={options.period}", f"+drive_ns={drive}"]))
    else:
        for entry in entries:
            for drive in options.drives.split(","):
                for offset in map(int, options.offsets.split(",")):
                    runs.append((drive, offset, moved_words(entry, offset)
                                 + [f"+period_ns={options.period}", f"+drive_ns={drive}"]))
    print(f"bench-matrix: {len(runs)} runs of {bench} at {options.period} ns", flush=True)

    # Run them and count by drive point
    started = time.time()
    totals = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda job: (job, run(bench, folder, job[2])), runs))
    for (drive, key, _), (name, passed, error, notes, log) in results:
        count = totals.setdefault(drive, [0, 0])
        count[0] += passed
        count[1] += 1
        if not passed:
            failures.append(f"bench-matrix: FAIL {name}: {error} ({log})")
        if options.branch_seeds:
            loop = notes.get("loop wait")
            if loop is None:
                failures.append(f"bench-matrix: FAIL {name}: no loop wait note ({log})")
                continue
            print(f"bench-matrix: drive {drive} seed {key} loop wait draw {loop[0]} count {loop[1]} "
                  f"threshold {loop[2]} {'PASS' if passed else 'FAIL'}")
    for drive, (passed, total) in totals.items():
        print(f"bench-matrix: drive {drive} ns: {passed} of {total} passed")
    for line in failures:
        print(line)
    print(f"bench-matrix: {len(runs) - len(failures)} passed, {len(failures)} failed in {time.time() - started:.0f} s")
    return 1 if failures or not runs else 0


if __name__ == "__main__":
    sys.exit(main())
