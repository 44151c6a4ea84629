#!/usr/bin/env python3
"""Scan data checks left out for functional runs"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SCAN_FLOP = re.compile(r'\s*\(CELLTYPE "(sg13g2_sdf\w+)"\)')
CELL_START = re.compile(r"\s*\(CELL\b")
CHECK = re.compile(r"\s*\((SETUP|HOLD|SETUPHOLD) \((?:posedge|negedge) (\w+)\) ")

# Each scan flop carries a setup and a hold check for each edge of SCD
CHECKS_PER_FLOP = 4


def say(text):
    print(f"scan_data_sdf: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True, help="SDF that scan runs read")
    parser.add_argument("--out", required=True, help="SDF for runs with scan_en held at 0")
    options = parser.parse_args()

    source = Path(options.sdf)
    if not source.is_file():
        fail(f"no SDF {source}")
    lines = source.read_text().split("\n")

    # Drop the SCD checks of each scan flop, and count the other checks
    out = []
    flops = 0
    dropped = Counter()
    kept = Counter()
    scan_cell = False
    for line in lines:
        if CELL_START.match(line):
            scan_cell = False
        found = SCAN_FLOP.match(line)
        if found:
            scan_cell = True
            flops += 1
        check = CHECK.match(line) if scan_cell else None
        if check and check.group(2) == "SCD":
            dropped[check.group(1)] += 1
            continue
        if check:
            kept[check.group(2)] += 1
        out.append(line)

    # Every scan flop must have lost exactly its SCD checks
    total = sum(dropped.values())
    if not flops:
        fail(f"no scan flop in {source}")
    if total != flops * CHECKS_PER_FLOP:
        fail(f"{total} SCD checks on {flops} scan flops, expected {CHECKS_PER_FLOP} each")
    if kept["D"] < flops * CHECKS_PER_FLOP:
        fail(f"only {kept['D']} D checks kept on {flops} scan flops")

    Path(options.out).write_text("\n".join(out))
    say(f"{flops} scan flops, {total} SCD checks left out, "
        + ", ".join(f"{count} {pin} checks kept" for pin, count in sorted(kept.items())))
    say(f"PASS, wrote {options.out}")


if __name__ == "__main__":
    main()
