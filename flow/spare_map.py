#!/usr/bin/env python3
"""Spare-cell map of revision A1"""

import argparse
import csv
import io
import os
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

CELL_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
MACROS = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")
SPARE_NAME = re.compile(r"^(spare_([a-z]+\d*)_(?:\d+_\d+|\d+))_(.+)$")
ROUND_NETS = re.compile(r"round_")
FLAG_NETS = re.compile(r"sat_event|sat_flag|sat_clear|ctrl_spare|control_spare|control_hold_spare|status_spare|status_hold_spare")
CHANGES = ("round", "flags")

# Cells on wider nets, such as a reset, say nothing of the change
NAMING_FANOUT = 8


def say(text):
    print(f"spare-map: {text}", flush=True)


def fail(text):
    say(text)
    print("spare-map: FAIL", flush=True)
    sys.exit(1)


def cluster_kind(cluster):
    return SPARE_NAME.match(cluster + "_x").group(2)


def read_pin_directions(paths):
    """Signal pins and their directions for every cell of the LEFs"""
    cells = {}
    sizes = {}
    for path in paths:
        if not path.is_file():
            fail(f"no LEF {path}")
        read_lef(path, cells, sizes)
    return cells, sizes


def read_lef(path, cells, sizes):
    cell = pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = words[1]
            cells[cell] = {}
        elif words[0] == "SIZE" and cell and pin is None:
            sizes[cell] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and cell:
            pin = words[1]
            cells[cell][pin] = None
        elif words[0] == "DIRECTION" and pin:
            cells[cell][pin] = words[1]
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            del cells[cell][pin]
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] in (pin, cell):
            if words[1] == cell:
                cell = None
            pin = None
    if not cells:
        fail(f"no cells in {path}")


class Design:
    """Components, ports and connections of a DEF"""

    def __init__(self, path):
        if not path.is_file():
            fail(f"no DEF {path}")
        say(f"reading {path}")
        self.path = path
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        section = None
        statement = []
        net = None
        connecting = False
        with path.open() as lines:
            for line in lines:
                words = line.replace("\\", "").split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    continue
                if section in ("COMPONENTS", "PINS"):
                    statement += words
                    if words[-1] == ";":
                        self.statement(section, statement)
                        statement = []
                    continue
                if words[0] == "-":
                    net = words[1]
                    self.nets[net] = []
                    connecting = True
                    words = words[2:]
                if connecting:
                    self.connections(net, words)
                    connecting = "+" not in words and ";" not in words
        if not self.units or not self.components or not self.nets:
            fail(f"{path} has no units, components or nets")

    def statement(self, section, words):
        if words[0] != "-":
            fail(f"unparsed {section} entry in {self.path}: {' '.join(words[:6])}")
        if section == "PINS":
            if "DIRECTION" in words:
                self.ports[words[1]] = words[words.index("DIRECTION") + 1]
            return
        placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if not placed:
            self.components[words[1]] = (words[2], None, None, None)
            return
        index = placed[0]
        x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
        self.components[words[1]] = (words[2], x / self.units, y / self.units, orient)

    def connections(self, net, words):
        for index, word in enumerate(words):
            if word in ("+", ";"):
                return
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    fail(f"unparsed connection of {net} in {self.path}: {' '.join(words[index:index + 4])}")
                pin = (words[index + 1], words[index + 2])
                self.nets[net].append(pin)
                self.pin_net[pin] = net


class Tracer:
    """Walks a net back to the port that drives it"""

    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.chain = {}

    def pins(self, instance):
        master = self.design.components[instance][0]
        if master not in self.cells:
            fail(f"no LEF view of {master} ({instance})")
        return self.cells[master]

    def driver(self, net):
        drivers = []
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if self.design.ports.get(pin) == "INPUT":
                    drivers.append((instance, pin))
            elif self.pins(instance).get(pin) == "OUTPUT":
                drivers.append((instance, pin))
        if len(drivers) != 1:
            fail(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def through_buffers(self, net, what):
        """Port or flop at the far end of a chain of single-input cells"""
        for _ in range(1000):
            instance, pin = self.driver(net)
            if instance == "PIN":
                return instance, pin
            pins = self.pins(instance)
            if "SCD" in pins:
                return instance, pin
            inputs = [name for name, direction in pins.items() if direction == "INPUT"]
            if len(inputs) != 1:
                fail(f"{what} passes {instance} ({self.design.components[instance][0]}), which has {len(inputs)} inputs")
            net = self.design.pin_net.get((instance, inputs[0]))
            if net is None:
                fail(f"{what} ends on the open input {instance}/{inputs[0]}")
        fail(f"{what} does not end within 1000 cells")

    def clock(self, flop):
        net = self.design.pin_net.get((flop, "CLK"))
        if net is None:
            fail(f"{flop} has no clock")
        instance, pin = self.through_buffers(net, f"clock of {flop}")
        if instance != "PIN":
            fail(f"clock of {flop} comes from the flop {instance}")
        return pin

    def scan_chain(self, flop):
        """Chain number and position from scan_in, position 0 first"""
        path = []
        current = flop
        while current not in self.chain:
            path.append(current)
            net = self.design.pin_net.get((current, "SCD"))
            if net is None:
                fail(f"{current} has no scan data input")
            instance, pin = self.through_buffers(net, f"scan path of {current}")
            if instance == "PIN":
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if not match:
                    fail(f"scan path of {current} starts at the port {pin}")
                self.chain[path.pop()] = (int(match.group(1)), 0)
                break
            if len(path) > 100000:
                fail(f"scan path of {flop} loops")
            current = instance
        for name in reversed(path):
            previous = self.design.pin_net[(name, "SCD")]
            instance, _ = self.through_buffers(previous, f"scan path of {name}")
            number, position = self.chain[instance]
            self.chain[name] = (number, position + 1)
        return self.chain[flop]


def taken_pins(name, pins, before, after):
    """Pins of a spare whose connection differs from revision A0"""
    taken = []
    for pin, direction in pins.items():
        before_net = before.pin_net.get((name, pin))
        after_net = after.pin_net.get((name, pin))
        if direction == "OUTPUT":
            before_sinks = set(before.nets.get(before_net, [])) - {(name, pin)}
            after_sinks = set(after.nets.get(after_net, [])) - {(name, pin)}
            if after_sinks - before_sinks:
                taken.append(pin)
        elif before_net != after_net:
            taken.append(pin)
    return taken


def attribute(used, after, listed):
    """Change that took each used spare, from the ECO's list or the nets it joins"""
    groups = {name: {name} for name in used}
    words = {}
    for name, pins in used.items():
        words[name] = set()
        for pin in pins:
            net = after.pin_net.get((name, pin))
            if net is None:
                continue
            words[name].add(net)
            for instance, other_pin in after.nets[net]:
                if instance in used and groups[instance] is not groups[name]:
                    merged = groups[name] | groups[instance]
                    for member in merged:
                        groups[member] = merged
                elif (instance not in used and instance != "PIN" and not SPARE_NAME.match(instance)
                      and other_pin not in ("CLK", "SCD", "SCE") and len(after.nets[net]) <= NAMING_FANOUT):
                    words[name].add(instance)
    changes = {}
    for name in used:
        names = set().union(*(words[member] for member in groups[name]))
        found = classify(names)
        if listed.get(name):
            if found and listed[name] not in found:
                say(f"note: the ECO took {name} for {listed[name]}, but it joins nets of {' and '.join(found)}")
            changes[name] = listed[name]
        elif len(found) == 1:
            changes[name] = found[0]
        else:
            fail(f"{name} joins nets of {' and '.join(found) or 'neither change'}: {', '.join(sorted(names)[:6])}")
    return changes


def classify(words):
    found = [change for change, pattern in zip(CHANGES, (ROUND_NETS, FLAG_NETS))
             if any(pattern.search(word) for word in words)]
    return found


def read_eco_report(path, spares):
    """Spares that the ECO reports as taken, with the change named by their function"""
    listed = {}
    if path is None or not path.is_file():
        say(f"no ECO report {path or ''}, each change is told from the nets alone")
        return listed
    say(f"reading {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace("\\", "").split()
        if not words or (number == 1 and words[0] == "spare"):
            continue
        if words[0] not in spares or len(words) < 6:
            fail(f"unparsed line {number} of {path}: {line.strip()}")
        found = classify([" ".join(words[5:])])
        listed[words[0]] = found[0] if len(found) == 1 else None
    return listed


def add_text_chunk(path, keyword, text):
    """Write a tEXt chunk after the header of a PNG"""
    data = path.read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    body = keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    path.write_bytes(data[:header_end] + chunk + data[header_end:])


def draw(rows, cells_size, gds, png, width, generated):
    """Used spares as coloured squares over the layout"""
    if not gds.is_file():
        fail(f"no GDS {gds}")
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(str(gds), False)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # Mark every spare, the used ones larger and by change
    marks = {"unused": (1000, "#d8d8d8", 4.0), "round": (1001, "#ff8c1a", 24.0), "flags": (1002, "#2fd0ff", 24.0)}
    for row in rows:
        mark = "unused" if row["used_in_a1"] == "no" else row["change"]
        number, _, size = marks[mark]
        width_um, height_um = cells_size[row["type"]]
        centre_x = float(row["x_um"]) + width_um / 2
        centre_y = float(row["y_um"]) + height_um / 2
        box = db.DBox(centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2)
        top.shapes(layout.layer(number, 0)).insert(box)

    # Show the macros, the cell outlines and the marks
    view.clear_layers()
    shown = [((25, 0), 0x2e4d2e, 0), ((189, 4), 0x303030, 1)]
    shown += [((number, 0), int(colour[1:], 16), 0) for number, colour, _ in marks.values()]
    for (layer, datatype), colour, pattern in shown:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    bbox = top.dbbox()
    height = int(round(width * bbox.height() / bbox.width()))
    png.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(png), width, height)
    add_text_chunk(png, "Comment", generated)
    say(f"wrote {png}, {width} x {height}")


def kind_title(kind):
    for prefix, title in (("mac", "MAC slot"), ("sat", "saturation, slot")):
        if kind.startswith(prefix) and kind[len(prefix):].isdigit():
            return f"{title} {kind[len(prefix):]}"
    return kind


def write_rst(path, rows, csv_name, png_name, before_def, after_def, generated):
    kinds = Counter(cluster_kind(row["cluster"]) for row in rows)
    cluster_kinds = Counter(cluster_kind(name) for name in {row["cluster"] for row in rows})
    types = Counter(row["type"] for row in rows)
    used = [row for row in rows if row["used_in_a1"] == "yes"]
    used_kinds = Counter(cluster_kind(row["cluster"]) for row in used)
    used_types = Counter(row["type"] for row in used)
    used_changes = Counter(row["change"] for row in used)

    lines = [
        f".. {generated}",
        "",
        "Spare cells",
        "===========",
        "",
        f"The block carries {len(rows)} spare cells in {sum(cluster_kinds.values())} clusters. Revision A1 "
        f"takes {len(used)} of them, {used_changes['round']} for round half to even and "
        f"{used_changes['flags']} for the sticky saturation flags.",
        "",
        f"You find every spare cell in ``{csv_name}``, with its type, its cluster and the lower-left",
        "corner of the cell in um. For a flop the table also gives the clock port that drives it and its",
        "scan chain, with the position counted from ``scan_in`` and the first flop at 0. A spare counts",
        "as used when one of its inputs has left the net that it had in revision A0 (a tie, clock or scan",
        "net), or when its output drives a pin that it did not drive in A0. The change that took it is",
        "read from the ECO's report of the spares it took, where the function names a ``round_*`` net or",
        "a saturation, flag or spare control and status net. Where the report is silent, the names of",
        "the nets and cells that the spare joins decide.",
        "",
        "Clusters",
        "--------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - cluster",
        "     - clusters",
        "     - cells",
        "     - used in A1",
    ]
    for kind in sorted(kinds, key=lambda name: (name != "grid", name)):
        lines += [f"   * - {kind_title(kind)}", f"     - {cluster_kinds[kind]}",
                  f"     - {kinds[kind]}", f"     - {used_kinds[kind]}"]
    lines += [
        "",
        "Cell types",
        "----------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - type",
        "     - cells",
        "     - used in A1",
    ]
    for cell_type in sorted(types):
        lines += [f"   * - ``{cell_type}``", f"     - {types[cell_type]}", f"     - {used_types[cell_type]}"]
    lines += [
        "",
        "Map",
        "---",
        "",
        f".. image:: {png_name}",
        "",
        "The picture shows the macros in green and the cell outlines in grey. Each spare cell is a small",
        "light square. A used spare is a large orange square for round half to even, or a large blue",
        "square for the saturation flags.",
        "",
        f"The table, this page and the picture are generated by ``make spare-map`` from ``{before_def}``",
        f"and ``{after_def}``, so you should not edit them by hand.",
    ]
    path.write_text("\n".join(lines) + "\n")
    say(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before-def", type=Path, required=True, help="routed DEF of revision A0")
    parser.add_argument("--after-def", type=Path, required=True, help="routed DEF of revision A1")
    parser.add_argument("--after-gds", type=Path, required=True, help="merged GDS of revision A1, for the picture")
    parser.add_argument("--eco-report", type=Path, help="the ECO's report of the spares it took, read if present")
    parser.add_argument("--lef", type=Path, action="append",
                        help="cell and macro LEFs, the platform's cells and the kit's SRAMs if none is given")
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--rst", type=Path, required=True)
    parser.add_argument("--png", type=Path, required=True)
    parser.add_argument("--width", type=int, default=640)
    options = parser.parse_args()

    cells, sizes = read_pin_directions(options.lef or [CELL_LEF] + [SRAM_LEF / f"{name}.lef" for name in MACROS])
    before = Design(options.before_def)
    after = Design(options.after_def)
    tracer = Tracer(after, cells)

    # Find the spares of revision A0 again in A1
    spares = sorted(name for name in before.components if name.startswith("spare_"))
    if not spares:
        fail(f"no spare cells in {options.before_def}")
    for name in spares:
        if name not in after.components:
            fail(f"{name} is missing from {options.after_def}")
        if after.components[name] != before.components[name]:
            fail(f"{name} differs between the revisions: {before.components[name]} and {after.components[name]}")
    listed = read_eco_report(options.eco_report, set(spares))
    say(f"{len(spares)} spare cells, {len(listed)} taken in the ECO's report")

    # Decide which spares A1 takes
    used = {}
    for name in spares:
        master = before.components[name][0]
        if master not in cells:
            fail(f"no LEF view of {master} ({name})")
        pins = taken_pins(name, cells[master], before, after)
        if pins:
            used[name] = pins
    for name in listed:
        if name not in used:
            fail(f"{name} is in the ECO's report but connected as in revision A0")
    if listed and set(used) - set(listed):
        fail(f"{len(set(used) - set(listed))} used spares are missing from the ECO's report, "
             f"{sorted(set(used) - set(listed))[0]} first")
    changes = attribute(used, after, listed)
    say(f"{len(used)} spares used: " + ", ".join(f"{count} {change}" for change, count in sorted(Counter(changes.values()).items())))

    # Tabulate every spare
    rows = []
    for name in spares:
        master, x, y, _ = after.components[name]
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{name} does not name its cluster")
        row = {"name": name, "type": master, "cluster": match.group(1), "x_um": f"{x:.2f}", "y_um": f"{y:.2f}",
               "clock": "", "scan_chain": "", "scan_position": "",
               "used_in_a1": "yes" if name in used else "no", "change": changes.get(name, "")}
        if "SCD" in cells[master]:
            chain, position = tracer.scan_chain(name)
            row.update(clock=tracer.clock(name), scan_chain=str(chain), scan_position=str(position))
        rows.append(row)

    generated = (f"Generated by flow/spare_map.py (make spare-map) from {options.before_def} "
                 f"and {options.after_def}. Do not edit.")
    options.csv.parent.mkdir(parents=True, exist_ok=True)
    text = io.StringIO()
    text.write(f"# {generated}\n")
    writer = csv.DictWriter(text, fieldnames=list(rows[0]), lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    options.csv.write_text(text.getvalue())
    say(f"wrote {options.csv}, {len(rows)} rows")
    write_rst(options.rst, rows, options.csv.name, options.png.name, options.before_def, options.after_def, generated)
    draw(rows, sizes, options.after_gds, options.png, options.width, generated)
    say("PASS")


if __name__ == "__main__":
    main()
