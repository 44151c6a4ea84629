#!/usr/bin/env python3
"""Bench run below the SDF's own delay of one path"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "gls"))

import sdf_delays  # noqa: E402
from sdf_delays import Sdf, SdfError  # noqa: E402

RUNNER = ROOT / "tools/gls_sim.py"
STA_SCRIPT = ROOT / "gls/sdf_paths.tcl"
HARNESS = ROOT / "gls/setup_watch.sv"
CONSTRAINTS = ROOT / "constraints/func122.sdc"
ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
END_ROW = re.compile(r"^(\S+)\s.*\s(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)$")
EDGES = {"^": "rise", "v": "fall"}


def say(text):
    print(f"setup-fault: {text}", flush=True)


def stop(text):
    say(f"FAIL, {text}")
    sys.exit(2)


def split(pin):
    return tuple(pin.rsplit("/", 1)) if "/" in pin else ("", pin)


def read_report(report):
    """The path's rows and the port rows, by section of the report"""
    sections = {}
    section = None
    for line in report.read_text().splitlines():
        if line.startswith("section "):
            section = line[len("section "):]
            sections[section] = []
        elif section:
            sections[section].append(line)
    for name in ("path", "core inputs", "core outputs"):
        if not sections.get(name):
            stop(f"no {name} section in {report}")
    return sections


def read_path(lines):
    """Launch rows with the data rows, the capture clock rows, and the path's start and end"""
    launch, capture = [], []
    rows = launch
    start = end = None
    for line in lines:
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif "data arrival time" in line:
            rows = capture
        elif "library setup time" in line:
            break
        else:
            found = ROW.match(line)
            if found:
                delay, time, edge, pin, cell = found.groups()
                rows.append({"pin": pin, "edge": EDGES[edge], "cell": cell, "time": float(time)})
    if not launch or not capture or not start or not end:
        stop("cannot read the path's start, end, launch and capture rows")
    return start, end, launch, capture


def sdf_times(sdf, rows):
    """Arrival at each row from the SDF's max values, the way the simulation takes them"""
    arrival = 0.0
    for previous, row in zip([None] + rows[:-1], rows):
        if previous is None:
            if row["cell"] != "in":
                stop(f"the path starts at {row['pin']}, not at a clock port")
        else:
            source, target = split(previous["pin"]), split(row["pin"])
            if source[0] and source[0] == target[0]:
                arrival += sdf.arc(target[0], source[1], target[1], row["edge"], "max")
            else:
                arrival += sdf.wire(source, target, row["edge"], "max")
        row["sdf"] = arrival
    return arrival


def worst_row(lines, what):
    rows = [END_ROW.match(line.strip()) for line in lines]
    rows = [row for row in rows if row]
    if not rows:
        stop(f"no {what} rows in the report")
    return rows[0]


def run(label, command, out):
    say(f"{label} run in {out}")
    done = subprocess.run(command, cwd=ROOT)
    result_file = out / "result.json"
    if not result_file.is_file():
        stop(f"the {label} run left no result.json")
    return done.returncode, json.loads(result_file.read_text())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/final.v", type=Path)
    parser.add_argument("--sdf", default="build/gls/b0/sdf/exu_slow_1p08V_125C.sdf", type=Path,
                        help="slow SDF as written from the layout, for the path")
    parser.add_argument("--sim-sdf", type=Path,
                        help="slow SDF that the simulation reads (default: the one beside --sdf named *_sim.sdf)")
    parser.add_argument("--to", default="u_fetch.bundle_q*/D", help="end pins of the path, for get_pins -hierarchical")
    parser.add_argument("--design", default="design.json", type=Path, help="design file that lists the bench")
    parser.add_argument("--test", default="latency")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/gls/setup_fault", type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800, help="seconds a run")
    parser.add_argument("--run", choices=["none", "zero", "delays", "both"], default="both")
    options = parser.parse_args()

    sim_sdf = options.sim_sdf or options.sdf.with_name(f"{options.sdf.stem}_sim.sdf")
    for path in (options.netlist, options.sdf, sim_sdf, options.design, RUNNER, STA_SCRIPT, HARNESS, CONSTRAINTS):
        if not path.is_file():
            stop(f"{path} is missing")
    out = options.out
    out.mkdir(parents=True, exist_ok=True)

    # Time the path with the SDF's own delays
    slash = out / "slow_slash.sdf"
    sdf_delays.rewrite(options.sdf, slash, sdf_delays.slash_divider)
    report = out / "path.rpt"
    environment = dict(os.environ, GLS_STA_MODE="setup", GLS_STA_CORNER="slow_1p08V_125C",
                       GLS_STA_NETLIST=str(options.netlist), GLS_STA_SDF=str(slash),
                       GLS_STA_REPORT=str(report), GLS_STA_TO=options.to)
    say(f"worst setup path to {options.to} in {options.netlist}, timed with {options.sdf}")
    with open(out / "path.log", "w") as log:
        try:
            done = subprocess.run(["sta", "-no_splash", "-threads", str(options.threads), "-exit", str(STA_SCRIPT)],
                                  cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            stop("static timing (sta) is not installed")
    slash.unlink()
    if done.returncode or not report.is_file():
        stop(f"static timing failed, see {out / 'path.log'}")
    sections = read_report(report)
    start, end, launch, capture = read_path(sections["path"])

    # Sum the SDF's max values along the path, as the simulation with max values does
    try:
        sdf = Sdf(options.sdf)
        arrival = sdf_times(sdf, launch)
        period_sta = float(re.search(r"^set core_period ([\d.]+)", CONSTRAINTS.read_text(), re.M).group(1))
        for row in capture:
            row["time"] -= period_sta
        capture_clock = sdf_times(sdf, capture)
        end_instance, end_pin = split(launch[-1]["pin"])
        data_edge = "posedge" if launch[-1]["edge"] == "rise" else "negedge"
        setup = sdf.check(end_instance, "SETUP", data_edge, end_pin, "CLK", "max")
        hold = sdf.check(end_instance, "HOLD", data_edge, end_pin, "CLK", "max")
    except SdfError as error:
        stop(str(error))
    launch_clock = next(row["sdf"] for row in launch if split(row["pin"])[0] == start)
    worst_difference = max(abs(row["sdf"] - row["time"]) for row in launch)
    say(f"path from {start} to {end}, {len(launch)} launch and data rows, {len(capture)} capture clock rows")
    for row in launch:
        say(f"  {row['sdf']:8.4f} {'^' if row['edge'] == 'rise' else 'v'} {row['pin']} ({row['cell']})")
    say(f"static timing and the SDF sum differ by at most {worst_difference * 1000:.1f} ps along the launch path")
    if worst_difference > 0.002:
        stop("static timing does not follow the SDF's max values along the path")

    # Choose the period and the bench's drive point
    path_delay = arrival + setup - capture_clock
    period = round(path_delay - (setup + hold) / 2, 3)
    say(f"launch clock {launch_clock:.4f} ns, data at {arrival:.4f} ns, SETUP {setup:.4f} ns, HOLD {hold:.4f} ns, "
        f"capture clock {capture_clock:.4f} ns (static timing's early clock {capture[-1]['time']:.4f} ns)")
    say(f"path delay {arrival:.4f} + {setup:.4f} - {capture_clock:.4f} = {path_delay:.4f} ns")
    say(f"period {period:.3f} ns puts the data in the middle of the end flop's setup and hold window")
    input_row, output_row = worst_row(sections["core inputs"], "input"), worst_row(sections["core outputs"], "output")
    latest = float(input_row.group(4)) - (period_sta - period)
    earliest = float(output_row.group(3))
    drive = round((earliest + latest) / 2, 1)
    say(f"bench drive point between {earliest:.3f} ns (core output {output_row.group(1)} settled) and "
        f"{latest:.3f} ns (core input into {input_row.group(1)} in time): {drive:.1f} ns")
    if not earliest < drive < latest < period:
        stop(f"no drive point fits the period {period:.3f} ns")

    # Name the path's pins for the watch harness
    start_pin = launch[[split(row["pin"])[0] for row in launch].index(start) + 1]["pin"]
    launch_clock_pin = next(row["pin"] for row in launch if split(row["pin"])[0] == start)

    def hierarchical(pin):
        instance, name = split(pin)
        return f"exu_tb.dut.\\{instance} .{name}"

    watch = out / "watch"
    watch.mkdir(exist_ok=True)
    (watch / "setup_watch_pins.svh").write_text(
        "// Generated by gls/setup_fault.py: the pins of the timed path\n"
        f"`define WATCH_LAUNCH_CLOCK {hierarchical(launch_clock_pin)}\n"
        f"`define WATCH_START {hierarchical(start_pin)}\n"
        f"`define WATCH_START_NAME \"{start_pin}\"\n"
        f"`define WATCH_END_DATA {hierarchical(launch[-1]['pin'])}\n"
        f"`define WATCH_END_CLOCK {hierarchical(capture[-1]['pin'])}\n"
        f"`define WATCH_END_NAME \"{launch[-1]['pin']}\"\n"
        f"`define WATCH_SETUP {setup:.4f}\n")
    record = {"start": start, "end": end, "start_pin": start_pin, "end_pin": launch[-1]["pin"],
              "launch_clock": launch_clock, "arrival": arrival, "setup": setup, "hold": hold,
              "capture_clock": capture_clock, "path_delay": path_delay, "period": period, "drive": drive,
              "test": options.test, "seed": options.seed}
    (out / "setup_fault.json").write_text(json.dumps(record, indent=2) + "\n")

    # Run the bench at that period with zero delays and with the SDF
    design = json.loads(options.design.read_text())["bench"]
    bench = [word for source in design["files"] for word in ("--source", source)]
    bench += [word for folder in design["inc"] for word in ("--incdir", folder)]
    plusargs = f"+test={options.test} +seed={options.seed} +period_ns={period:.3f} +drive_ns={drive:.1f}"
    common = [sys.executable, str(RUNNER), "--netlist", str(options.netlist), "--corner", "slow",
              "--plusarg", plusargs, "--threads", str(options.threads), "--timeout", str(options.timeout)]
    # The simulator leaves the zero wire delays to the output ports unapplied,
    # which only the zero-delay run has, so its annotation is not judged.
    zero = [*common, "--sdf", str(out / "zero.sdf"), *bench, "--out", str(out / "zero"), "--no-annotation-check"]
    delays = [*common, "--sdf", str(sim_sdf), *bench, "--top", "exu_tb", "--top", "exu_setup_watch",
              "--source", str(HARNESS), "--incdir", str(watch), "--out", str(out / "delays")]
    if options.run == "none":
        say("runs not made; with zero delays and with the SDF they would be:")
        say("  " + shlex.join(zero))
        say("  " + shlex.join(delays))
        return

    if options.run in ("zero", "both"):
        changed = sdf_delays.rewrite(sim_sdf, out / "zero.sdf", sdf_delays.zero_delays)
        say(f"zero-delay SDF {out / 'zero.sdf'}: {changed} lines with every delay and limit set to 0")
        code, result = run("zero-delay", zero, out / "zero")
        if code or result["bench"] != "PASS":
            stop(f"the zero-delay run at {period:.3f} ns failed ({'; '.join(result['failures'])}), "
                 "so the period alone breaks the bench")
        say(f"zero delay at {period:.3f} ns: bench PASS, {result['violations']} violations")
        if options.run == "zero":
            return

    code, result = run("delay", delays, out / "delays")
    if result["bench"] is None or not result["annotation_ok"] or result["timed_out"]:
        stop(f"the run with delays did not finish as a bench run: {'; '.join(result['failures'])}")
    rows = (out / "delays/violations.tsv").read_text().splitlines()[1:]
    at_end = [row.split("\t") for row in rows if row.split("\t")[1] == end]
    watched = [line for line in (out / "delays/sim.log").read_text().splitlines() if line.startswith("setup-watch:")]
    say(f"with the SDF at {period:.3f} ns: bench {result['bench']}, {result['violations']} violations, "
        f"{len(at_end)} of them at {end}")
    for fields in at_end[:5]:
        say(f"  {fields[3]} at {float(fields[0]) / 1000:.3f} ns, clock at {float(fields[4]) / 1000:.3f} ns, "
            f"data at {float(fields[5]) / 1000:.3f} ns, limit {fields[6]} ps, short by {fields[7]} ps")
    for line in watched[:6] + watched[-1:]:
        say(f"  {line}")
    if result["bench"] == "PASS":
        say(f"PASS, the bench passed at {period:.3f} ns with delays, so the path's delay did not act")
        sys.exit(0)
    say(f"FAIL, BENCH FAIL at {period:.3f} ns with the slow SDF, below the path's own {path_delay:.4f} ns, "
        f"where zero delay passes")
    sys.exit(1)


if __name__ == "__main__":
    main()
