#!/usr/bin/env python3
# Buffers and inverters behind tie cells

import argparse
import re
import sys

TIE_VALUES = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
GROUPS = [
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("fanout", re.compile(r"^fanout\d+$")),
    ("synthesis", re.compile(r"^_\d+_$")),
]
PIN_CLASSES = ["RESET_B", "D", "SCD_SCE", "other"]
COLUMNS = ["revision", "stage", "group", "cells", "new", "area_um2", "high", "low"] + PIN_CLASSES + ["source"]
ADDS_CELLS = re.compile(r"^\s*(global_placement\b.*-timing_driven|repair_design|repair_timing|repair_tie_fanout|"
                        r"buffer_ports|insert_buffer|clock_tree_synthesis|source)\b")


class TieoffError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise TieoffError(f"cannot read LEF {path}: {error}")
        master = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "outputs": set()}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master["size"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        raise TieoffError("no MACRO in the LEF files")
    for name, master in masters.items():
        if master["size"] is None:
            raise TieoffError(f"LEF macro {name} has no SIZE")
    return masters


def section_count(line, name):
    words = line.split()
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise TieoffError(f"unparsed {name} header: {line.strip()}")
    return int(words[1])


def read_def(path, masters):
    try:
        handle = open(path)
    except OSError as error:
        raise TieoffError(f"stage file {path} is missing: {error.strerror}")
    insts = {}
    nets = {}
    component_count = net_count = None
    section = None
    statement = []
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    component_count = section_count(stripped, "COMPONENTS")
                    section = "components"
                elif stripped.startswith("NETS "):
                    net_count = section_count(stripped, "NETS")
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                if statement:
                    raise TieoffError(f"{path}:{number}: statement not closed before {stripped}")
                section = None
                continue
            if not statement and not stripped.startswith("- "):
                raise TieoffError(f"{path}:{number}: unparsed line in {section}: {stripped[:80]}")
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if section == "components":
                name, master = words[1], words[2]
                if master not in masters:
                    raise TieoffError(f"{path}:{number}: master {master} of {name} is in no LEF")
                insts[name] = master
            else:
                nets[words[1]] = net_pins(words, path, number)
    if component_count is None or net_count is None:
        raise TieoffError(f"{path} has no COMPONENTS or no NETS section")
    if section is not None or statement:
        raise TieoffError(f"{path} ends inside its {section} section")
    if len(insts) != component_count or len(nets) != net_count:
        raise TieoffError(f"{path}: read {len(insts)} of {component_count} components, "
                          f"{len(nets)} of {net_count} nets")
    return insts, nets


def net_pins(words, path, number):
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise TieoffError(f"{path}:{number}: unparsed connection in net {words[1]}")
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    if index < len(words) and words[index] not in ("+", ";"):
        raise TieoffError(f"{path}:{number}: unparsed net {words[1]} at {words[index]}")
    return pins


def group_of(name):
    for group, pattern in GROUPS:
        if pattern.match(name):
            return group
    return "other"


def pin_class(pin):
    if pin in ("RESET_B", "D"):
        return pin
    if pin in ("SCD", "SCE"):
        return "SCD_SCE"
    return "other"


def count_stage(path, masters):
    insts, nets = read_def(path, masters)

    # Split each net into its drivers and its loads
    drivers = {}
    loads = {}
    for net, pins in nets.items():
        net_drivers = []
        net_loads = []
        for inst, pin in pins:
            if inst == "PIN":
                net_loads.append((inst, pin))
                continue
            if inst not in insts:
                raise TieoffError(f"{path}: net {net} names unknown component {inst}")
            master = masters[insts[inst]]
            if pin in master["outputs"]:
                net_drivers.append(inst)
            else:
                net_loads.append((inst, pin))
        drivers[net] = net_drivers
        loads[net] = net_loads
    output_net = {}
    for net, net_drivers in drivers.items():
        for inst in net_drivers:
            output_net[inst] = net

    # Follow constants from the tie cells through buffers and inverters
    value = {}
    ties = [inst for inst, master in insts.items() if master in TIE_VALUES]
    frontier = []
    for inst in ties:
        net = output_net.get(inst)
        if net is not None and all(insts[driver] in TIE_VALUES for driver in drivers[net]):
            value[net] = TIE_VALUES[insts[inst]]
            frontier.append(net)
    constant_cells = {}
    while frontier:
        net = frontier.pop()
        for inst, pin in loads[net]:
            if inst == "PIN" or pin != "A":
                continue
            master = insts[inst]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                continue
            out = output_net.get(inst)
            level = value[net] if BUFFER.match(master) else 1 - value[net]
            constant_cells[inst] = level
            if out is None or out in value or len(drivers[out]) != 1:
                continue
            value[out] = level
            frontier.append(out)

    # Sum cells, area and fed pins by group, spare cells aside
    counted = {inst for inst in constant_cells if not inst.startswith("spare_")}
    rows = {}
    for group in ["tie"] + [name for name, _ in GROUPS] + ["other"]:
        rows[group] = {"cells": 0, "area_um2": 0.0, "high": 0, "low": 0, "names": set(),
                       **{pin: 0 for pin in PIN_CLASSES}}
    spare_ties = 0
    for inst in ties:
        if inst.startswith("spare_"):
            spare_ties += 1
            continue
        row = rows["tie"]
        add_cell(row, inst, insts[inst], masters, TIE_VALUES[insts[inst]])
        add_loads(row, loads.get(output_net.get(inst), []), counted)
    for inst in counted:
        row = rows[group_of(inst)]
        add_cell(row, inst, insts[inst], masters, constant_cells[inst])
        add_loads(row, loads.get(output_net.get(inst), []), counted)
    return rows, spare_ties, len(insts)


def add_cell(row, inst, master, masters, level):
    row["cells"] += 1
    row["area_um2"] += masters[master]["size"]
    row["high" if level else "low"] += 1
    row["names"].add(inst)


def add_loads(row, net_loads, counted):
    for inst, pin in net_loads:
        if inst in counted and pin == "A":
            continue
        row[pin_class(pin) if inst != "PIN" else "other"] += 1


def stage_commands(path, seen=None):
    seen = seen or set()
    if path in seen:
        return []
    seen.add(path)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TieoffError(f"cannot read flow script {path}: {error}")
    commands = []
    for number, line in enumerate(lines, 1):
        match = ADDS_CELLS.match(line)
        if not match:
            if "odb::dbInst_create" in line:
                commands.append(f"{path}:{number} {line.strip()}")
            continue
        if match.group(1) == "source":
            words = line.split()
            if len(words) == 2 and words[1].startswith("flow/") and words[1] != "flow/setup.tcl":
                commands += stage_commands(words[1], seen)
            continue
        commands.append(f"{path}:{number} {line.strip()}")
    return commands


def attribute(results, scripts):
    # Name the stage where each group first gains cells, and the commands of
    # that stage's script that can add cells
    lines = []
    for result in results:
        for group, row in result["rows"].items():
            if not row["new"]:
                continue
            if result["stage"] == "synth":
                where = ["synthesis (the netlist as written)"]
            elif result["stage"] in scripts:
                where = stage_commands(scripts[result["stage"]]) or ["no command of the script adds cells"]
            else:
                raise TieoffError(f"stage {result['stage']} adds {row['new']} {group} cells and has no script")
            lines.append(f"{result['revision']} {result['stage']}: {row['new']} {group} cells first seen, added by "
                         + "; ".join(where))
    return lines


def write_outputs(results, tsv_path, summary_path, attribution):
    with open(tsv_path, "w") as tsv:
        tsv.write("# Generated by flow/tieoffs.py (make tieoffs). Do not edit.\n")
        tsv.write("\t".join(COLUMNS) + "\n")
        for result in results:
            for group, row in result["rows"].items():
                values = [result["revision"], result["stage"], group, row["cells"], row["new"],
                          f"{row['area_um2']:.2f}", row["high"], row["low"]]
                values += [row[pin] for pin in PIN_CLASSES] + [result["source"]]
                tsv.write("\t".join(str(value) for value in values) + "\n")

    lines = ["Tie cells and the buffers and inverters fed by tie cells alone, spare cells aside", ""]
    header = f"{'revision':8} {'stage':12} {'ties':>5} {'rebuffer':>8} {'fanout':>6} {'synth':>5} {'other':>5} " \
             f"{'buffers':>7} {'new':>5} {'area um2':>9} {'RESET_B':>7} {'D':>5} {'SCD/SCE':>7} {'other':>5}"
    lines.append(header)
    for result in results:
        rows = result["rows"]
        buffers = [rows[group] for group in rows if group != "tie"]
        total = sum(row["cells"] for row in buffers)
        new = sum(row["new"] for row in buffers)
        area = sum(row["area_um2"] for row in buffers)
        pins = [sum(row[pin] for row in buffers) for pin in PIN_CLASSES]
        lines.append(f"{result['revision']:8} {result['stage']:12} {rows['tie']['cells']:>5} "
                     f"{rows['rebuffer']['cells']:>8} {rows['fanout']['cells']:>6} {rows['synthesis']['cells']:>5} "
                     f"{rows['other']['cells']:>5} {total:>7} {new:>5} {area:>9.1f} "
                     + " ".join(f"{count:>{width}}" for count, width in zip(pins, (7, 5, 7, 5))))
    lines += ["", "Pins fed straight by the tie cells (RESET_B, D, SCD/SCE, other), spare ties left out:", ""]
    for result in results:
        tie = result["rows"]["tie"]
        lines.append(f"{result['revision']:8} {result['stage']:12} {tie['RESET_B']:>7} {tie['D']:>5} "
                     f"{tie['SCD_SCE']:>7} {tie['other']:>5}   ({result['spare_ties']} spare ties)")
    others = sorted({name for result in results for name in result["rows"]["other"]["names"]})
    if others:
        lines += ["", f"Names in the group other ({len(others)}): " + " ".join(others[:20])
                  + (" ..." if len(others) > 20 else "")]
    lines += ["", "Where each group first gains cells:", ""] + attribution
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count tie cells and the buffers behind them at each stage.")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF")
    parser.add_argument("--stage", nargs=4, action="append", required=True,
                        metavar=("REVISION", "STAGE", "DEF", "SOURCE"),
                        help="a stage's DEF, and the database or netlist that it was written from")
    parser.add_argument("--script", nargs=2, action="append", default=[], metavar=("STAGE", "SCRIPT"),
                        help="the flow script that makes a layout stage")
    parser.add_argument("--max-buffers", type=int, default=None,
                        help="fail where a stage has more buffers and inverters behind ties than this")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        results = []
        last_synth = last_layout = None
        for revision, stage, path, source in args.stage:
            rows, spare_ties, components = count_stage(path, masters)

            # Count the cells that the stage before did not have behind a tie
            # A later revision's synthesis is a reference only, so it is
            # compared with the synthesis before it and stays out of the chain.
            names = {group: row["names"] for group, row in rows.items()}
            before = last_synth if stage == "synth" else last_layout
            for group, row in rows.items():
                row["new"] = len(row["names"] - before[group]) if before else row["cells"]
            if stage == "synth":
                last_synth = names
                last_layout = last_layout or names
            else:
                last_layout = names

            buffers = sum(row["cells"] for group, row in rows.items() if group != "tie")
            print(f"tieoffs: {revision} {stage}: {components} components, {rows['tie']['cells']} tie cells "
                  f"of {rows['tie']['area_um2']:.0f} um2, {buffers} buffers and inverters behind ties ({rows['rebuffer']['cells']} rebuffer, "
                  f"{rows['fanout']['cells']} fanout, {rows['synthesis']['cells']} synthesis, "
                  f"{rows['other']['cells']} other)", flush=True)
            results.append({"revision": revision, "stage": stage, "source": source,
                            "rows": rows, "spare_ties": spare_ties})
        attribution = attribute(results, dict(args.script))
    except TieoffError as error:
        print(f"tieoffs: FAIL, {error}", file=sys.stderr)
        return 1

    for line in write_outputs(results, args.tsv, args.summary, attribution):
        print(line)
    print(f"tieoffs: wrote {args.tsv} and {args.summary}")

    # Hold every stage to the limit
    if args.max_buffers is None:
        return 0
    over = []
    for result in results:
        buffers = sum(row["cells"] for group, row in result["rows"].items() if group != "tie")
        if buffers > args.max_buffers:
            over.append(f"{result['revision']} {result['stage']} {buffers}")
    if over:
        print(f"tieoffs: FAIL, buffers and inverters behind ties above {args.max_buffers}: " + ", ".join(over))
        return 1
    print(f"tieoffs: PASS, at most {args.max_buffers} buffers and inverters behind ties at each of "
          f"{len(results)} stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
