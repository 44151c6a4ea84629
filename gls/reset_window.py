#!/usr/bin/env python3
"""Status load at a late core reset: timing window and sweep with delays."""

import argparse
import csv
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from status_sweep import Netlist, escaped, sdf_name  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TOP = "exu_reset_window_tb"
BENCH = ROOT / "gls" / "reset_window_tb.sv"
PROBE_FILE = "reset_window_probes.svh"
RUN_VERDICT = r"^RESET-WINDOW-RUN (?P<verdict>PASS|FAIL)\b"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CORE_PERIOD_PS = 8138
BITS = 15
MIN_DIFFERENCE = 4
MAX_LEAD_STEP_PS = 50
MIN_PHASES = 8
STROBE_D_NET = r"\u_ring.status_strobe_next"


def say(text):
    print(f"reset-window: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


# Timing: lead times and the window from the path figures

def read_paths(path):
    """Figures of one corner's path table, by margins, figure and bit."""
    if not path.is_file():
        fail(f"no path table {path}")
    figures = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                key = (row["margins"], row["figure"], int(row["bit"]))
                figures[key] = {"lead": float(row["lead_ns"]) if row["lead_ns"] else None,
                                "arrival": float(row["arrival_ns"]), "start": row["start"], "end": row["end"],
                                "cells": int(row["cells"])}
            except (KeyError, ValueError, TypeError) as error:
                fail(f"{path}: row cannot be read ({error}): {row}")
    return figures


FIGURES = ["L_ring_max", "L_ring_min", "L_core_max_req", "L_core_min_req", "L_core_max_ack", "L_core_min_ack",
           "hold_to_ring_max", "hold_to_ring_min"]


def bit_window(figures, margins, bit):
    """Lead times of one bit and the leads at which it can load a reloaded word.

    A reloaded bit reaches ring_status_q in time for the ring edge only if a
    core edge falls after the core side's clear has reached status_hold_q and
    early enough for the word to cross before the ring edge's hold limit,
    while the ring side's clear has not yet reached the enable."""
    def get(figure, field="lead"):
        return figures[(margins, figure, bit)][field]

    ring_max, ring_min = get("L_ring_max"), get("L_ring_min")
    # Times after the ring edge at the port by which the data pin must be
    # still (setup) and before which it must not move (hold)
    setup_by = get("L_ring_max", "arrival") - ring_max
    hold_until = get("L_ring_min", "arrival") - ring_min
    core_max = max(get("L_core_max_req"), get("L_core_max_ack"))
    core_min = min(get("L_core_min_req"), get("L_core_min_ack"))
    cross_max = get("hold_to_ring_max", "arrival")
    cross_min = get("hold_to_ring_min", "arrival")
    possible = (core_min + cross_min - hold_until, ring_max)
    certain = (core_max + cross_max - setup_by, ring_min)
    return {"bit": bit, "ring_min": ring_min, "ring_max": ring_max, "core_min": core_min, "core_max": core_max,
            "cross_min": cross_min, "cross_max": cross_max, "setup_by": setup_by, "hold_until": hold_until,
            "possible_low": possible[0], "possible_high": possible[1], "possible_width": possible[1] - possible[0],
            "certain_low": certain[0], "certain_high": certain[1], "certain_width": certain[1] - certain[0],
            # core edge ahead of the ring edge at the port, at the longest lead
            "phase_low": cross_min - hold_until, "phase_high": ring_max - core_min}


def timing(args):
    paths = Path(args.paths)
    rows = []
    summary = []
    worst_hold = None
    for name, corner in CORNERS.items():
        figures = read_paths(paths / f"status_reset_paths_{corner}.tsv")
        for margins in ("sdf", "signoff"):
            for figure in FIGURES:
                bits = sorted(bit for (m, f, bit) in figures if m == margins and f == figure)
                if bits != list(range(BITS)):
                    fail(f"{corner} {margins} {figure}: bits {bits}, expected 0 to {BITS - 1}")
            windows = [bit_window(figures, margins, bit) for bit in range(BITS)]
            for window in windows:
                rows.append({"corner": name, "margins": margins, **{key: (f"{value:.4f}" if isinstance(value, float)
                                                                           else value)
                                                                    for key, value in window.items()}})

            def path_of(figure, bit):
                found = figures[(margins, figure, bit)]
                return f"{found['start']} -> {found['end']}, {found['cells']} cells"

            ring_late = max(windows, key=lambda w: w["ring_max"])
            ring_early = min(windows, key=lambda w: w["ring_min"])
            core_late = max(windows, key=lambda w: w["core_max"])
            core_early = min(windows, key=lambda w: w["core_min"])
            widest = max(windows, key=lambda w: w["possible_width"])
            label = f"{name} {'with sign-off margins' if margins == 'signoff' else 'SDF, no margins'}"
            summary += [
                f"{label}: L_ring {ring_early['ring_min']:.3f} to {ring_late['ring_max']:.3f} ns "
                f"(earliest at bit {ring_early['bit']}, latest at bit {ring_late['bit']}: "
                f"{path_of('L_ring_max', ring_late['bit'])})",
                f"{label}: L_core {core_early['core_min']:.3f} to {core_late['core_max']:.3f} ns "
                f"(earliest at bit {core_early['bit']}: {path_of('L_core_min_req', core_early['bit'])}; "
                f"latest at bit {core_late['bit']})",
                f"{label}: status_hold_q to ring_status_q/D {min(w['cross_min'] for w in windows):.3f} to "
                f"{max(w['cross_max'] for w in windows):.3f} ns after the core_clk edge at the port",
            ]
            if widest["possible_width"] > 0:
                summary.append(
                    f"{label}: WINDOW, bit {widest['bit']} can load a reloaded or changing word at leads "
                    f"{widest['possible_low']:.3f} to {widest['possible_high']:.3f} ns "
                    f"({widest['possible_width'] * 1000:.0f} ps), where a core_clk edge falls at least "
                    f"{widest['core_min']:.3f} ns after the fall and at least {widest['phase_low']:.3f} ns ahead "
                    f"of the ring edge at the ports; "
                    f"{sum(w['possible_width'] > 0 for w in windows)} of {BITS} bits have such leads")
            else:
                summary.append(f"{label}: no window, the ring side's clear arrives "
                               f"{-widest['possible_width'] * 1000:.0f} ps or more ahead of any reloaded bit "
                               f"(closest at bit {widest['bit']})")
            certain = max(windows, key=lambda w: w["certain_width"])
            if certain["certain_width"] >= 0:
                summary.append(f"{label}: bit {certain['bit']} loads a reloaded word at every phase that puts a "
                               f"core edge in time, at leads {certain['certain_low']:.3f} to "
                               f"{certain['certain_high']:.3f} ns")
            if margins == "signoff" and (worst_hold is None or ring_late["ring_max"] > worst_hold[0]):
                worst_hold = (ring_late["ring_max"], name, ring_late["bit"], path_of("L_ring_max", ring_late["bit"]))
    summary.append(f"lead that holds the last word at every corner with sign-off's margins: "
                   f"{worst_hold[0]:.3f} ns, set at {worst_hold[1]} by bit {worst_hold[2]} ({worst_hold[3]})")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "window.tsv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)
    (out / "window.txt").write_text("\n".join(summary) + "\n")
    for line in summary:
        say(line)
    return 0


# Sweep: the netlist's probes, the runs and their classes

def strobe_of(netlist, netlist_path):
    strobes = [name for name, pins in netlist.pins.items() if pins.get("D") == STROBE_D_NET and netlist.is_flop(name)]
    if len(strobes) != 1:
        fail(f"expected one flop that takes {STROBE_D_NET} in {netlist_path}, found {strobes}")
    return strobes[0]


def write_probes(netlist_path, path):
    netlist = Netlist(netlist_path)
    status = [rf"\u_ring.ring_status_q[{bit}]" for bit in range(BITS)]
    hold = [rf"\u_ring.status_hold_q[{bit}]" for bit in range(BITS)]
    for net in status + hold:
        if net not in netlist.wires:
            fail(f"no net {net} in {netlist_path}")
    strobe = strobe_of(netlist, netlist_path)
    strobe_net = netlist.pins[strobe]["Q"]

    def word(names):
        return "{" + ", ".join(f"dut.{escaped(name)}" for name in reversed(names)) + "}"

    lines = [
        f"// Generated by gls/reset_window.py from {netlist_path}; do not edit",
        f"wire [{BITS - 1}:0] probe_status = {word(status)};",
        f"wire [{BITS - 1}:0] probe_hold = {word(hold)};",
        f"wire probe_strobe = dut.{escaped(strobe_net)};",
        f"`define RESET_WINDOW_STROBE dut.{escaped(strobe_net)}",
    ]
    Path(path).write_text("\n".join(lines) + "\n")
    return strobe, strobe_net


def grid(args):
    low, high, step = (int(value) for value in args.leads.split(":"))
    leads = list(range(low, high + 1, step))
    phases = [round(index * CORE_PERIOD_PS / args.phases) for index in range(args.phases)]
    return [(lead, phase) for phase in phases for lead in leads], leads, phases


POINT = re.compile(r"^RESET-WINDOW (point=.*)$", re.M)


def parse_point(text):
    fields = dict(item.split("=", 1) for item in text.split())
    for key in list(fields):
        if re.fullmatch(r"point|lead_ps|phase_ps|ring_edge|fall|core\d", key):
            fields[key] = int(fields[key])
    return fields


def simulate(index, chunk, setup):
    folder = setup["out"] / "runs" / f"run_{index:03d}"
    folder.mkdir(parents=True, exist_ok=True)
    points = folder / "points.txt"
    points.write_text("".join(f"{lead} {phase}\n" for lead, phase in chunk))
    plusargs = f"+points={points} +period_ns=8.138 +drive_ns={setup['drive_ns']} +watchdog_us={setup['watchdog_us']}"
    if setup["strobe_low"]:
        plusargs += " +strobe_low"
    command = shlex.split(setup["simulate"]) + [
        "--threads", "1", "--netlist", str(setup["netlist"]), "--sdf", str(setup["sdf"]),
        "--corner", setup["corner"], "--scope", f"{TOP}.dut", "--top", TOP, "--source", str(BENCH),
        "--incdir", str(setup["out"]), "--plusarg", plusargs, "--verdict", RUN_VERDICT,
        "--out", str(folder), "--cache", str(folder / "cache")]
    for harness in setup["harness"]:
        command += ["--top", "exu_gls_exempt", "--source", str(harness)]
    with open(folder / "run.log", "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)

    run = {"index": index, "points": len(chunk), "error": ""}
    result_file, log_file = folder / "result.json", folder / "sim.log"
    if not result_file.is_file() or not log_file.is_file():
        run["error"] = f"the run left no result, see {folder / 'run.log'}"
        return run, []
    result = json.loads(result_file.read_text())
    run["seconds"] = result.get("seconds")
    if done.returncode or result["failures"]:
        run["error"] = "; ".join(result["failures"]) or f"exit {done.returncode}"
    rows = [parse_point(match) for match in POINT.findall(log_file.read_text(errors="replace"))]
    if len(rows) != len(chunk):
        run["error"] = (run["error"] + "; " if run["error"] else "") + f"{len(rows)} of {len(chunk)} points reported"
    violations = read_violations(folder / "violations.tsv")
    if violations is None:
        run["error"] = run["error"] or "no violation table"
        violations = []
    for row in rows:
        row["run"] = index
        window = row.get("window")
        if window:
            start, end = (int(value) for value in window.split(":"))
            row["violated"] = [v for v in violations if start <= v["time_ps"] < end]
        else:
            row["violated"] = []
    run["startup_violations"] = sum(
        not any(v in row["violated"] for row in rows) for v in violations)
    return run, rows


def read_violations(path):
    if not path.is_file():
        return None
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        row["time_ps"] = float(row["time_ps"])
        rows.append(row)
    return rows


def distance(first, second):
    return sum(a != b for a, b in zip(first, second))


def classify(row):
    """Return the class of what ring_status_q holds after the edge, and a void reason."""
    flight, held, result = row["flight"], row["held"], row["result"]
    reloads = [(index, row[f"core{index}"], row[f"reload{index}"]) for index in range(1, 7) if f"reload{index}" in row]
    voids = []
    if row.get("strobe") != "1":
        voids.append(f"strobe {row.get('strobe')} ahead of the edge")
    if re.search(r"[xz]", flight + held):
        voids.append("the word in flight or the held word is unknown")
    if flight == held:
        voids.append("the word in flight equals the held word")

    # The reloaded words that the edge can take, and the first one after it
    candidates = []
    for index, time, word in reloads:
        if word != flight:
            candidates.append((index, time, word))
            if time > 0:
                break
    if not candidates:
        voids.append(f"no reloaded word in {len(reloads)} core edges")
    close = [(index, distance(flight, word)) for index, _, word in candidates
             if not re.search(r"[xz]", word) and distance(flight, word) < MIN_DIFFERENCE]
    if close:
        voids.append("reloaded word of core edge " + ", ".join(f"{index} differs in {count} bits"
                                                                for index, count in close))

    if re.search(r"[xz]", result):
        kind = f"unknown ({sum(bit in 'xz' for bit in result)} bits)"
    elif result == held:
        kind = "held"
    elif result == flight:
        kind = "flight"
    elif any(result == word for _, _, word in candidates):
        index = next(index for index, _, word in candidates if result == word)
        kind = f"reload core{index}"
    else:
        sources = []
        for position, bit in enumerate(result):
            names = [name for name, word in [("held", held), ("flight", flight)] +
                     [(f"core{index}", word) for index, _, word in candidates] if word[position] == bit]
            sources.append(names)
        used = sorted({names[0] for names in sources if names}, key=lambda name: ("held", "flight").index(name)
                      if name in ("held", "flight") else 2)
        if any(not names for names in sources):
            used.append("other")
        kind = "mix " + "+".join(used)
    return kind, "; ".join(voids)


COLUMNS = ["corner", "lead_ps", "phase_ps", "class", "void", "strobe", "flight", "held", "result", "reloads",
           "first_reload_ps", "violations", "violated", "run", "point"]


def table_row(corner, row):
    reloads = " ".join(f"core{index}@{row[f'core{index}']}:{row[f'reload{index}']}"
                       for index in range(1, 7) if f"reload{index}" in row)
    changed = [row[f"core{index}"] for index in range(1, 7)
               if f"reload{index}" in row and row[f"reload{index}"] != row.get("flight")]
    return {"corner": corner, "lead_ps": row["lead_ps"], "phase_ps": row["phase_ps"], "class": row["class"],
            "void": row["void"], "strobe": row.get("strobe", ""), "flight": row.get("flight", ""),
            "held": row.get("held", ""), "result": row.get("result", ""), "reloads": reloads,
            "first_reload_ps": changed[0] if changed else "", "violations": len(row["violated"]),
            "violated": " ".join(f"{v['instance']}:{v['check']}@{v['time_ps'] - row.get('ring_edge', 0):.0f}"
                                 for v in row["violated"]),
            "run": row["run"], "point": row["point"]}


def sweep(args):
    corner = CORNERS[args.corner]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    sdf = Path(args.sdf)
    for path in (netlist, sdf, BENCH, *map(Path, args.harness)):
        if not path.is_file():
            fail(f"missing {path}")
    strobe_flop, strobe_net = write_probes(netlist, out / PROBE_FILE)
    say(f"{args.corner}: netlist {netlist}, SDF {sdf}, strobe {strobe_flop} on {strobe_net}")

    points, leads, phases = grid(args)
    steps = [b - a for a, b in zip(leads, leads[1:])]
    if not steps or max(steps) > MAX_LEAD_STEP_PS or len(phases) < MIN_PHASES:
        fail(f"the grid needs lead steps of at most {MAX_LEAD_STEP_PS} ps and at least {MIN_PHASES} phases")
    chunks = [points[start:start + args.points_per_run] for start in range(0, len(points), args.points_per_run)]
    say(f"leads {leads[0]} to {leads[-1]} ps in steps of {max(steps)} ps, phases {', '.join(map(str, phases))} ps, "
        f"{len(points)} points in {len(chunks)} runs of up to {args.points_per_run}, {args.jobs} at a time")

    setup = {"out": out, "simulate": args.simulate, "netlist": netlist, "sdf": sdf, "corner": args.corner,
             "drive_ns": args.drive_ns, "strobe_low": args.strobe_low, "harness": args.harness,
             "watchdog_us": args.watchdog_us}
    runs, rows = [], []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate, index, chunk, setup) for index, chunk in enumerate(chunks)]
        for count, future in enumerate(futures, 1):
            run, found = future.result()
            runs.append(run)
            rows += found
            say(f"run {run['index']}: {len(found)} of {run['points']} points, {run.get('seconds')} s"
                + (f", FAIL: {run['error']}" if run["error"] else ""))

    for row in rows:
        if row.get("void", "none") != "none":
            row["class"], row["void"] = "void", row["void"]
        else:
            row["class"], row["void"] = classify(row)
        row.setdefault("run", "")
    rows.sort(key=lambda row: (row["phase_ps"], row["lead_ps"]))
    with open(out / "reset_window.tsv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, delimiter="\t")
        writer.writeheader()
        for row in rows:
            writer.writerow(table_row(args.corner, row))

    # Summary: each phase as a row of classes over the leads
    failed_runs = [run for run in runs if run["error"]]
    voids = [row for row in rows if row["void"]]
    counts = {}
    for row in rows:
        counts[row["class"]] = counts.get(row["class"], 0) + 1
    lines = [f"reset window sweep at {args.corner}: {netlist}, {sdf}",
             f"{len(rows)} of {len(points)} points in {len(runs)} runs; classes: "
             + ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))]
    for phase in phases:
        spans = []
        for row in (row for row in rows if row["phase_ps"] == phase):
            if spans and spans[-1][0] == row["class"]:
                spans[-1][2] = row["lead_ps"]
            else:
                spans.append([row["class"], row["lead_ps"], row["lead_ps"]])
        lines.append(f"phase {phase} ps: " + ", ".join(f"{low}..{high} {name}" for name, low, high in spans))
    reloaded = [row for row in rows if row["class"].startswith("reload") or "core" in row["class"]]
    lines.append(f"points that loaded a reloaded word or a mix with one: {len(reloaded)}"
                 + (", leads " + ", ".join(sorted({str(row['lead_ps']) for row in reloaded}, key=int))
                    if reloaded else ""))
    violated = {}
    for row in rows:
        for v in row["violated"]:
            key = f"{v['instance']} {v['check']}"
            violated[key] = violated.get(key, 0) + 1
    lines.append(f"timing-check violations in the points' windows, not judged: {sum(violated.values())}"
                 + ("".join(f"\n  {key}: {count}" for key, count in sorted(violated.items()))))
    lines.append(f"timing-check violations outside the points (start-up): "
                 f"{sum(run.get('startup_violations', 0) for run in runs)}")
    for run in failed_runs:
        lines.append(f"run {run['index']} failed: {run['error']}")
    for row in voids[:20]:
        lines.append(f"void at lead {row['lead_ps']} ps, phase {row['phase_ps']} ps: {row['void']}")
    if len(voids) > 20:
        lines.append(f"and {len(voids) - 20} more void points")
    reasons = []
    if failed_runs:
        reasons.append(f"{len(failed_runs)} runs failed")
    if voids:
        reasons.append(f"{len(voids)} void points")
    if len(rows) != len(points):
        reasons.append(f"{len(points) - len(rows)} points not reported")
    if args.expect_reload and not reloaded:
        reasons.append("no point loaded a reloaded word")
    verdict = "FAIL" if reasons else "PASS"
    lines.append(f"RESET-WINDOW {verdict} ({args.corner}: "
                 + ("; ".join(reasons) if reasons else f"{len(rows)} points classified") + ")")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines[:-1]:
        say(line)
    print(lines[-1], flush=True)
    return 0 if verdict == "PASS" else 1


def late_strobe(args):
    """Copy an SDF with the wire to the strobe's clear made later, so that
    the core side's reload can reach ring_status_q while the strobe is set."""
    strobe = strobe_of(Netlist(args.netlist), args.netlist)
    wire = re.compile(r"^(\s*\(INTERCONNECT \S+ " + re.escape(sdf_name(strobe)) + r"\.RESET_B )(.*)\)\s*$")
    value = re.compile(r"-?\d+(?:\.\d+)?")
    lines = Path(args.sdf).read_text().splitlines(keepends=True)
    found = 0
    for number, line in enumerate(lines):
        match = wire.match(line)
        if match:
            delays = value.sub(lambda item: f"{float(item.group()) + args.delay_ns:.4f}", match.group(2))
            lines[number] = f"{match.group(1)}{delays})\n"
            say(f"{line.strip()} -> {lines[number].strip()}")
            found += 1
    if found != 1:
        fail(f"{found} wires to {strobe}.RESET_B in {args.sdf}, expected one")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("timing", help="lead times and window from the path tables")
    window.add_argument("--paths", required=True, help="folder of status_reset_paths_CORNER.tsv")
    window.add_argument("--out", required=True)
    runs = commands.add_parser("sweep", help="sweep the reset's lead and the clocks' phase with delays")
    runs.add_argument("--corner", choices=sorted(CORNERS), required=True)
    runs.add_argument("--netlist", required=True)
    runs.add_argument("--sdf", required=True)
    runs.add_argument("--drive-ns", required=True)
    runs.add_argument("--leads", required=True, help="LOW:HIGH:STEP in ps, lead of the fall before the ring edge")
    runs.add_argument("--phases", type=int, default=8, help="phases evenly across one core_clk period")
    runs.add_argument("--points-per-run", type=int, default=40)
    runs.add_argument("--jobs", type=int, default=6)
    runs.add_argument("--watchdog-us", type=float, default=0)
    runs.add_argument("--harness", action="append", default=[], help="notifier harness module exu_gls_exempt")
    runs.add_argument("--strobe-low", action="store_true", help="hold the strobe low: every point is void")
    runs.add_argument("--expect-reload", action="store_true", help="fail unless some point loads a reloaded word")
    runs.add_argument("--simulate", required=True, help="command of one annotated run")
    runs.add_argument("--out", required=True)
    late = commands.add_parser("late-strobe", help="an SDF with the strobe's clear made later")
    late.add_argument("--netlist", required=True)
    late.add_argument("--sdf", required=True)
    late.add_argument("--delay-ns", type=float, default=1.0)
    late.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"timing": timing, "sweep": sweep, "late-strobe": late_strobe}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
