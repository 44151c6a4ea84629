# Density fill

import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

# Given by -rd: gds_in, gds_out and config (the flow's config.tcl)


# Stop with a message and a failing exit code, which KLayout gives only for a number
def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


# Check the arguments
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
for name in ("gds_in", "gds_out", "config"):
    if name not in globals():
        fail(f"missing -rd {name}")
for path in (gds_in, config, os.path.join(platform_dir, "sg13g2.lyp")):
    if not os.path.isfile(path):
        fail(f"missing {path}")

# Take the keep-out and its halo from the floorplan settings
settings = {}
with open(config) as stream:
    for line in stream:
        match = re.match(r"\s*set\s+(keepout_size|macro_halo)\s+([0-9.]+)", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
if set(settings) != {"keepout_size", "macro_halo"}:
    fail(f"no keepout_size or macro_halo in {config}")
keepout = settings["keepout_size"] + settings["macro_halo"]

# Read the layer names of the platform's layer properties
layer_numbers = {}
for entry in ElementTree.parse(os.path.join(platform_dir, "sg13g2.lyp")).iter("properties"):
    name, source = entry.findtext("name"), entry.findtext("source")
    match = re.fullmatch(r"(\d+)/(\d+)", source or "")
    if name and match:
        layer_numbers[name] = (int(match.group(1)), int(match.group(2)))

started = time.time()
layout = pya.Layout()
print(f"fill: reading {gds_in}")
layout.read(gds_in)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_in} has {len(tops)} top cells, not one")
top = tops[0]
dbu = layout.dbu


def layer(name, create=False):
    if name not in layer_numbers:
        fail(f"no layer {name} in the platform's layer properties")
    number, datatype = layer_numbers[name]
    index = layout.find_layer(number, datatype)
    if index is None:
        if not create:
            return None
        index = layout.layer(number, datatype)
    return index


def units(microns):
    return int(round(microns / dbu))


def shapes_of(names, recursive=True):
    region = pya.Region()
    for name in names:
        index = layer(name)
        if index is not None:
            if recursive:
                region.insert(top.begin_shapes_rec(index))
            else:
                region.insert(top.shapes(index))
    return region


# Find the die from the placement boundary
die_region = shapes_of(["prBoundary.boundary"], recursive=False)
if die_region.is_empty():
    fail(f"{gds_in} has no placement boundary on the top cell")
die = die_region.bbox()
die_area = die.area()
print(f"fill: die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, keep-out {keepout:g} um")

# Collect the outlines of placed cells and macros
# Cells without front-end layers are the router's vias and are skipped. The
# macros are told apart by their SRAM marker, which standard cells lack.
front_end = [layer(name) for name in ("Activ.drawing", "GatPoly.drawing", "NWell.drawing", "Cont.drawing")]
front_end = [index for index in front_end if index is not None]
sram_marker = layer("SRAM.drawing")
if not front_end or sram_marker is None:
    fail(f"{gds_in} has no front-end layers or no SRAM marker")
cell_outlines = pya.Region()
macro_outlines = pya.Region()
macro_layers = set()
for instance in top.each_inst():
    cell = instance.cell
    if all(cell.bbox_per_layer(index).empty() for index in front_end):
        continue
    cell_outlines.insert(instance.bbox())
    if not cell.bbox_per_layer(sram_marker).empty():
        macro_outlines.insert(instance.bbox())
        macro_layers.update(index for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty())
cell_outlines.merge()
macro_outlines.merge()
print(f"fill: {cell_outlines.count()} cell outline groups, {macro_outlines.count()} macros")

keepout_box = pya.Region(pya.Box(die.left, die.bottom, die.left + units(keepout), die.bottom + units(keepout)))


def distance(first, second):
    dx = max(0, first.left - second.right, second.left - first.right)
    dy = max(0, first.bottom - second.top, second.bottom - first.top)
    return (dx * dx + dy * dy) ** 0.5


# Cut the free area into tiles on a grid fixed to the die
# A piece between the cuts can hold necks and notches under the filler's
# minimum width and space, so it is sliced into rectangles, and only slices
# that keep the filler's space to each other are kept.
def fill_tiles(free, size, space, min_width, min_space):
    pitch, gap, least, apart = units(size + space), units(space), units(min_width), units(min_space)
    cuts = pya.Region()
    for x in range(die.left - gap, die.right + pitch, pitch):
        cuts.insert(pya.Box(x, die.bottom - pitch, x + gap, die.top + pitch))
    for y in range(die.bottom - gap, die.top + pitch, pitch):
        cuts.insert(pya.Box(die.left - pitch, y, die.right + pitch, y + gap))
    rectangles = []
    # Merge pieces that touch at a corner, to keep their slices apart too
    for piece in (free - cuts).merged(True, 0).each():
        if piece.is_box():
            choices = [[piece.bbox()]]
        else:
            choices = [
                [part.bbox() for part in piece.decompose_trapezoids(mode)]
                for mode in (pya.Polygon.TD_htrapezoids, pya.Polygon.TD_vtrapezoids)
            ]
        best = []
        for slices in choices:
            slices = [box for box in slices if box.width() >= least and box.height() >= least]
            slices.sort(key=lambda box: (-box.area(), box.bottom, box.left))
            kept = []
            for box in slices:
                if all(distance(box, other) >= apart for other in kept):
                    kept.append(box)
            if sum(box.area() for box in kept) > sum(box.area() for box in best):
                best = kept
        rectangles.extend(best)

    # Drop slices of neighbouring pieces that meet corner to corner
    # Two wires that touch at a corner leave free ground on either side of
    # that corner, closer than the filler's space.
    placed = pya.Region()
    for box in rectangles:
        placed.insert(box)
    close = placed.space_check(apart).polygons(1)
    if not close.is_empty():
        crowded = {(box.left, box.bottom) for box in (box.bbox() for box in placed.interacting(close).each())}
        rectangles = [box for box in rectangles if (box.left, box.bottom) not in crowded]
    rectangles.sort(key=lambda box: (box.bottom, box.left))
    return rectangles


# Report the fill and the density that it gives, then add it
# The drawn area is taken from a boolean with the die, which merges it, so
# overlapping wires and vias are counted once.
def report(name, target, pieces, drawn):
    added = sum(box.area() for box in pieces)
    drawn_area = (drawn & die_inside).area()
    print(
        f"fill: {name:10s} {len(pieces):7d} shapes, {added * dbu * dbu:9.0f} um2 added, "
        f"density {100.0 * drawn_area / die_area:5.2f}% -> {100.0 * (drawn_area + added) / die_area:5.2f}%, "
        f"{time.time() - started:.0f} s"
    )
    for box in pieces:
        top.shapes(target).insert(box)


# Rule values of the kit's design rules, in um
# Activ filler: AFil.a max width 5.0, AFil.a1 min width 1.0, AFil.b space 1.0,
# AFil.c space to Cont and GatPoly 1.1, AFil.c1 to Activ 0.42, AFil.d to NWell
# 1.0. The cell outline stands in for all of these, so the fill below Metal1
# follows the placement alone and is the same for every routing of it.
activ_space_to_cells = 1.1
activ_space = 1.0
activ_width = 1.0
# Metal(n) filler: MFil.a2 max width 5.0, M(n)Fil.a1 min width 1.0, M(n)Fil.b
# space 0.42, MFil.c space to Metal(n) 0.42
metal_space_to_metal = 0.42
metal_space = 0.42
metal_width = 1.0
# TopMetal(n) filler: TM(n)Fil.a min width 5.0, TM(n)Fil.a1 max width 10.0,
# TM(n)Fil.b space 3.0, TM(n)Fil.c space to TopMetal(n) 3.0
top_metal_space = 3.0
top_metal_width = 5.0
# Chip's TopMetal2 rails, assumed east-west at y = 100 um + k x 200 um
rail_first = 100.0
rail_pitch = 200.0
rail_clearance = 20.0

# Check the layers that the block must have
for name in ("Activ.drawing", "Metal1.drawing", "Metal2.drawing", "Metal3.drawing", "Metal4.drawing",
             "Metal5.drawing", "TopMetal1.drawing"):
    if layer(name) is None:
        fail(f"{gds_in} has no {name}")

# Keep fill off the die edge and out of the keep-out and any no-fill marking
die_inside = pya.Region(die)
no_metal_fill = shapes_of(["NoMetFiller.drawing"], recursive=False)


def free_area(edge, blocked):
    inside = die_inside.sized(-units(edge))
    return (inside - keepout_box.sized(units(edge)) - blocked).merged()


# Activ
# Open ground fills to 69%, above AFil.g3 (65%), but Activ fill only finds
# room in the margins and halos, and every window of the die holds cells.
blocked = cell_outlines.sized(units(activ_space_to_cells)) + shapes_of(["Activ.nofill"])
pieces = fill_tiles(free_area(activ_space, blocked), 5.0, activ_space, activ_width, activ_space)
report("Activ", layer("Activ.filler", True), pieces, shapes_of(["Activ.drawing", "Activ.mask"]))

# Metal1 to Metal5
# Metal2 and Metal3 have the least room between wires and take the rule's gap.
# The others take wider gaps to stay clear of Mn.k (60%), and Metal5, which
# runs over the macros where a window can hold little but fill, keeps open
# ground at 57%, under MFil.k (75%).
for metal, gap in (("Metal1", 0.6), ("Metal2", 0.42), ("Metal3", 0.42), ("Metal4", 0.6), ("Metal5", 1.6)):
    drawn_index = layer(f"{metal}.drawing")
    drawn = shapes_of([f"{metal}.drawing"])
    existing = drawn + shapes_of([f"{metal}.pin"])
    blocked = existing.sized(units(metal_space_to_metal)) + no_metal_fill + shapes_of([f"{metal}.nofill"])
    if drawn_index in macro_layers:
        blocked += macro_outlines.sized(units(metal_space_to_metal))
    pieces = fill_tiles(free_area(gap, blocked), 5.0, gap, metal_width, metal_space)
    report(metal, layer(f"{metal}.filler", True), pieces, drawn)

# TopMetal1
drawn = shapes_of(["TopMetal1.drawing"])
existing = drawn + shapes_of(["TopMetal1.pin"])
blocked = existing.sized(units(top_metal_space)) + no_metal_fill + shapes_of(["TopMetal1.nofill"])
pieces = fill_tiles(free_area(top_metal_space, blocked), 10.0, top_metal_space, top_metal_width, top_metal_space)
report("TopMetal1", layer("TopMetal1.filler", True), pieces, drawn)

# TopMetal2 away from the chip's rails
drawn = shapes_of(["TopMetal2.drawing"])
existing = drawn + shapes_of(["TopMetal2.pin"])
blocked = existing.sized(units(top_metal_space)) + no_metal_fill + shapes_of(["TopMetal2.nofill"])
rail_y = rail_first
while rail_y - rail_clearance < die.top * dbu:
    blocked.insert(pya.Box(die.left, units(rail_y - rail_clearance), die.right, units(rail_y + rail_clearance)))
    rail_y += rail_pitch
pieces = fill_tiles(free_area(top_metal_space, blocked), 10.0, top_metal_space, top_metal_width, top_metal_space)
report("TopMetal2", layer("TopMetal2.filler", True), pieces, drawn)

# Write without time stamps, so the same input gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_out, options)
print(f"fill: wrote {gds_out}")
