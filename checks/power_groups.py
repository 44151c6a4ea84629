#!/usr/bin/env python3
"""Power by group and clock-gating coverage by unit"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP = re.compile(r"^sg13g2_s?df")
GATE = "sg13g2_slgcp_1"
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv)_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def fail(text):
    print(f"power-groups: FAIL, {text}")
    sys.exit(1)


def unit_of(name):
    name = name.lstrip("\\")
    head = name.split(".")[0]
    if "." not in name:
        return "spares" if head.startswith("spare_") else "top"
    return head


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} and {net: driving instance}."""
    text = Path(path).read_text()
    body = text[text.find("module"):]
    instances = {}
    drivers = {}
    for cell, name, pins in INSTANCE.findall(body):
        name = name.strip().lstrip("\\")
        connections = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(pins)}
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    if not instances:
        fail(f"no cell instances read from {path}")
    return instances, drivers


def clock_source(instances, drivers, net):
    """Follow a clock net back through buffers and inverters: the gate found, or None."""
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, pins = instances[driver]
        if cell == GATE:
            return driver
        if not CLOCK_PASS.match(cell):
            return None
        net = pins.get("A")
        if net is None:
            return None
    fail(f"clock path longer than 64 cells at {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instances.tsv of the power check")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--name", required=True, help="revision named in the tables")
    parser.add_argument("--out", required=True, help="table in reStructuredText")
    options = parser.parse_args()

    # Read the netlist
    print(f"power-groups: reading {options.netlist}", flush=True)
    instances, drivers = read_netlist(options.netlist)
    clock_cells = set()
    for name, (cell, pins) in instances.items():
        if cell == GATE or (CLOCK_PASS.match(cell) and name.startswith(("clkbuf", "clkload"))):
            clock_cells.add(name)

    # Sort the power of each instance into its group
    print(f"power-groups: reading {options.instances}", flush=True)
    lines = Path(options.instances).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or lines[0].split("\t")[-1] != "total_w":
        fail(f"{options.instances} has no header of instance, cell, ..., total_w")
    groups = defaultdict(float)
    total = 0.0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{options.instances}:{number} has {len(fields)} fields")
        name, cell, *_, watts = fields
        try:
            milliwatts = float(watts) * 1000.0
        except ValueError:
            fail(f"{options.instances}:{number} has no number in total_w")
        total += milliwatts
        if cell.startswith("RM_IHPSG13"):
            group = f"macros {unit_of(name)}"
        elif FLOP.match(cell):
            group = f"flops {unit_of(name)}"
        elif name in clock_cells:
            group = "clock gates" if cell == GATE else "clock tree buffers"
        elif cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
            group = "fill"
        else:
            group = "other cells"
        groups[group] += milliwatts

    # Count gated flops by unit
    gated = defaultdict(int)
    flops = defaultdict(int)
    for name, (cell, pins) in instances.items():
        if not FLOP.match(cell):
            continue
        unit = unit_of(name)
        flops[unit] += 1
        if "CLK" not in pins:
            fail(f"flop {name} has no CLK connection")
        if clock_source(instances, drivers, pins["CLK"]) is not None:
            gated[unit] += 1
    if not flops:
        fail("no flops found in the netlist")

    # Write the tables
    out = [f"Power of revision {options.name} by group, in mW", "", ".. list-table::", "   :header-rows: 1", "",
           "   * - group", "     - mW"]
    order = sorted(groups, key=lambda key: (key.split()[0] != "flops", key.split()[0] != "clock",
                                            key.split()[0] != "macros", -groups[key]))
    for group in order:
        out += [f"   * - {group}", f"     - {groups[group]:.3f}"]
    out += ["   * - total", f"     - {total:.3f}", ""]
    out += [f"Clock gating of revision {options.name} by unit", "", ".. list-table::", "   :header-rows: 1", "",
            "   * - unit", "     - flops", "     - behind a clock gate", "     - share"]
    for unit in sorted(flops):
        out += [f"   * - {unit}", f"     - {flops[unit]}", f"     - {gated[unit]}",
                f"     - {100.0 * gated[unit] / flops[unit]:.1f}%"]
    all_flops = sum(flops.values())
    all_gated = sum(gated.values())
    out += ["   * - all", f"     - {all_flops}", f"     - {all_gated}", f"     - {100.0 * all_gated / all_flops:.1f}%", ""]
    Path(options.out).write_text("\n".join(out))
    print(f"power-groups: {total:.3f} mW in {len(groups)} groups, {all_gated} of {all_flops} flops gated")
    print(f"power-groups: wrote {options.out}")


if __name__ == "__main__":
    main()
