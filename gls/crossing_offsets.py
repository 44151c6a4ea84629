#!/usr/bin/env python3
"""Clock offsets at the crossings of each bench run with delays, by revision, corner, entry and seed"""

import argparse
import json
import re
import sys
from pathlib import Path

BINS = 8
LINE = re.compile(r"^GLS-CROSS (?P<kind>\w+) (?P<start>\d+) (?P<to_core>\d+|-|none) (?P<to_ring>\d+|-|none) "
                  r"(?P<core_period>\d+|-) (?P<ring_period>\d+|-)$")
WATCHING = re.compile(r"^GLS-CROSSMON watching ")
TOTAL = re.compile(r"^GLS-CROSSMON (\d+) events, (\d+) without a closing edge$")

# Offsets that each kind carries, by the clock whose next edge closes them
TARGETS = {
    "update": ("core_clk",),
    "control": ("core_clk",),
    "status": ("ring_clk",),
    "core_rst_n_fall": ("core_clk", "ring_clk"),
    "core_rst_n_rise": ("core_clk", "ring_clk"),
    "ring_rst_n_fall": ("core_clk", "ring_clk"),
    "ring_rst_n_rise": ("core_clk", "ring_clk"),
}
FIELD = {"core_clk": "to_core", "ring_clk": "to_ring"}
REQUIRED = ("control", "status", "core_rst_n_rise", "ring_rst_n_rise")
COLUMNS = ["revision", "corner", "entry", "seed", "then_seed", "crossing", "events", "at_period", "no_edge",
           "min_ns", "max_ns", "bins_hit", "bins"]


def say(text):
    print(f"crossings: {text}", flush=True)


class Fault(Exception):
    pass


def read_run(log, core_period, ring_period):
    """Offsets of one run by crossing: every value, those with both clocks at their period, and the open ones"""
    if not log.is_file():
        raise Fault(f"no log {log}")
    crossings = {}
    watching = 0
    total = None
    lines = 0
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), start=1):
        if line.startswith("GLS-CROSSMON"):
            if WATCHING.match(line):
                watching += 1
                continue
            found = TOTAL.match(line)
            if not found:
                raise Fault(f"{log} line {number}: unparsed line: {line}")
            total = (int(found[1]), int(found[2]))
            continue
        if not line.startswith("GLS-CROSS"):
            continue
        found = LINE.match(line)
        if not found or found["kind"] not in TARGETS:
            raise Fault(f"{log} line {number}: unparsed line: {line}")
        lines += 1
        kind = found["kind"]
        for clock in ("core_clk", "ring_clk"):
            value = found[FIELD[clock]]
            if (clock in TARGETS[kind]) == (value == "-"):
                raise Fault(f"{log} line {number}: unparsed line, {kind} with {FIELD[clock]} {value}: {line}")
        periods_held = (found["core_period"] != "-" and abs(int(found["core_period"]) - core_period) <= 1
                        and found["ring_period"] != "-" and abs(int(found["ring_period"]) - ring_period) <= 1)
        for clock in TARGETS[kind]:
            record = crossings.setdefault((kind, clock), {"events": 0, "no_edge": 0, "offsets": []})
            record["events"] += 1
            value = found[FIELD[clock]]
            if value == "none":
                record["no_edge"] += 1
            elif periods_held:
                record["offsets"].append(int(value))
    if watching != 1:
        raise Fault(f"{log}: {watching} monitor start lines instead of one, so the crossing monitor did not run")
    if total is None:
        raise Fault(f"{log}: no monitor total, so the run ended before the monitor's last line")
    if total[0] != lines:
        raise Fault(f"{log}: {lines} crossing lines, but the monitor counted {total[0]}")
    missing = [kind for kind in REQUIRED if not any(key[0] == kind for key in crossings)]
    if missing:
        raise Fault(f"{log}: no {', '.join(missing)} crossing in the run")
    return crossings


def bins_of(offsets, core_period):
    return sorted({(value % core_period) * BINS // core_period for value in offsets})


def bin_map(hit):
    return "".join("#" if index in hit else "." for index in range(BINS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="bench folders, each with its summary.json")
    parser.add_argument("--out", required=True, help="table to write (TSV)")
    parser.add_argument("--entry", action="append", default=[], help="only these entries")
    parser.add_argument("--core-period-ns", type=float, default=8.138)
    parser.add_argument("--ring-period-ns", type=float, default=40.0)
    options = parser.parse_args()

    core_period = round(options.core_period_ns * 1000)
    ring_period = round(options.ring_period_ns * 1000)
    rows = []
    union = {}
    faults = []
    for folder in map(Path, options.folders):
        summary_path = folder / "summary.json"
        try:
            summary = json.loads(summary_path.read_text())
            revision, corner = summary["revision"], summary["corner"]
            runs = [(run["run"], run["entry"], run["seed"], run["then_seed"]) for run in summary["runs"]]
        except (OSError, ValueError, KeyError, TypeError) as error:
            faults.append(f"{summary_path} unreadable: {error!r}")
            continue
        runs = [run for run in runs if not options.entry or run[1] in options.entry]
        if not runs:
            faults.append(f"{summary_path} lists no run to read")
            continue
        say(f"{folder}: {revision} {corner}, {len(runs)} runs")
        for name, entry, seed, then_seed in runs:
            try:
                crossings = read_run(folder / name / "sim.log", core_period, ring_period)
            except Fault as fault:
                faults.append(str(fault))
                continue
            for (kind, clock), record in sorted(crossings.items()):
                offsets = record["offsets"]
                hit = bins_of(offsets, core_period)
                rows.append({"revision": revision, "corner": corner, "entry": entry,
                             "seed": str(seed), "then_seed": str(then_seed or "-"), "crossing": f"{kind}>{clock}",
                             "events": record["events"], "at_period": len(offsets), "no_edge": record["no_edge"],
                             "min_ns": f"{min(offsets) / 1000:.3f}" if offsets else "-",
                             "max_ns": f"{max(offsets) / 1000:.3f}" if offsets else "-",
                             "bins_hit": len(hit), "bins": bin_map(hit)})
                key = (revision, corner, entry, f"{kind}>{clock}")
                union.setdefault(key, {"seeds": set(), "own": None, "hit": set()})
                union[key]["seeds"].add(seed)
                union[key]["hit"].update(hit)
                if name == entry:
                    union[key]["own"] = len(hit)

    if faults:
        for fault in faults:
            say(f"FAIL, {fault}")
        sys.exit(1)

    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"# generated by gls/crossing_offsets.py from {' '.join(options.folders)}, do not edit",
             f"# offsets in ns from the start edge to the next edge of the named clock, at ports; bins are "
             f"eighths of the {options.core_period_ns} ns core period, of the offset modulo that period",
             "\t".join(COLUMNS)]
    lines += ["\t".join(str(row[column]) for column in COLUMNS) for row in rows]
    out.write_text("\n".join(lines) + "\n")

    # Print the table, then each entry's bins over all its seeds
    say(f"{'rev':3s} {'corner':6s} {'entry':10s} {'seed':>4s} {'then':>4s} {'crossing':26s} {'events':>6s} "
        f"{'period':>6s} {'open':>4s} {'min ns':>7s} {'max ns':>7s} bins")
    for row in rows:
        say(f"{row['revision']:3s} {row['corner']:6s} {row['entry']:10s} {row['seed']:>4s} "
            f"{row['then_seed']:>4s} {row['crossing']:26s} {row['events']:6d} {row['at_period']:6d} "
            f"{row['no_edge']:4d} {row['min_ns']:>7s} {row['max_ns']:>7s} {row['bins_hit']}/{BINS} {row['bins']}")
    say("bins hit at the entry's own seed and over all its seeds:")
    for (revision, corner, entry, crossing), item in sorted(union.items()):
        own = "-" if item["own"] is None else f"{item['own']}/{BINS}"
        say(f"{revision:3s} {corner:6s} {entry:10s} {crossing:26s} own seed {own:>4s}, "
            f"{len(item['seeds'])} seeds {len(item['hit'])}/{BINS} {bin_map(item['hit'])}")
    say(f"PASS, {len(rows)} rows from {len({(r['revision'], r['corner'], r['entry'], r['seed']) for r in rows})} "
        f"runs written to {out}")


if __name__ == "__main__":
    main()
