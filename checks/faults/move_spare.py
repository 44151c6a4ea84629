#!/usr/bin/env python3
"""Move one spare cell by a site, a deliberate test bug for the layout XOR"""

import argparse
import fnmatch
import sys
from pathlib import Path

import klayout.db as db

BOUNDARY = (189, 4)


def fail(text):
    sys.exit(f"move: {text}")


def find_component(def_path, pattern):
    """First placed component, by name, that matches the pattern"""
    if not def_path.is_file():
        fail(f"no DEF {def_path}")
    matches = []
    units = None
    in_components = False
    for line in def_path.open():
        words = line.replace("\\", "").split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["COMPONENTS"]:
            if units is None:
                fail(f"{def_path} gives no units before its components")
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[:1] == ["-"] and fnmatch.fnmatchcase(words[1], pattern):
            if "PLACED" not in words and "FIXED" not in words:
                fail(f"{words[1]} is not placed in {def_path}")
            index = words.index("PLACED" if "PLACED" in words else "FIXED")
            matches.append((words[1], words[2], int(words[index + 2]) / units, int(words[index + 3]) / units))
    if not matches:
        fail(f"no component matches {pattern} in {def_path}")
    return sorted(matches)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="merged GDS to copy")
    parser.add_argument("def_file", type=Path, help="DEF with the placement of the same layout")
    parser.add_argument("output", type=Path, help="GDS to write, which may be the source")
    parser.add_argument("--name", default="spare_grid_*_inv_*", help="pattern of the spare to move")
    parser.add_argument("--step", type=float, default=0.48, help="distance east in um")
    options = parser.parse_args()

    name, master, x, y = find_component(options.def_file, options.name)
    if not options.source.is_file():
        fail(f"no GDS {options.source}")
    layout = db.Layout()
    layout.read(str(options.source))
    top = layout.top_cell()
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        fail(f"{options.source} has no cell boundary layer {BOUNDARY[0]}/{BOUNDARY[1]}")

    # Find the placement whose cell boundary starts at the DEF location
    corner = db.DPoint(x, y).to_itype(layout.dbu)
    placed = [instance for instance in top.each_inst()
              if instance.cell.name == master and instance.bbox(boundary).p1 == corner]
    if len(placed) != 1:
        fail(f"{len(placed)} placements of {master} at ({x:g}, {y:g}) um in {options.source}")

    # Shift it east by the step
    step = round(options.step / layout.dbu)
    placed[0].transform(db.Trans(step, 0))
    options.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(options.output))
    print(f"move: {name} ({master}) moved {options.step:g} um east, wrote {options.output}")


if __name__ == "__main__":
    main()
