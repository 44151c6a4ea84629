#!/usr/bin/env python3
"""Spare-cell map of revisions A1 and A2"""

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

# Changes of each revision, told by the nets that their spares join
CHANGES = {
    "A1": {"round": re.compile(r"round_"),
           "flags": re.compile(r"sat_event|sat_flag|sat_clear|ctrl_spare|control_spare|control_hold_spare"
                               r"|status_spare|status_hold_spare")},
    "A2": {"strobe": re.compile(r"strobe|status_taken|status_link_reset")},
}
CHANGE_TITLES = {"round": "round half to even", "flags": "the sticky saturation flags",
                 "strobe": "the registered status strobe of the ring"}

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
    """Pins of a spare whose connection differs from the revision before"""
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


def taken_spares(spares, cells, before, after):
    taken = {}
    for name, master in spares.items():
        if master not in cells:
            fail(f"no LEF view of {master} ({name})")
        pins = taken_pins(name, cells[master], before, after)
        if pins:
            taken[name] = pins
    return taken


def classify(revision, words):
    return [change for change, pattern in CHANGES[revision].items()
            if any(pattern.search(word) for word in words)]


def read_eco_report(path, revision, spares):
    """Spares that an ECO reports as taken, with the change named by their function"""
    if not path.is_file():
        fail(f"no ECO report of {revision} at {path}")
    say(f"reading {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:1] != ["spare"]:
        fail(f"{path} does not begin with the header of a spare report")
    listed = {}
    functions = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.replace("\\", "").split()
        if not words:
            continue
        if words[0] not in spares or len(words) < 6:
            fail(f"unparsed line {number} of {path}: {line.strip()}")
        if words[1] != spares[words[0]]:
            fail(f"line {number} of {path} gives {words[0]} as {words[1]}, the DEF of A0 as {spares[words[0]]}")
        if words[0] in listed:
            fail(f"{words[0]} is listed twice in {path}")
        function = " ".join(words[5:])
        found = classify(revision, [function])
        if len(found) != 1:
            fail(f"line {number} of {path} names {' and '.join(found) or 'no change'} of {revision}: {function}")
        listed[words[0]] = found[0]
        functions[words[0]] = function
    return listed, functions


def attribute(revision, used, after, listed):
    """Change that took each used spare, from the ECO's report, set against the nets it joins"""
    for name in listed:
        if name not in used:
            fail(f"{name} is in the ECO report of {revision}, but {revision} does not take it")
    missing = sorted(set(used) - set(listed))
    if missing:
        fail(f"{len(missing)} spares taken in {revision} are missing from its ECO report, {missing[0]} first")

    # Gather the nets and cells that each group of joined spares reaches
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

    # Report a spare whose nets point to another change
    for name in used:
        names = set().union(*(words[member] for member in groups[name]))
        found = classify(revision, names)
        if found and listed[name] not in found:
            say(f"note: {revision} took {name} for {listed[name]}, but it joins nets of {' and '.join(found)}")
    return dict(listed)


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
    """Used spares as coloured squares over the layout, with a legend below it"""
    if not gds.is_file():
        fail(f"no GDS {gds}")
    say(f"reading {gds}")
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(str(gds), False)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    die = top.dbbox()

    # Mark every spare, the used ones larger and by revision
    marks = {"free spare": (1000, "#d8d8d8", 4.0), "used in A1": (1001, "#ff8c1a", 24.0),
             "taken in A2": (1002, "#2fd0ff", 24.0)}
    for row in rows:
        if row["used_in_a1"] == "yes":
            mark = "used in A1"
        elif row["used_in_a2"] == "yes":
            mark = "taken in A2"
        else:
            mark = "free spare"
        number, _, size = marks[mark]
        width_um, height_um = cells_size[row["type"]]
        centre_x = float(row["x_um"]) + width_um / 2
        centre_y = float(row["y_um"]) + height_um / 2
        box = db.DBox(centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2)
        top.shapes(layout.layer(number, 0)).insert(box)

    # Draw the legend under the die
    legend_layer = (1003, "#ffffff")
    text_height = die.width() / 40
    font = db.TextGenerator.default_generator()
    x = die.left
    y = die.bottom - 2 * text_height
    for label, (number, _, _) in marks.items():
        top.shapes(layout.layer(number, 0)).insert(db.DBox(x, y, x + text_height, y + text_height))
        text = font.text(label, layout.dbu, text_height / font.dheight())
        text.move(int(round((x + 1.5 * text_height) / layout.dbu)), int(round(y / layout.dbu)))
        top.shapes(layout.layer(legend_layer[0], 0)).insert(text)
        x += 1.5 * text_height + text.bbox().width() * layout.dbu + 2 * text_height

    # Show the macros, the cell outlines, the marks and the legend
    view.clear_layers()
    shown = [((25, 0), 0x2e4d2e, 0), ((189, 4), 0x303030, 1)]
    shown += [((number, 0), int(colour[1:], 16), 0) for number, colour, _ in marks.values()]
    shown += [((legend_layer[0], 0), int(legend_layer[1][1:], 16), 0)]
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


def purposes(revision, changes):
    counts = Counter(changes.values())
    parts = [f"{counts[change]} for {CHANGE_TITLES[change]}" for change in CHANGES[revision] if counts[change]]
    if len(parts) == 1:
        return f"for {CHANGE_TITLES[next(iter(counts))]}"
    return ", ".join(parts[:-1]) + " and " + parts[-1]


def plain(text):
    """Text of a report line, with the characters that reStructuredText would take as markup escaped"""
    return re.sub(r"[*`|]|_(?=\W|$)", lambda match: "\\" + match.group(0), text)


def write_rst(path, rows, changes, functions, csv_name, png_name, inputs, generated):
    kinds = Counter(cluster_kind(row["cluster"]) for row in rows)
    cluster_kinds = Counter(cluster_kind(name) for name in {row["cluster"] for row in rows})
    types = Counter(row["type"] for row in rows)
    used = {revision: [row for row in rows if row[f"used_in_{revision.lower()}"] == "yes"] for revision in ("A1", "A2")}
    used_kinds = {revision: Counter(cluster_kind(row["cluster"]) for row in used[revision]) for revision in used}
    used_types = {revision: Counter(row["type"] for row in used[revision]) for revision in used}
    a2_rows = [row for row in rows if row["used_in_a2"] == "yes" and row["used_in_a1"] == "no"]
    a2_clusters = sorted({row["cluster"] for row in a2_rows})

    summary = f"The block carries {len(rows)} spare cells in {sum(cluster_kinds.values())} clusters."
    if used["A1"]:
        summary += f" Revision A1 takes {len(used['A1'])} of them, {purposes('A1', changes['A1'])}."
    else:
        summary += " Revision A1 takes none of them."
    if a2_rows:
        clusters = [f"``{name}``" for name in a2_clusters]
        if len(clusters) > 1:
            clusters = [", ".join(clusters[:-1]) + " and " + clusters[-1]]
        summary += (f" Revision A2 takes {len(a2_rows)} more, {purposes('A2', changes['A2'])}, from the "
                    f"cluster{'s' if len(a2_clusters) > 1 else ''} {clusters[0]}, "
                    f"so {len(used['A2'])} spare cells are in use in A2.")
    else:
        summary += " Revision A2 takes none."
    lines = [
        f".. {generated}",
        "",
        "Spare cells",
        "===========",
        "",
        summary,
        "",
        f"You find every spare cell in ``{csv_name}``, with its type, its cluster and the lower-left",
        "corner of the cell in um. For a flop the table also gives the clock port that drives it in A2",
        "and its scan chain, with the position counted from ``scan_in`` and the first flop at 0. A spare",
        "counts as used in A1 when one of its inputs has left the net that it had in revision A0 (a tie,",
        "clock or scan net), or when its output drives a pin that it did not drive in A0. A spare counts",
        "as taken in A2 when it differs from A1 in the same way, and a spare used in A1 stays used in A2.",
        "The change that took a spare is read from the ECO's report of the spares that it took, where the",
        "function names a ``round_*`` net, a saturation, flag or spare control and status net, or the",
        "ring's status strobe. The map is not written when a used spare is missing from the report of its",
        "revision, or when a reported spare is connected as in the revision before.",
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
        "     - used in A2",
    ]
    for kind in sorted(kinds, key=lambda name: (name != "grid", name)):
        lines += [f"   * - {kind_title(kind)}", f"     - {cluster_kinds[kind]}", f"     - {kinds[kind]}",
                  f"     - {used_kinds['A1'][kind]}", f"     - {used_kinds['A2'][kind]}"]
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
        "     - used in A2",
    ]
    for cell_type in sorted(types):
        lines += [f"   * - ``{cell_type}``", f"     - {types[cell_type]}",
                  f"     - {used_types['A1'][cell_type]}", f"     - {used_types['A2'][cell_type]}"]
    if a2_rows:
        lines += [
            "",
            "Cells taken in A2",
            "-----------------",
            "",
            "The function is quoted from the ECO's report and begins with the net that the cell drives.",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - cell",
            "     - type",
            "     - function",
        ]
        for row in a2_rows:
            net, _, rest = functions[row["name"]].partition(", ")
            lines += [f"   * - ``{row['name']}``", f"     - ``{row['type']}``",
                      f"     - ``{net}``" + (f", {plain(rest)}" if rest else "")]
    lines += [
        "",
        "Map",
        "---",
        "",
        f".. image:: {png_name}",
        "",
        "The picture is drawn from the merged GDS of A2. It shows the macros in green and the cell",
        "outlines in grey. Each free spare cell is a small light square. A spare used in A1 is a large",
        "orange square, and a spare taken in A2 is a large blue square, as the legend under the layout",
        "shows.",
        "",
        f"The table, this page and the picture are generated by ``make spare-map`` from ``{inputs[0]}``,",
        f"``{inputs[1]}`` and ``{inputs[2]}``, with the ECO reports ``{inputs[3]}``",
        f"and ``{inputs[4]}``, so you should not edit them by hand.",
    ]
    path.write_text("\n".join(lines) + "\n")
    say(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0-def", type=Path, required=True, help="routed DEF of revision A0")
    parser.add_argument("--a1-def", type=Path, required=True, help="routed DEF of revision A1")
    parser.add_argument("--a2-def", type=Path, required=True, help="routed DEF of revision A2")
    parser.add_argument("--a1-report", type=Path, required=True, help="report of the spares that A1's ECO took")
    parser.add_argument("--a2-report", type=Path, required=True, help="report of the spares that A2's ECO took")
    parser.add_argument("--gds", type=Path, required=True, help="merged GDS of revision A2, for the picture")
    parser.add_argument("--lef", type=Path, action="append",
                        help="cell and macro LEFs, the platform's cells and the kit's SRAMs if none is given")
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--rst", type=Path, required=True)
    parser.add_argument("--png", type=Path, required=True)
    parser.add_argument("--width", type=int, default=640)
    options = parser.parse_args()

    # Check the inputs before the long reads
    for path in (options.a0_def, options.a1_def, options.a2_def, options.a1_report, options.a2_report, options.gds):
        if not path.is_file():
            fail(f"no input {path}")

    cells, sizes = read_pin_directions(options.lef or [CELL_LEF] + [SRAM_LEF / f"{name}.lef" for name in MACROS])
    designs = {"A0": Design(options.a0_def), "A1": Design(options.a1_def), "A2": Design(options.a2_def)}

    # Find the spares of revision A0 again in A1 and A2
    first = designs["A0"]
    spares = {name: first.components[name][0] for name in sorted(first.components) if name.startswith("spare_")}
    if not spares:
        fail(f"no spare cells in {options.a0_def}")
    for revision in ("A1", "A2"):
        design = designs[revision]
        for name in spares:
            if name not in design.components:
                fail(f"{name} is missing from {design.path}")
            if design.components[name] != first.components[name]:
                fail(f"{name} differs between A0 and {revision}: {first.components[name]} and {design.components[name]}")
    listed = {}
    functions = {}
    for revision, report in (("A1", options.a1_report), ("A2", options.a2_report)):
        listed[revision], functions[revision] = read_eco_report(report, revision, spares)
        say(f"{len(listed[revision])} spares in the ECO report of {revision}")
    say(f"{len(spares)} spare cells")

    # Decide which spares A1 takes from A0, and A2 from A1
    used = {"A1": taken_spares(spares, cells, designs["A0"], designs["A1"])}
    changed = taken_spares(spares, cells, designs["A1"], designs["A2"])
    for name in sorted(set(changed) & set(used["A1"])):
        say(f"note: {name}, used in A1, has {', '.join(changed[name])} connected differently in A2")
    used["A2"] = {name: pins for name, pins in changed.items() if name not in used["A1"]}
    changes = {}
    for revision in ("A1", "A2"):
        changes[revision] = attribute(revision, used[revision], designs[revision], listed[revision])
        counts = Counter(changes[revision].values())
        say(f"{revision} takes {len(used[revision])} spares: "
            + (", ".join(f"{count} {change}" for change, count in sorted(counts.items())) or "none"))

    # Tabulate every spare
    tracer = Tracer(designs["A2"], cells)
    rows = []
    for name, master in spares.items():
        _, x, y, _ = designs["A2"].components[name]
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{name} does not name its cluster")
        row = {"name": name, "type": master, "cluster": match.group(1), "x_um": f"{x:.2f}", "y_um": f"{y:.2f}",
               "clock": "", "scan_chain": "", "scan_position": "",
               "used_in_a1": "yes" if name in used["A1"] else "no",
               "used_in_a2": "yes" if name in used["A1"] or name in used["A2"] else "no",
               "change": changes["A1"].get(name) or changes["A2"].get(name, "")}
        if "SCD" in cells[master]:
            chain, position = tracer.scan_chain(name)
            row.update(clock=tracer.clock(name), scan_chain=str(chain), scan_position=str(position))
        rows.append(row)

    # Write the table, the page and the picture
    inputs = (options.a0_def, options.a1_def, options.a2_def, options.a1_report, options.a2_report)
    generated = (f"Generated by flow/spare_map.py (make spare-map) from {inputs[0]}, {inputs[1]} and {inputs[2]}, "
                 f"with the ECO reports {inputs[3]} and {inputs[4]}. Do not edit.")
    options.csv.parent.mkdir(parents=True, exist_ok=True)
    text = io.StringIO()
    text.write(f"# {generated}\n")
    writer = csv.DictWriter(text, fieldnames=list(rows[0]), lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    options.csv.write_text(text.getvalue())
    say(f"wrote {options.csv}, {len(rows)} rows")
    write_rst(options.rst, rows, changes, functions["A2"], options.csv.name, options.png.name, inputs, generated)
    draw(rows, sizes, options.gds, options.png, options.width, generated)
    say("PASS")


if __name__ == "__main__":
    main()
