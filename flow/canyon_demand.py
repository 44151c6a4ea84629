#!/usr/bin/env python3
"""Canyon demand of a global route."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="floorplan log with the canyon boxes")
    parser.add_argument("--guide", required=True, help="route guide of the global route")
    args = parser.parse_args()

    # Read the canyons from the floorplan
    canyons = []
    with open(args.log) as log:
        for line in log:
            found = re.match(r"floorplan: canyon from ([\d.]+) ([\d.]+) to ([\d.]+) ([\d.]+) um", line)
            if found:
                canyons.append([float(value) for value in found.groups()])
    if len(canyons) != 2:
        sys.exit(f"canyon-demand: FAIL, found {len(canyons)} canyons in {args.log}")

    # Count the nets whose vertical guides cross each canyon's south and north ends
    crossing = {(side, end): set() for side in ("west", "east") for end in ("south", "north")}
    net = None
    boxes = 0
    with open(args.guide) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
                continue
            if len(fields) != 5:
                continue
            low_x, low_y, high_x, high_y = (int(value) / 1000.0 for value in fields[:4])
            layer = fields[4]
            if layer not in ("Metal2", "Metal4"):
                continue
            boxes += 1
            for side, (canyon_low_x, canyon_low_y, canyon_high_x, canyon_high_y) in zip(("west", "east"), canyons):
                if high_x <= canyon_low_x or low_x >= canyon_high_x:
                    continue
                for end, line_y in (("south", canyon_low_y), ("north", canyon_high_y)):
                    if low_y < line_y < high_y:
                        crossing[(side, end)].add(net)
    if boxes == 0:
        sys.exit(f"canyon-demand: FAIL, no Metal2 or Metal4 guide boxes in {args.guide}")
    empty = [f"{side} {end}" for (side, end), nets in crossing.items() if not nets]
    if empty:
        sys.exit(f"canyon-demand: FAIL, no net crosses the {', '.join(empty)} end, so the guide does not fit the floorplan")

    for (side, end), nets in sorted(crossing.items()):
        print(f"canyon-demand: {side} canyon, {end} end: {len(nets)} nets")


if __name__ == "__main__":
    main()
