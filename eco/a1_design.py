#!/usr/bin/env python3
"""Design file of revision A1, naming the patched copy of the sources"""

import argparse
import json
import sys
from pathlib import Path

# Sign-off takes twelve bench runs at most, so each A1 test runs after a short A0 test in one run
A1_RUNS = {"+test=conflicts +seed=2": "+then=a1_round +then_seed=13",
           "+test=branch +seed=4": "+then=a1_flags +then_seed=14"}
MOST_RUNS = 12
COPIED = ("rtl", "tb")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design file of revision A0")
    parser.add_argument("--src", default="build/a1/src", help="patched copy of rtl/ and tb/")
    parser.add_argument("--out", default="build/a1/design.json")
    options = parser.parse_args()

    design = json.loads(Path(options.design).read_text())
    src = options.src.rstrip("/")

    # Point the copied folders into the patched copy, leave the others
    def moved(path):
        inside = isinstance(path, str) and path.split("/")[0] in COPIED
        return f"{src}/{path}" if inside else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]

    # Append each A1 test to the A0 run that it follows
    hosts = [run for run in A1_RUNS if run not in bench["plusargs"]]
    if hosts:
        sys.exit(f"a1-design: no bench run {', '.join(hosts)} to take an A1 test")
    bench["plusargs"] = [f"{run} {A1_RUNS[run]}" if run in A1_RUNS else run for run in bench["plusargs"]]
    if len(bench["plusargs"]) > MOST_RUNS:
        sys.exit(f"a1-design: {len(bench['plusargs'])} bench runs, more than {MOST_RUNS}")

    # Check that every moved path exists
    named = design["files"] + design["inc"] + [design["model"]] + bench["files"] + bench["inc"] + bench["data"]
    missing = [path for path in named if path.startswith(src + "/") and not Path(path).exists()]
    if missing:
        sys.exit(f"a1-design: not in the patched copy: {', '.join(missing)}")

    generated = {"generated": f"by eco/a1_design.py from {options.design}, do not edit"}
    Path(options.out).write_text(json.dumps({**generated, **design}, indent=2) + "\n")
    print(f"a1-design: wrote {options.out} with {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
