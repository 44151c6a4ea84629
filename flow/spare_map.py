#!/usr/bin/env python3
"""Spare-cell map of one layout"""

import argparse
import csv
import hashlib
import io
import math
import os
import re
import shlex
import struct
import sys
import textwrap
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

CELL_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
MACROS = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")
SPARE_NAME = re.compile(r"^(spare_([a-z]+\d*)_(?:\d+_\d+|\d+))_(.+)$")
GATE_KIND = "gate"

# Sample step along a row for the distance to the nearest cluster, as the
# layout check samples it
REACH_STEP = 20.0


def say(text):
    print(f"spare-map: {text}", flush=True)


def fail(text):
    say(text)
    print("spare-map: FAIL", flush=True)
    sys.exit(1)


def cluster_kind(cluster):
    return SPARE_NAME.match(cluster + "_x").group(2)


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


class Library:
    """Signal pins, sizes and classes of the cells in the LEFs"""

    def __init__(self, paths):
        self.pins = {}
        self.sizes = {}
        self.classes = {}
        for path in paths:
            if not path.is_file():
                fail(f"no LEF {path}")
            self.read(path)

    def read(self, path):
        cell = pin = None
        count = len(self.pins)
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                self.pins[cell] = {}
            elif words[0] == "CLASS" and cell and pin is None:
                self.classes[cell] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and cell and pin is None:
                self.sizes[cell] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and cell:
                pin = words[1]
                self.pins[cell][pin] = None
            elif words[0] == "DIRECTION" and pin:
                self.pins[cell][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                del self.pins[cell][pin]
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, cell):
                if words[1] == cell:
                    cell = None
                pin = None
        if len(self.pins) == count:
            fail(f"no cells in {path}")

    def area(self, master):
        width, height = self.sizes[master]
        return width * height

    def counts_as_cell(self, master):
        """Standard cells that hold logic, leaving out macros, fill and decap"""
        kind = self.classes.get(master, "")
        return not kind.startswith("BLOCK") and kind != "CORE SPACER"


class Design:
    """Rows, components, ports and connections of a DEF"""

    def __init__(self, path):
        say(f"reading {path}")
        self.path = path
        self.units = None
        self.rows = []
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
                    elif words[0] == "ROW":
                        self.row(words)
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
        if not self.units or not self.rows or not self.components or not self.nets:
            fail(f"{path} has no units, rows, components or nets")
        say(f"{len(self.components)} components, {len(self.nets)} nets and {len(self.rows)} rows in {path}")

    def row(self, words):
        # Rows are kept in DEF units until the units are known
        try:
            x, y = int(words[3]), int(words[4])
            count, step = int(words[words.index("DO") + 1]), int(words[words.index("STEP") + 1])
        except (ValueError, IndexError):
            fail(f"unparsed row in {self.path}: {' '.join(words)}")
        self.rows.append((x, y, x + count * step))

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

    def rows_um(self):
        return [(low / self.units, y / self.units, high / self.units) for low, y, high in self.rows]


class Tracer:
    """Walks a net back to the port or flop that drives it"""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.chain = {}

    def pins(self, instance):
        master = self.design.components[instance][0]
        if master not in self.library.pins:
            fail(f"no LEF view of {master} ({instance})")
        return self.library.pins[master]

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

    def through_buffers(self, net, what, gates=None):
        """Port or flop at the far end of a chain of single-input cells

        With a list for gates, a clock gate is passed through its clock pin and
        added to the list, nearest first.
        """
        for _ in range(1000):
            instance, pin = self.driver(net)
            if instance == "PIN":
                return instance, pin
            pins = self.pins(instance)
            if "SCD" in pins:
                return instance, pin
            if gates is not None and pin == "GCLK" and "CLK" in pins:
                gates.append(instance)
                inputs = ["CLK"]
            else:
                inputs = [name for name, direction in pins.items() if direction == "INPUT"]
            if len(inputs) != 1:
                fail(f"{what} passes {instance} ({self.design.components[instance][0]}), which has {len(inputs)} inputs")
            net = self.design.pin_net.get((instance, inputs[0]))
            if net is None:
                fail(f"{what} ends on the open input {instance}/{inputs[0]}")
        fail(f"{what} does not end within 1000 cells")

    def clock(self, flop):
        """Clock port of a flop and the clock gates on the way, nearest first"""
        net = self.design.pin_net.get((flop, "CLK"))
        if net is None:
            fail(f"{flop} has no clock")
        gates = []
        instance, pin = self.through_buffers(net, f"clock of {flop}", gates)
        if instance != "PIN":
            fail(f"clock of {flop} comes from the flop {instance}")
        return pin, gates

    def port(self, instance, pin):
        """Input port that drives a pin through buffers, or nothing"""
        net = self.design.pin_net.get((instance, pin))
        if net is None:
            return None
        source, source_pin = self.through_buffers(net, f"{instance}/{pin}")
        return source_pin if source == "PIN" else None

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


def looks_used(design, library, name, cluster):
    """Whether a spare has left the connections that the flow gave it

    A spare input stays on its cluster's tie-low net, except for a flop's
    clock, scan, reset and scan enable pins. A spare output drives nothing,
    or for a flop only the next scan data pin or a scan_out port.
    """
    master = design.components[name][0]
    low_net = f"{cluster}_low"
    for pin, direction in library.pins[master].items():
        net = design.pin_net.get((name, pin))
        if direction == "INPUT":
            if pin in ("CLK", "SCD", "SCE", "RESET_B", "GATE") or master.startswith("sg13g2_slgcp"):
                continue
            if net is not None and net != low_net:
                return True
        elif direction == "OUTPUT" and net is not None and pin not in ("L_LO", "L_HI", "GCLK"):
            if not reaches_scan_only(design, library, net, (name, pin)):
                return True
    return False


def reaches_scan_only(design, library, net, driver, depth=0):
    """Whether a net feeds only scan data pins and scan_out, through buffers"""
    if depth > 20:
        return False
    for instance, pin in design.nets[net]:
        if (instance, pin) == driver or pin == "SCD":
            continue
        if instance == "PIN":
            if not pin.startswith("scan_out"):
                return False
            continue
        pins = library.pins[design.components[instance][0]]
        inputs = [name for name, direction in pins.items() if direction == "INPUT"]
        outputs = [name for name, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        output_net = design.pin_net.get((instance, outputs[0]))
        if output_net and not reaches_scan_only(design, library, output_net, (instance, outputs[0]), depth + 1):
            return False
    return True


def tabulate(design, library):
    """One row for every spare cell"""
    spares = sorted(name for name in design.components if name.startswith("spare_"))
    if not spares:
        fail(f"no spare cells in {design.path}")
    tracer = Tracer(design, library)
    rows = []
    for name in spares:
        master, x, y, _ = design.components[name]
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{name} does not name its cluster")
        if x is None:
            fail(f"{name} is not placed")
        if master not in library.pins:
            fail(f"no LEF view of {master} ({name})")
        row = {"name": name, "master": master, "cluster": match.group(1), "kind": match.group(2),
               "x_um": f"{x:.2f}", "y_um": f"{y:.2f}", "clock": "", "clock_gate": "",
               "scan_chain": "", "scan_position": "",
               "used": "yes" if looks_used(design, library, name, match.group(1)) else "no"}
        if "SCD" in library.pins[master]:
            clock, gates = tracer.clock(name)
            chain, position = tracer.scan_chain(name)
            spare_gates = [gate for gate in gates if gate.startswith("spare_")]
            row.update(clock=clock, clock_gate=spare_gates[0] if spare_gates else "",
                       scan_chain=str(chain), scan_position=str(position))
        rows.append(row)
    return rows, tracer


def cluster_points(rows):
    """Corner of each cluster, at its tie-low cell where the flow began it"""
    points = {}
    for row in rows:
        if row["kind"] != GATE_KIND and row["name"] == f"{row['cluster']}_tie_low":
            points[row["cluster"]] = (float(row["x_um"]), float(row["y_um"]))
    clusters = {row["cluster"] for row in rows if row["kind"] != GATE_KIND}
    missing = sorted(clusters - set(points))
    if missing:
        fail(f"{len(missing)} clusters have no tie-low cell, {missing[0]} first")
    return points


def farthest_row_point(design, points):
    """Largest distance from a point of a row to the nearest cluster"""
    farthest = (0.0, None, None)
    corners = list(points.items())
    for low, y, high in design.rows_um():
        x = low
        while x <= high:
            nearest = min(corners, key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
            distance = math.hypot(nearest[1][0] - x, nearest[1][1] - y)
            if distance > farthest[0]:
                farthest = (distance, (x, y), nearest[0])
            x += REACH_STEP
    return farthest


def describe_gates(rows, design, library, tracer):
    """Each spare clock gate with its clock, flops, pins and nearest tie-high"""
    gates = []
    tie_highs = [row for row in rows if row["master"] == "sg13g2_tiehi" and row["kind"] != GATE_KIND]
    for row in rows:
        if row["kind"] != GATE_KIND or "GCLK" not in library.pins[row["master"]]:
            continue
        name = row["name"]
        x, y = float(row["x_um"]), float(row["y_um"])
        clock = tracer.port(name, "CLK") or ""
        sce_net = design.pin_net.get((name, "SCE"), "")
        flops = [other for other in rows if other["clock_gate"] == name]
        nearest = min(tie_highs, key=lambda tie: abs(float(tie["x_um"]) - x) + abs(float(tie["y_um"]) - y),
                      default=None)
        gate = {"name": name, "cluster": row["cluster"], "x": x, "y": y, "clock": clock,
                "gate_port": tracer.port(name, "GATE") or "", "sce_net": sce_net,
                "flops": len(flops), "tie": None}
        own = next((other for other in rows if other["name"] == f"{row['cluster']}_tie_low"), None)
        if own:
            gate["own_tie_distance"] = abs(float(own["x_um"]) - x) + abs(float(own["y_um"]) - y)
        if nearest:
            gate["tie"] = nearest["name"]
            gate["tie_net"] = design.pin_net.get((nearest["name"], "L_HI"), "")
            gate["tie_distance"] = abs(float(nearest["x_um"]) - x) + abs(float(nearest["y_um"]) - y)
        holder = tracer.driver(sce_net)[0] if sce_net else None
        if holder is None or holder == "PIN" or design.components[holder][0] != "sg13g2_tielo":
            say(f"note: SCE of {name} is not held by a tie-low cell")
        if flops:
            gate["flop_spread"] = max(abs(float(flop["x_um"]) - x) + abs(float(flop["y_um"]) - y) for flop in flops)
        gates.append(gate)
        say(f"{name} gates {len(flops)} {clock} flops, GATE from {gate['gate_port'] or 'no port'}, "
            f"SCE on {sce_net or 'nothing'}" + (f", {gate['tie']} {gate['tie_distance']:.0f} um away" if nearest else ""))
    return gates


def add_text_chunk(path, keyword, text):
    """Write a tEXt chunk after the header of a PNG"""
    data = path.read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    body = keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    path.write_bytes(data[:header_end] + chunk + data[header_end:])


def mark_group(kind):
    if kind.startswith("mac"):
        return "MAC clusters"
    if kind.startswith("sat"):
        return "saturation clusters"
    return {"grid": "grid clusters", "ring": "ring clusters", GATE_KIND: "spare clock gates"}.get(kind, "other")


def draw(rows, library, gds, png, width, generated):
    """Spare cells as coloured squares over the layout, with a legend below it"""
    say(f"reading {gds}")
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("drawing-workers", "2")
    index = view.load_layout(str(gds), False)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    die = top.dbbox()

    # Mark every spare by the kind of its cluster
    marks = {"grid clusters": (1000, "#d8d8d8", 8.0), "MAC clusters": (1001, "#ff8c1a", 12.0),
             "saturation clusters": (1002, "#ff4fd8", 12.0), "ring clusters": (1003, "#2fd0ff", 12.0),
             "spare clock gates": (1004, "#ffe94a", 28.0)}
    for row in rows:
        number, _, size = marks[mark_group(row["kind"])]
        width_um, height_um = library.sizes[row["master"]]
        centre_x = float(row["x_um"]) + width_um / 2
        centre_y = float(row["y_um"]) + height_um / 2
        box = db.DBox(centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2)
        top.shapes(layout.layer(number, 0)).insert(box)

    # Draw the legend under the die
    legend_layer = (1010, "#ffffff")
    text_height = die.width() / 45
    font = db.TextGenerator.default_generator()
    x = die.left
    y = die.bottom - 2 * text_height
    for label, (number, _, _) in marks.items():
        top.shapes(layout.layer(number, 0)).insert(db.DBox(x, y, x + text_height, y + text_height))
        text = font.text(label, layout.dbu, text_height / font.dheight())
        text.move(int(round((x + 1.5 * text_height) / layout.dbu)), int(round(y / layout.dbu)))
        top.shapes(layout.layer(legend_layer[0], 0)).insert(text)
        x += 1.5 * text_height + text.bbox().width() * layout.dbu + 1.5 * text_height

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
    for prefix, title in (("mac", "round stage of MAC slot"), ("sat", "saturation flag of slot")):
        if kind.startswith(prefix) and kind[len(prefix):].isdigit():
            return f"{title} {kind[len(prefix):]}"
    return {"grid": "grid", "ring": "ring logic"}.get(kind, kind)


def joined(items):
    items = list(items)
    if len(items) < 2:
        return "".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


def write_csv(path, rows, generated):
    path.parent.mkdir(parents=True, exist_ok=True)
    text = io.StringIO()
    text.write(f"# {generated}\n")
    writer = csv.DictWriter(text, fieldnames=list(rows[0]), lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    path.write_text(text.getvalue())
    say(f"wrote {path}, {len(rows)} rows")


def paragraph(text):
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False).splitlines() + [""]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines += [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]
    return lines + [""]


def write_rst(path, revision, figures, rows, gates, library, names, generated, inputs):
    clusters = defaultdict(list)
    for row in rows:
        if row["kind"] != GATE_KIND:
            clusters[row["cluster"]].append(row)
    kinds = sorted({cluster_kind(name) for name in clusters}, key=lambda kind: (kind != "grid", kind))
    is_flop = {row["name"]: "SCD" in library.pins[row["master"]] for row in rows}
    common = set.intersection(*(set(row["master"] for row in members) for members in clusters.values()))
    with_flop = {name for name, members in clusters.items() if any(is_flop[row["name"]] for row in members)}
    grid = [name for name in clusters if cluster_kind(name) == "grid"]
    grid_flops = len([name for name in with_flop if cluster_kind(name) == "grid"])
    dense_all_flop = all(name in with_flop for name in clusters if cluster_kind(name) != "grid")
    flop_masters = sorted({row["master"] for row in rows if row["kind"] != GATE_KIND and is_flop[row["name"]]})
    tie_masters = sorted({row["master"] for row in rows if row["name"].endswith("_tie_high") and row["kind"] != GATE_KIND})
    logic_masters = sorted(master for master in common if master not in ("sg13g2_tielo", "sg13g2_antennanp"))
    gate_rows = [row for row in rows if row["kind"] == GATE_KIND]
    used = [row for row in rows if row["used"] == "yes"]

    # Summary
    summary = f"Revision {revision} carries {figures['cells']} spare cells"
    if gate_rows:
        summary += (f", {figures['cluster_cells']} of them in {len(clusters)} clusters and {len(gate_rows)} in "
                    f"{len(gates)} spare clock gates with their tie cells.")
    else:
        summary += f" in {len(clusters)} clusters."
    summary += (f" They take {figures['area']:.0f} um2, which is {figures['share']:.2f}% of the area of all other "
                f"cells in the layout, not counting fill and decap. Every row lies within {figures['reach']:.0f} um "
                f"of a cluster.")
    if used:
        summary += f" {len(used)} spare cells have left the connections that the flow gave them."
    else:
        summary += f" {revision} uses none of them."
    lines = [f".. {generated}", "", "Spare cells", "===========", ""]
    lines += paragraph(summary)
    lines += paragraph(
        f"You find every spare cell in ``{names['csv']}``, with its master, its cluster and the lower-left corner "
        "of the cell in um. For a flop the table also gives the clock port that drives it, the spare clock gate on "
        "the way and its scan chain, with the position counted from ``scan_in`` and the first flop at 0. A spare "
        "counts as used when an input other than a flop's clock, scan, reset or scan enable pin has left its "
        "cluster's tie-low net, or when its output reaches anything but scan data pins and ``scan_out``.")
    lines += paragraph(
        f"The flow sizes the spares at {figures['budget']:.0f}% of the cell area that placement starts from. "
        "The routed layout holds more cells than that, the clock trees and the buffers of timing repair among "
        "them, so the share here comes out lower.")

    # Clusters
    lines += ["Clusters", "--------", ""]
    contents = (f"Every cluster holds a tie-low cell, one each of {joined(f'``{master}``' for master in logic_masters)}, "
                "whose inputs the tie-low cell holds, and the antenna diode ``sg13g2_antennanp``.")
    if with_flop:
        contents += (f" {grid_flops} of the {len(grid)} grid clusters" + (" and every dense cluster" if dense_all_flop else "")
                     + f" also hold a scan flop {joined(f'``{master}``' for master in flop_masters)}"
                     + (f" with a tie-high cell {joined(f'``{master}``' for master in tie_masters)} for its reset."
                        if tie_masters else "."))
    lines += paragraph(contents)
    lines += paragraph(
        f"The grid clusters sit on a grid of tiles no more than {figures['pitch']:.0f} um apart, one in every tile "
        "that rows cover well. The dense clusters sit around the round stage of each MAC slot, the sticky "
        "saturation flag of each slot and the ring logic. The ring's clusters alternate between ``ring_clk`` and "
        "``core_clk`` flops, so that both ends of a new ring register and its status flag find a flop nearby.")
    body = []
    for kind in kinds:
        members = [row for name, cells in clusters.items() if cluster_kind(name) == kind for row in cells]
        body.append([kind_title(kind), len({row["cluster"] for row in members}), len(members),
                     sum(1 for row in members if is_flop[row["name"]]),
                     f"{sum(library.area(row['master']) for row in members):.0f}"])
    if gate_rows:
        body.append(["spare clock gates", len(gates), len(gate_rows), 0,
                     f"{sum(library.area(row['master']) for row in gate_rows):.0f}"])
    body.append(["all", len(clusters) + len(gates), len(rows), sum(is_flop.values()), f"{figures['area']:.0f}"])
    lines += table(["around", "clusters", "cells", "flops", "area (um2)"], body)
    point = figures["reach_point"]
    lines += paragraph(
        f"The distance from a row to the nearest cluster is measured every {REACH_STEP:.0f} um along each row, "
        f"to the tie-low cell that begins each cluster. The largest is {figures['reach']:.0f} um, from the row "
        f"at y = {point[1]:.2f} um, x = {point[0]:.0f} um, to ``{figures['reach_cluster']}``. The flow reports "
        "the same distance when it lays the clusters, but placement moves their cells afterwards, so the figure "
        "here, taken from the routed layout, can be larger.")

    # Cell types
    lines += ["Cell types", "----------", ""]
    types = Counter(row["master"] for row in rows)
    used_types = Counter(row["master"] for row in used)
    lines += table(["master", "cells", "area (um2)", "used"],
                   [[f"``{master}``", types[master], f"{types[master] * library.area(master):.0f}", used_types[master]]
                    for master in sorted(types)])

    # Clock gates
    lines += ["Spare clock gates", "-----------------", ""]
    if gates:
        lines += paragraph(
            "The spare flops of each clock sit behind a spare clock gate that is held off, so that they draw no "
            "clock power until a change needs them. The gate opens when ``GATE`` or ``SCE`` is high. ``GATE`` "
            "takes ``scan_en``, so the chains still shift through the spare flops, and ``SCE`` is tied low. "
            "A metal-only change opens the gate by moving ``SCE`` off its tie-low net onto the tie-high net of a "
            "nearby cluster. The gate's own tie-low cell is then left without a load.")
        body = []
        for gate in gates:
            tie = f"``{gate['tie_net']}``, {gate['tie_distance']:.0f} um" if gate["tie"] else "none"
            body.append([f"``{gate['name']}``", f"``{gate['clock']}``", gate["flops"],
                         f"{gate['x']:.0f}, {gate['y']:.0f}", f"``{gate['gate_port'] or 'no port'}``",
                         f"``{gate['sce_net'] or 'nothing'}``",
                         f"{gate['own_tie_distance']:.0f} um" if "own_tie_distance" in gate else "none", tie])
        lines += table(["gate", "clock", "flops", "at (um)", "``GATE`` from", "``SCE`` on", "own tie-low",
                        "nearest tie-high net"], body)
        spread = [gate for gate in gates if gate.get("flop_spread")]
        text = ("Distances run along x and y between the lower-left corners of the cells, as a wire would.")
        if spread:
            text += (" The flops behind the gates lie up to "
                     + joined(f"{gate['flop_spread']:.0f} um from ``{gate['name']}``" for gate in spread)
                     + ". The clock tree on each gate's output already reaches them, so opening a gate needs no "
                     "new clock wiring.")
        lines += paragraph(text)
    else:
        lines += paragraph("This layout has no spare clock gates. Its spare flops take their clock straight from "
                           "the clock tree.")

    # Map
    lines += ["Map", "---", "", f".. image:: {names['png']}", ""]
    lines += paragraph(
        "The picture is drawn from the merged GDS. It shows the macros in green and the cell outlines in grey. "
        "The grid clusters are small light squares, and the dense clusters are larger squares, orange around the "
        "MAC slots, pink around the saturation flags and blue around the ring."
        + (" The spare clock gates and their tie cells are the largest squares, in yellow." if gates else ""))
    lines += paragraph(
        f"The table, this page and the picture are generated by ``make spare-map`` from ``{inputs['def']}`` "
        f"(SHA-256 ``{inputs['def_hash'][:16]}``) and ``{inputs['gds']}`` (SHA-256 ``{inputs['gds_hash'][:16]}``), "
        "so you should not edit them by hand.")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines).rstrip() + "\n")
    say(f"wrote {path}")


def read_settings(path, names):
    """Numeric settings of the flow's Tcl configuration"""
    if not path.is_file():
        fail(f"no input {path}")
    settings = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "set" and words[1] in names:
            try:
                settings[words[1]] = float(words[2])
            except ValueError:
                fail(f"{words[1]} in {path} is not a number: {words[2]}")
    missing = [name for name in names if name not in settings]
    if missing:
        fail(f"{path} does not set {', '.join(missing)}")
    return settings


def pick_inputs(options):
    """Final or routed DEF and the merged GDS, from the flow folder unless named"""
    flow = options.flow_dir
    def_path = options.def_path
    if def_path is None:
        if flow is None:
            fail("give --flow-dir or --def")
        final, routed = flow / "final.def", flow / "routed.def"
        if not final.is_file() and not routed.is_file():
            fail(f"no input {final} or {routed}")
        def_path = final if final.is_file() else routed
        if final.is_file() and routed.is_file() and routed.stat().st_mtime > final.stat().st_mtime:
            fail(f"{routed} is newer than {final}, so the layout is being rebuilt; run make layout first")
    gds_path = options.gds or (flow / "final.gds" if flow else None)
    if gds_path is None:
        fail("give --flow-dir or --gds")
    for path in (def_path, gds_path):
        if not path.is_file():
            fail(f"no input {path}")
    if gds_path.stat().st_mtime < def_path.stat().st_mtime:
        fail(f"{gds_path} is older than {def_path}, so it may show another layout")
    return def_path, gds_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-dir", type=Path, help="flow folder with final.def or routed.def and final.gds")
    parser.add_argument("--def", dest="def_path", type=Path, help="routed or final DEF, instead of the flow folder's")
    parser.add_argument("--gds", type=Path, help="merged GDS for the picture, instead of the flow folder's")
    parser.add_argument("--lef", type=Path, action="append",
                        help="cell and macro LEFs, the platform's cells and the kit's SRAMs if none is given")
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--rst", type=Path, required=True)
    parser.add_argument("--png", type=Path, required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--config", type=Path, default=Path("flow/config.tcl"),
                        help="flow settings, for the spare pitch and share")
    parser.add_argument("--revision", default="B0")
    options = parser.parse_args()

    # Check the inputs before the long reads
    def_path, gds_path = pick_inputs(options)
    settings = read_settings(options.config, ("spare_pitch", "spare_share"))
    inputs = {"def": def_path, "gds": gds_path, "def_hash": digest(def_path), "gds_hash": digest(gds_path)}
    say(f"layout {def_path} (sha256 {inputs['def_hash']}) and {gds_path} (sha256 {inputs['gds_hash']})")
    library = Library(options.lef or [CELL_LEF] + [SRAM_LEF / f"{name}.lef" for name in MACROS])
    design = Design(def_path)

    # Tabulate every spare
    rows, tracer = tabulate(design, library)
    counts = Counter(row["kind"] for row in rows)
    say(f"{len(rows)} spare cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    used = [row["name"] for row in rows if row["used"] == "yes"]
    if used:
        say(f"note: {len(used)} spare cells look used, {used[0]} first")

    # Measure the share and the reach
    spare_area = sum(library.area(row["master"]) for row in rows)
    spare_names = {row["name"] for row in rows}
    other_area = sum(library.area(master) for name, (master, *_) in design.components.items()
                     if name not in spare_names and library.counts_as_cell(master) and master in library.sizes)
    unknown = sorted({master for master, *_ in design.components.values() if master not in library.sizes})
    if unknown:
        fail(f"no LEF view of {len(unknown)} masters, {unknown[0]} first")
    points = cluster_points(rows)
    reach, reach_point, reach_cluster = farthest_row_point(design, points)
    figures = {"cells": len(rows), "area": spare_area, "share": 100 * spare_area / other_area, "reach": reach,
               "reach_point": reach_point, "reach_cluster": reach_cluster, "pitch": settings["spare_pitch"],
               "budget": 100 * settings["spare_share"],
               "cluster_cells": sum(1 for row in rows if row["kind"] != GATE_KIND),
               "gate_cells": sum(1 for row in rows if row["kind"] == GATE_KIND)}
    say(f"{len(points)} clusters, {spare_area:.0f} um2, {figures['share']:.2f}% of {other_area:.0f} um2 of other cells, "
        f"every row within {reach:.0f} um of a cluster")
    if reach > settings["spare_pitch"]:
        say(f"note: a row lies {reach:.0f} um from the nearest cluster, more than {settings['spare_pitch']:.0f} um")
    gates = describe_gates(rows, design, library, tracer)

    # Write the table, the page and the picture
    command = "python3 flow/spare_map.py " + shlex.join(sys.argv[1:])
    generated = f"Generated by {command} (make spare-map) from {def_path} and {gds_path}. Do not edit."
    write_csv(options.csv, rows, generated)
    write_rst(options.rst, options.revision, figures, rows, gates, library,
              {"csv": options.csv.name, "png": options.png.name}, generated, inputs)
    draw(rows, library, gds_path, options.png, options.width, generated)
    say("PASS")


if __name__ == "__main__":
    main()
