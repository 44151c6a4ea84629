#!/usr/bin/env python3
"""Layout XOR of two revisions"""

import argparse
import itertools
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

KIT_TECH = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech"
LOCATIONS = 3


def say(text):
    print(f"xor: {text}", flush=True)


def error(text):
    say(text)
    print("XOR ERROR: the comparison did not run", flush=True)
    sys.exit(2)


def read_layer_names(path):
    """Map (layer, datatype) to the kit's name, in the order of the properties file"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as problem:
        error(f"cannot read the kit's layer properties {path}: {problem}")
    names = {}
    for node in root.iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        if not name or not source:
            continue
        numbers = source.split("@")[0].strip().split("/")
        if len(numbers) != 2 or not all(part.strip().isdigit() for part in numbers):
            error(f"unparsed layer source '{source}' for {name} in {path}")
        names.setdefault((int(numbers[0]), int(numbers[1])), name)
    if not names:
        error(f"no layers in {path}")
    return names


def read_routing_stack(path):
    """Metal1 and everything the technology's connectivity stacks above it"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as problem:
        error(f"cannot read the kit's technology file {path}: {problem}")
    upward = {}
    for node in root.iter("connection"):
        parts = [part.strip() for part in (node.text or "").split(",")]
        if len(parts) != 3:
            error(f"unparsed connection '{node.text}' in {path}")
        upward[parts[0]] = parts[1:]
    stack = ["Metal1"]
    while stack[-1] in upward:
        via, upper = upward[stack[-1]]
        if upper in stack:
            error(f"the connectivity in {path} loops at {upper}")
        stack += [via, upper]
    if len(stack) < 3:
        error(f"no layer stacks on Metal1 in the connectivity of {path}")
    return stack


def read_layout(path, top_name):
    if not Path(path).is_file():
        error(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as problem:
        error(f"cannot read {path}: {problem}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            error(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            error(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def placements(layout, top):
    """Flat number of placements of every cell under the top cell"""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            count[child] = count.get(child, 0) + count[index] * instance.size()
    return count


def flat_shapes(layout, count, layer):
    return sum(number * layout.cell(index).shapes(layer).size() for index, number in count.items())


def flat_texts(layout, top, layer):
    texts = {}
    iterator = layout.begin_shapes(top, layer)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        key = (text.string, text.x, text.y)
        texts[key] = texts.get(key, 0) + 1
        iterator.next()
    return texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="merged GDS of the earlier revision")
    parser.add_argument("after", help="merged GDS of the later revision")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--top", default="", help="top cell, the only one if not given")
    parser.add_argument("--layer-properties", default=str(KIT_TECH / "sg13g2.lyp"))
    parser.add_argument("--technology", default=str(KIT_TECH / "sg13g2.lyt"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    options = parser.parse_args()
    started = time.time()

    # Classify the kit's layers
    names = read_layer_names(options.layer_properties)
    stack = read_routing_stack(options.technology)
    say(f"{len(names)} layers in {options.layer_properties}")
    say(f"routing stack from {options.technology}: {' '.join(stack)}")

    def kind(number):
        if number not in names:
            return "unmapped"
        return "routing" if names[number].split(".")[0] in stack else "fixed"

    # Read both layouts
    say(f"reading {options.before}")
    before, before_top = read_layout(options.before, options.top)
    say(f"reading {options.after}")
    after, after_top = read_layout(options.after, options.top or before_top.name)
    if before_top.name != after_top.name:
        error(f"top cells differ: {before_top.name} and {after_top.name}")
    if abs(before.dbu - after.dbu) > 1e-12:
        error(f"database units differ: {before.dbu} and {after.dbu}")
    numbers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    if not numbers:
        error("neither layout has a layer")
    say(f"{len(numbers)} layers in either layout, top cell {before_top.name}")

    # Count flat shapes, taking each macro and cell once for every placement
    before_count = placements(before, before_top)
    after_count = placements(after, after_top)
    layers = []
    for layer, datatype in numbers:
        before_layer = before.layer(db.LayerInfo(layer, datatype))
        after_layer = after.layer(db.LayerInfo(layer, datatype))
        layers.append({
            "number": (layer, datatype),
            "name": names.get((layer, datatype), "-"),
            "kind": kind((layer, datatype)),
            "before_layer": before_layer,
            "after_layer": after_layer,
            "before_shapes": flat_shapes(before, before_count, before_layer),
            "after_shapes": flat_shapes(after, after_count, after_layer),
            "xor": db.Region(),
        })

    # XOR every layer flat, tile by tile
    frame = before_top.dbbox() + after_top.dbbox()
    say(f"XOR of {len(layers)} layers over {frame.width():.2f} x {frame.height():.2f} um, "
        f"{options.tile:g} um tiles, {options.threads} threads")
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.frame = frame
    processor.tile_size(options.tile, options.tile)
    processor.threads = options.threads
    script = []
    for index, entry in enumerate(layers):
        processor.input(f"a{index}", before.begin_shapes(before_top, entry["before_layer"]))
        processor.input(f"b{index}", after.begin_shapes(after_top, entry["after_layer"]))
        processor.output(f"x{index}", entry["xor"])
        script.append(f"_output(x{index}, a{index} ^ b{index})")
    processor.queue("; ".join(script))
    processor.execute("layout XOR")

    # Compare the labels, which the XOR of polygons leaves out
    for entry in layers:
        entry["xor"].merge()
        entry["area"] = entry["xor"].area() * before.dbu * before.dbu
        entry["count"] = entry["xor"].count()
        before_texts = flat_texts(before, before_top, entry["before_layer"])
        after_texts = flat_texts(after, after_top, entry["after_layer"])
        entry["texts"] = sum(abs(before_texts.get(key, 0) - after_texts.get(key, 0))
                             for key in set(before_texts) | set(after_texts))
        entry["differs"] = entry["count"] > 0 or entry["texts"] > 0
        if entry["differs"]:
            say(f"{entry['name']} ({entry['number'][0]}/{entry['number'][1]}, {entry['kind']}) differs: "
                f"{entry['count']} XOR polygons, {entry['area']:.4f} um2, {entry['texts']} labels")

    # Write the report
    routing = [entry for entry in layers if entry["differs"] and entry["kind"] == "routing"]
    fixed = [entry for entry in layers if entry["differs"] and entry["kind"] != "routing"]
    lines = [
        f"Layout XOR, top cell {before_top.name}, flat with every cell and macro expanded",
        f"before: {options.before}",
        f"after:  {options.after}",
        f"layer names: {options.layer_properties}",
        f"routing stack: {options.technology} connectivity, {' '.join(stack)}",
        "class: routing = a layer of the routing stack, which may differ; fixed = every other layer of the kit,",
        "front end, contacts and markers included; unmapped = not in the kit's layer properties.",
        "fixed and unmapped layers must be identical.",
        "",
        f"{'layer':<22} {'number':>8} {'class':<9} {'shapes before':>14} {'shapes after':>14} "
        f"{'XOR polygons':>13} {'XOR area um2':>14} {'labels':>7}",
    ]
    for entry in layers:
        lines.append(
            f"{entry['name']:<22} {'%d/%d' % entry['number']:>8} {entry['kind']:<9} {entry['before_shapes']:>14} "
            f"{entry['after_shapes']:>14} {entry['count']:>13} {entry['area']:>14.4f} {entry['texts']:>7}")
    lines.append("")
    lines.append(f"routing layers that differ: {', '.join(e['name'] for e in routing) if routing else 'none'}")
    lines.append(f"fixed or unmapped layers that differ: "
                 f"{', '.join('%s (%d/%d)' % (e['name'], *e['number']) for e in fixed) if fixed else 'none'}")
    for entry in fixed:
        for polygon in itertools.islice(entry["xor"].each(), LOCATIONS):
            box = polygon.bbox().to_dtype(before.dbu)
            line = (f"{entry['name']} ({entry['number'][0]}/{entry['number'][1]}) differs at "
                    f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
            lines.append(f"  {line}")
            say(line)
    if fixed:
        first = fixed[0]
        verdict = (f"XOR FAIL: {first['name']} ({first['number'][0]}/{first['number'][1]}) "
                   f"and {len(fixed) - 1} more layers outside the routing stack differ")
    else:
        verdict = f"XOR PASS: every layer outside the routing stack is identical, {len(routing)} routing layers differ"
    lines.append(verdict)
    report = Path(options.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    say(f"wrote {report} in {time.time() - started:.0f} s")
    print(verdict, flush=True)
    sys.exit(1 if fixed else 0)


if __name__ == "__main__":
    main()
