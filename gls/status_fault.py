#!/usr/bin/env python3
"""Faults of the status load in a copy of an SDF"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from status_sweep import query  # noqa: E402

GATE_SETUP = re.compile(r"^(\s*\(SETUP \((?:posedge|negedge) GATE\) \(posedge CLK\) )\(([^)]*)\)(\)\s*)$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def say(text):
    print(f"status-fault: {text}", flush=True)


def sdf_name(name):
    return re.sub(r"([.$\[\]])", r"\\\1", name.lstrip("\\"))


def gate_setup(lines, found, args):
    """Raise both setup entries of the status clock gate's enable"""
    gate = found["gate"]
    if not gate:
        return f"ring_status_q has no clock gate in {args.netlist}"
    instance = f"(INSTANCE {sdf_name(gate)})"
    starts = [number for number, line in enumerate(lines) if line.strip() == instance]
    if len(starts) != 1:
        return f"{len(starts)} entries of {gate}"
    changed = 0
    for number in range(starts[0] + 1, len(lines)):
        if lines[number].lstrip().startswith("(INSTANCE"):
            break
        match = GATE_SETUP.match(lines[number])
        if match:
            values = ":".join(f"{args.ns:.4f}" if value else "" for value in match.group(2).split(":"))
            lines[number] = f"{match.group(1)}({values}){match.group(3)}"
            say(lines[number].strip())
            changed += 1
    return None if changed == 2 else f"{changed} setup entries of GATE changed, expected two"


def late_clear(lines, found, args):
    """Make the wire into the strobe flop's clear later"""
    wire = re.compile(r"^(\s*\(INTERCONNECT \S+ " + re.escape(sdf_name(found["strobe"])) + r"\.RESET_B )(.*)\)\s*$")
    changed = 0
    for number, line in enumerate(lines):
        match = wire.match(line)
        if match:
            delays = NUMBER.sub(lambda item: f"{float(item.group()) + args.ns:.4f}", match.group(2))
            lines[number] = f"{match.group(1)}{delays})\n"
            say(f"{line.strip()} -> {lines[number].strip()}")
            changed += 1
    return None if changed == 1 else f"{changed} wires into the strobe's clear, expected one"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=("gate-setup", "late-clear"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--ns", type=float, required=True, help="setup limit, or delay added to the clear")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    found = query(args.netlist)
    lines = Path(args.sdf).read_text().splitlines(keepends=True)
    problem = {"gate-setup": gate_setup, "late-clear": late_clear}[args.fault](lines, found, args)
    if problem:
        say(f"FAIL, {problem} in {args.sdf}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(lines))
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
