#!/usr/bin/env python3
"""Design file of revision A2, from the one that eco/a1_design.py writes for the A2 copy"""

import argparse
import importlib.util
import json
import sys
from pathlib import Path

# The A2 test follows a short ring test that has no second test yet
A2_RUNS = {"+test=reset_ring +seed=10": "+then=a2_status +then_seed=15"}
A2_TESTS = "exu_tb_a2_tests.svh"


def a1_design():
    spec = importlib.util.spec_from_file_location("a1_design", Path(__file__).with_name("a1_design.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="build/a2/design_a1_runs.json", help="design file with the A1 runs")
    parser.add_argument("--out", default="build/a2/design.json")
    options = parser.parse_args()

    design = json.loads(Path(options.design).read_text())
    design.pop("generated", None)
    bench = design["bench"]
    most_runs = a1_design().MOST_RUNS

    # Append the A2 test to its host run
    hosts = [run for run in A2_RUNS if run not in bench["plusargs"]]
    if hosts:
        sys.exit(f"a2-design: no bench run {', '.join(hosts)} without a second test to take the A2 test")
    bench["plusargs"] = [f"{run} {A2_RUNS[run]}" if run in A2_RUNS else run for run in bench["plusargs"]]
    if len(bench["plusargs"]) > most_runs:
        sys.exit(f"a2-design: {len(bench['plusargs'])} bench runs, more than {most_runs}")

    # Check every named path, and that an include folder holds the A2 tests
    named = design["files"] + design["inc"] + [design["model"], design["spec"]]
    named += bench["files"] + bench["inc"] + bench.get("data", [])
    missing = [path for path in named if not Path(path).exists()]
    if missing:
        sys.exit(f"a2-design: missing {', '.join(missing)}")
    if not any((Path(folder) / A2_TESTS).is_file() for folder in design["inc"] + bench["inc"]):
        sys.exit(f"a2-design: no include folder of the bench holds {A2_TESTS}")

    generated = {"generated": f"by eco/a2_design.py from {options.design}, do not edit"}
    Path(options.out).write_text(json.dumps({**generated, **design}, indent=2) + "\n")
    print(f"a2-design: wrote {options.out} with {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
