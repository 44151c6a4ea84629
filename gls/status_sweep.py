#!/usr/bin/env python3
"""Status word at a core reset, swept across a ring_clk period with delays"""

import argparse
import csv
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "exu_status_sweep_tb"
BENCH = ROOT / "gls" / "status_sweep_tb.sv"
PROBE_FILE = "status_sweep_probes.svh"
RUN_VERDICT = r"^STATUS-SWEEP-RUN (?P<verdict>PASS|FAIL)\b"
CORNERS = ("slow", "fast")
CORE_PERIOD_PS = 8138
RING_PERIOD_PS = 40000
STATUS_BITS = 15
SPARE_BITS = 4
MIN_DIFFERENCE = 4
MAX_LEAD_STEP_PS = 50
MIN_PHASES = 8
KEEP_LEAD_PS = 4500
STROBE_NET = r"\u_ring.status_strobe_q"
STROBE_D_NET = r"\u_ring.status_strobe_next"
HARNESS_TOPS = {"exempt": "exu_gls_exempt", "resets": "exu_gls_resets"}

FLOP_CELLS = ("sg13g2_sdfrbpq", "sg13g2_dfrbp", "sg13g2_sdfbbp", "sg13g2_dllr", "sg13g2_dlh")
CLOCK_GATE_CELLS = ("sg13g2_slgcp", "sg13g2_lgcp")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
POINT = re.compile(r"^STATUS-SWEEP (point=.*)$", re.M)


def say(text):
    print(f"status-sweep: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    print(f"STATUS-SWEEP FAIL ({text})", flush=True)
    sys.exit(1)


# Netlist query

class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))

    def is_flop(self, name):
        return self.cells[name].startswith(FLOP_CELLS)

    def flop_of(self, net):
        """The flop whose Q drives a net"""
        name, pin = self.driver.get(net, (None, None))
        if name is None or not self.is_flop(name) or pin != "Q":
            fail(f"{net} is not driven by a flop's Q")
        return name

    def clock_source(self, name):
        """The cell behind a flop's clock pin, past buffers and inverters"""
        net = self.pins[name]["CLK"]
        while net in self.driver:
            source, _ = self.driver[net]
            if not self.cells[source].startswith(("sg13g2_buf", "sg13g2_inv")):
                return source
            net = self.pins[source]["A"]
        return None


def escaped(name):
    """A netlist name as a Verilog identifier, escaped names ending in a space"""
    return name + " " if name.startswith("\\") else name


def query(path):
    netlist = Netlist(path)
    status = [rf"\u_ring.ring_status_q[{bit}]" for bit in range(STATUS_BITS)]
    status += [rf"\u_ring.ring_status_spare_q[{bit}]" for bit in range(SPARE_BITS)]
    hold = [name.replace("ring_status", "status_hold") for name in status]
    for net in status + hold:
        if net not in netlist.wires:
            fail(f"no net {net} in {path}")
    flops = [netlist.flop_of(net) for net in status]

    # The strobe flop, by its own net where synthesis kept it, else by the
    # net at its data pin (a spare flop in the metal-only revisions)
    if STROBE_NET in netlist.wires and STROBE_NET in netlist.driver:
        strobe = netlist.flop_of(STROBE_NET)
    else:
        strobes = [name for name, pins in netlist.pins.items()
                   if pins.get("D") == STROBE_D_NET and netlist.is_flop(name)]
        if len(strobes) != 1:
            fail(f"expected one flop that takes {STROBE_D_NET} in {path}, found {strobes}")
        strobe = strobes[0]

    # The status flops' clock: the ring's clock tree, or one clock gate
    sources = {netlist.clock_source(flop) for flop in flops}
    gates = sorted(source for source in sources if source and netlist.cells[source].startswith(CLOCK_GATE_CELLS))
    if gates and (len(gates) != 1 or len(sources) != 1):
        fail(f"the status flops are clocked from {sorted(map(str, sources))}, expected one clock gate")
    gate = gates[0] if gates else None
    gate_enable = netlist.pins[gate]["GATE"] if gate else None
    return {"status": status, "hold": hold, "flops": flops, "strobe": strobe,
            "strobe_net": netlist.pins[strobe]["Q"], "strobe_cell": netlist.cells[strobe], "gate": gate,
            "gate_cell": netlist.cells[gate] if gate else None, "gate_enable": gate_enable}


def write_probes(found, path, netlist_path):
    def word(names):
        return "{" + ", ".join(f"dut.{escaped(name)}" for name in reversed(names)) + "}"

    strobe = f"dut.{escaped(found['strobe'])}"
    clocks = "{" + ", ".join(f"dut.{escaped(flop)}.CLK" for flop in reversed(found["flops"])) + "}"
    width = len(found["status"])
    lines = [
        f"// Generated by gls/status_sweep.py from {netlist_path}; do not edit",
        f"localparam int WORD = {width};",
        f"wire [WORD-1:0] probe_status = {word(found['status'])};",
        f"wire [WORD-1:0] probe_hold = {word(found['hold'])};",
        f"wire [WORD-1:0] probe_clock = {clocks};",
        f"wire probe_strobe = {strobe}.Q;",
        f"wire probe_strobe_next = {strobe}.D;",
        f"`define STATUS_SWEEP_STROBE dut.{escaped(found['strobe_net'])}",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# Runs

def parse_point(text):
    fields = dict(item.split("=", 1) for item in text.split())
    for key in list(fields):
        if re.fullmatch(r"point|lead_ps|phase_ps|ring_edge|fall|core\d", key):
            fields[key] = int(fields[key])
    return fields


def read_violations(path):
    if not path.is_file():
        return None
    lines = path.read_text().splitlines()
    if not lines:
        return None
    header = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        row["time_ps"] = float(row["time_ps"])
        rows.append(row)
    return rows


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
        "--out", str(folder), "--cache", str(setup["out"] / "cache")]
    for kind, source in setup["harness"].items():
        command += ["--top", HARNESS_TOPS[kind], "--source", str(source)]
    with open(folder / "run.log", "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)

    run = {"index": index, "points": len(chunk), "error": "", "judge": None}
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

    # Every violation must be allowed by a listed rule, as in the bench runs
    if setup["tables"]:
        judged = subprocess.run([sys.executable, str(ROOT / "gls/judge.py"), str(folder), "--exempt",
                                 str(setup["exempt"]), "--tables", str(setup["tables"]), "--no-x-monitor"],
                                cwd=ROOT, capture_output=True, text=True)
        (folder / "judge.log").write_text(judged.stdout + judged.stderr)
        report = folder / "judge.json"
        run["judge"] = json.loads(report.read_text()) if report.is_file() else {
            "verdict": "FAIL", "failures": [f"the judge left no report, exit {judged.returncode}"], "allowed": []}
    return run, rows


def distance(first, second):
    return sum(a != b for a, b in zip(first, second))


def unknown(word):
    return bool(re.search(r"[xz]", word))


def classify(row):
    """The class of what ring_status_q holds after the edge, and why a point is void"""
    if row.get("void", "none") != "none":
        return "void", row["void"]
    flight, held, result = row["flight"], row["held"], row["result"]
    voids = []
    if row["strobe"] != "1":
        voids.append("strobe not set at the edge")
    if unknown(flight + held):
        voids.append("the word in flight or the last word is unknown")
    elif distance(flight, held) < MIN_DIFFERENCE:
        voids.append(f"the words differ in {distance(flight, held)} bits")
    if row["flight_late"] != flight or row["held_late"] != held:
        voids.append("the words moved before the reset")
    if voids:
        return "void", "; ".join(voids)

    reloads = [row[f"reload{index}"] for index in range(1, 7) if f"reload{index}" in row]
    if unknown(result):
        # Name the case where the holding word itself went unknown at the
        # edge, and the ring loaded the word in flight with those bits
        lost = {index for index, bit in enumerate(result) if bit in "xz"}
        held_lost = {index for word in (row["flight_edge"], row["flight_after"])
                     for index, bit in enumerate(word) if bit in "xz"}
        whole = all(bit == flight[index] for index, bit in enumerate(result) if index not in lost)
        source = " from status_hold_q" if lost <= held_lost and whole else ""
        return f"unknown{source} ({sum(bit in 'xz' for bit in result)} bits)", ""
    if result == held:
        return "held", ""
    if result == flight:
        return "flight", ""
    if result in reloads:
        return "reset status", ""
    sources = set()
    for position, bit in enumerate(result):
        if held[position] == bit and flight[position] != bit:
            sources.add("held")
        elif flight[position] == bit and held[position] != bit:
            sources.add("flight")
        elif held[position] != bit:
            sources.add("other")
    return "mix " + "+".join(sorted(sources)), ""


def clock_split(row):
    clocked = row.get("clocked", "")
    return bool(clocked) and len(set(clocked)) > 1


def badness(row):
    """Why a classified point breaks the rule, or an empty string"""
    kind = row["class"]
    reasons = []
    if kind.startswith(("unknown", "mix", "reset status")):
        reasons.append(kind)
    if kind == "flight" and row["lead_ps"] >= KEEP_LEAD_PS:
        reasons.append(f"the word in flight loaded at a lead of {row['lead_ps']} ps")
    if kind != "void" and clock_split(row):
        reasons.append(f"the status flops' clocks split ({row['clocked']})")
    return "; ".join(reasons)


COLUMNS = ["corner", "lead_ps", "phase_ps", "class", "bad", "void", "strobe", "flight", "held", "result", "clocked",
           "reloads", "violations", "violated", "run", "point"]


def table_row(corner, row):
    reloads = " ".join(f"core{index}@{row[f'core{index}']}:{row[f'reload{index}']}"
                       for index in range(1, 7) if f"reload{index}" in row)
    return {"corner": corner, "lead_ps": row["lead_ps"], "phase_ps": row["phase_ps"], "class": row["class"],
            "bad": row["bad"], "void": row["void"], "strobe": row.get("strobe", ""), "flight": row.get("flight", ""),
            "held": row.get("held", ""), "result": row.get("result", ""), "clocked": row.get("clocked", ""),
            "reloads": reloads, "violations": len(row["violated"]),
            "violated": " ".join(f"{v['instance']}:{v['check']}@{v['time_ps'] - row.get('ring_edge', 0):.0f}"
                                 for v in row["violated"]),
            "run": row["run"], "point": row["point"]}


def grid(args):
    low, high, step = (int(value) for value in args.leads.split(":"))
    leads = list(range(low, high + 1, step))
    phases = [round(index * CORE_PERIOD_PS / args.phases) for index in range(args.phases)]
    return [(lead, phase) for phase in phases for lead in leads], leads, phases, step


def spans(rows, key):
    """Runs of equal values of a key along the leads"""
    found = []
    for row in rows:
        if found and found[-1][0] == row[key]:
            found[-1][2] = row["lead_ps"]
        else:
            found.append([row[key], row["lead_ps"], row["lead_ps"]])
    return found


def ranges(leads, step):
    """Sorted leads joined into ranges where they follow at the grid's step"""
    found = []
    for lead in sorted(set(leads)):
        if found and lead - found[-1][1] <= step:
            found[-1][1] = lead
        else:
            found.append([lead, lead])
    return ", ".join(f"{low}..{high}" if high != low else f"{low}" for low, high in found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True, help="name in the reports")
    parser.add_argument("--corner", choices=CORNERS, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--ports", required=True, help="port windows written with the SDF, for the drive point")
    parser.add_argument("--leads", required=True, help="LOW:HIGH:STEP in ps, lead of the fall before the ring edge")
    parser.add_argument("--phases", type=int, default=MIN_PHASES, help="phases evenly across one core_clk period")
    parser.add_argument("--partial", action="store_true", help="allow leads that span less than a ring period")
    parser.add_argument("--points-per-run", type=int, default=100)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--watchdog-us", type=float, default=300)
    parser.add_argument("--exempt", required=True, help="exemption list that the harness holds")
    parser.add_argument("--harness", required=True, help="notifier harness, module exu_gls_exempt")
    parser.add_argument("--tables", help="reset tables and clear monitor of the netlist; judge each run with them")
    parser.add_argument("--max-void", type=float, default=0.1, help="largest share of void points")
    parser.add_argument("--strobe-low", action="store_true", help="hold the strobe low: every point is void")
    parser.add_argument("--expect-band", help="LOW:HIGH in ps: pass only if bad points lie inside this band")
    parser.add_argument("--simulate", required=True, help="command of one annotated run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist, sdf, ports = Path(args.netlist), Path(args.sdf), Path(args.ports)
    for path in (netlist, sdf, ports, BENCH, Path(args.harness), Path(args.exempt)):
        if not path.is_file():
            fail(f"missing {path}")
    harness = {"exempt": Path(args.harness).resolve()}
    tables = None
    if args.tables:
        tables = Path(args.tables).resolve()
        monitor = tables / "resets_harness.sv"
        if not monitor.is_file():
            fail(f"missing {monitor}")
        harness["resets"] = monitor

    # Probe the netlist
    found = query(netlist)
    write_probes(found, out / PROBE_FILE, netlist)
    say(f"{args.revision} {args.corner}: netlist {netlist}, SDF {sdf}")
    say(f"strobe {found['strobe']} ({found['strobe_cell']}) on {found['strobe_net']}")
    if found["gate"]:
        say(f"status flops clocked through {found['gate']} ({found['gate_cell']}), enable {found['gate_enable']}")
    else:
        say("status flops clocked from the ring clock tree, loaded through their data pins")
    drive = subprocess.run([sys.executable, str(ROOT / "gls/points.py"), "--ports", str(ports), "--drive"],
                           capture_output=True, text=True, cwd=ROOT)
    if drive.returncode:
        fail(f"no drive point from {ports}: {drive.stderr.strip()}")
    drive_ns = drive.stdout.strip()

    # Check the grid against the rule before spending any run on it
    points, leads, phases, step = grid(args)
    problems = []
    if step > MAX_LEAD_STEP_PS:
        problems.append(f"lead steps of {step} ps, more than {MAX_LEAD_STEP_PS} ps")
    if len(phases) < MIN_PHASES:
        problems.append(f"{len(phases)} phases, fewer than {MIN_PHASES}")
    if not args.partial and leads[-1] - leads[0] + step < RING_PERIOD_PS:
        problems.append(f"leads span {leads[-1] - leads[0] + step} ps, less than the ring period")
    if problems:
        fail("; ".join(problems))
    chunks = [points[start:start + args.points_per_run] for start in range(0, len(points), args.points_per_run)]
    say(f"leads {leads[0]} to {leads[-1]} ps in steps of {step} ps, phases {', '.join(map(str, phases))} ps, "
        f"{len(points)} points in {len(chunks)} runs of up to {args.points_per_run}, {args.jobs} at a time, "
        f"drive point {drive_ns} ns")

    # Run the chunks
    setup = {"out": out.resolve(), "simulate": args.simulate, "netlist": netlist.resolve(), "sdf": sdf.resolve(),
             "corner": args.corner, "drive_ns": drive_ns, "strobe_low": args.strobe_low, "harness": harness,
             "watchdog_us": args.watchdog_us, "tables": tables, "exempt": Path(args.exempt).resolve()}
    runs, rows = [], []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate, index, chunk, setup) for index, chunk in enumerate(chunks)]
        for future in futures:
            run, found_rows = future.result()
            runs.append(run)
            rows += found_rows
            judged = run["judge"]
            say(f"run {run['index']}: {len(found_rows)} of {run['points']} points, {run.get('seconds')} s"
                + (f", judge {judged['verdict']}" if judged else "")
                + (f", FAIL: {run['error']}" if run["error"] else ""))

    # Classify the points
    for row in rows:
        try:
            row["class"], row["void"] = classify(row)
        except KeyError as error:
            row["class"], row["void"] = "unparsed", f"field {error} missing"
        row["bad"] = badness(row) if row["class"] not in ("void", "unparsed") else ""
    rows.sort(key=lambda row: (row["phase_ps"], row["lead_ps"]))
    with open(out / "status_sweep.tsv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, delimiter="\t")
        writer.writeheader()
        for row in rows:
            writer.writerow(table_row(args.corner, row))

    # Summary
    counts = {}
    for row in rows:
        counts[row["class"]] = counts.get(row["class"], 0) + 1
    voids = [row for row in rows if row["class"] == "void"]
    unparsed = [row for row in rows if row["class"] == "unparsed"]
    bad = [row for row in rows if row["bad"]]
    lines = [f"status sweep of {args.revision} at {args.corner}: {netlist}, {sdf}",
             f"{len(rows)} of {len(points)} points in {len(runs)} runs, leads {leads[0]} to {leads[-1]} ps by {step} ps, "
             f"{len(phases)} phases; classes: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))]
    for phase in phases:
        along = [row for row in rows if row["phase_ps"] == phase]
        lines.append(f"phase {phase} ps: " + ", ".join(f"{low}..{high} {name}" for name, low, high in spans(along, "class")))
    flights = [row["lead_ps"] for row in rows if row["class"] == "flight"]
    helds = [row["lead_ps"] for row in rows if row["class"] == "held"]
    if flights and helds:
        lines.append(f"word in flight loaded up to a lead of {max(flights)} ps, last word kept from {min(helds)} ps "
                     f"(the lead of 4.5 ns must keep it)")
    held_early = [row for row in rows if row["class"] == "held" and row["lead_ps"] < 0]
    if held_early:
        lines.append(f"last word kept at {len(held_early)} points with the reset after the edge")
    if found["gate"]:
        split = [row for row in rows if row["class"] != "void" and clock_split(row)]
        pulsed = sum(1 for row in rows if row["class"] != "void" and set(row.get("clocked", "")) == {"1"})
        lines.append(f"status flops' clock pins: all pulsed at {pulsed} points, none at "
                     f"{sum(1 for row in rows if row['class'] != 'void' and set(row.get('clocked', '')) == {'0'})}, "
                     f"split at {len(split)}")
    lines.append(f"bad points: {len(bad)}" + (f", leads {ranges([row['lead_ps'] for row in bad], step)} ps"
                                               if bad else ""))
    for row in bad[:20]:
        lines.append(f"  bad at lead {row['lead_ps']} ps, phase {row['phase_ps']} ps: {row['bad']} "
                     f"(held {row['held']}, flight {row['flight']}, result {row['result']})")
    if len(bad) > 20:
        lines.append(f"  and {len(bad) - 20} more bad points")
    lines.append(f"void points: {len(voids)} of {len(rows)}")
    reasons = {}
    for row in voids:
        reasons[row["void"]] = reasons.get(row["void"], 0) + 1
    for reason, count in sorted(reasons.items()):
        lines.append(f"  void, {reason}: {count}")

    # Violations by instance and check, and the judge's rules
    violated = {}
    for row in rows:
        for item in row["violated"]:
            key = f"{item['instance']} {item['check']}"
            violated[key] = violated.get(key, 0) + 1
    lines.append(f"timing-check violations in the points' windows: {sum(violated.values())}"
                 + "".join(f"\n  {key}: {count}" for key, count in sorted(violated.items())))
    judged = [run for run in runs if run["judge"]]
    if judged:
        rules = {}
        for run in judged:
            for item in run["judge"]["allowed"]:
                key = f"{item['rule']}: {item['instance']} {item['check']}"
                rules[key] = rules.get(key, 0) + 1
        failing = [run for run in judged if run["judge"]["verdict"] != "PASS"]
        lines.append(f"judge: {len(judged) - len(failing)} of {len(judged)} runs with every violation allowed"
                     + "".join(f"\n  allowed by {key}: {count}" for key, count in sorted(rules.items())))
        for run in failing:
            for failure in run["judge"]["failures"][:5]:
                lines.append(f"  run {run['index']} judge: {failure}")

    # Verdict
    problems = [f"run {run['index']}: {run['error']}" for run in runs if run["error"]]
    if len(rows) != len(points):
        problems.append(f"{len(points) - len(rows)} points not reported")
    if unparsed:
        problems.append(f"{len(unparsed)} points not parsed")
    if len(voids) > args.max_void * len(points):
        problems.append(f"{len(voids)} void points, more than {args.max_void:.0%}")
    bare = sorted({row["lead_ps"] for row in rows} - {row["lead_ps"] for row in rows if row["class"] != "void"})
    if bare:
        problems.append(f"{len(bare)} leads void at every phase, first {bare[0]} ps")
    verdict_tag = f"{args.revision} {args.corner}"
    if args.expect_band:
        low, high = (int(value) for value in args.expect_band.split(":"))
        inside = [row for row in bad if low <= row["lead_ps"] <= high]
        outside = [row for row in bad if not low <= row["lead_ps"] <= high]
        if outside:
            lines.append(f"bad points outside the band {low} to {high} ps: {len(outside)}, leads "
                         f"{ranges([row['lead_ps'] for row in outside], step)} ps")
        if problems:
            verdict = f"STATUS-SWEEP FAIL ({verdict_tag}: " + "; ".join(problems) + ")"
        elif inside:
            leads_inside = sorted(row["lead_ps"] for row in inside)
            verdict = (f"STATUS-SWEEP BAND SHOWN ({verdict_tag}: {len(inside)} bad points at leads "
                       f"{leads_inside[0]} to {leads_inside[-1]} ps inside the band {low} to {high} ps, "
                       f"{len(outside)} outside it, {len(voids)} void)")
        else:
            verdict = f"STATUS-SWEEP FAIL ({verdict_tag}: no bad point inside the band {low} to {high} ps)"
    else:
        failing = [run for run in judged if run["judge"]["verdict"] != "PASS"]
        if bad:
            problems.append(f"{len(bad)} bad points")
        if failing:
            problems.append(f"{len(failing)} runs with a violation that no rule allows")
        if problems:
            verdict = f"STATUS-SWEEP FAIL ({verdict_tag}: " + "; ".join(problems) + ")"
        else:
            verdict = f"STATUS-SWEEP PASS ({verdict_tag}: {len(rows)} points, 0 bad, {len(voids)} void)"
    lines.append(verdict)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines[:-1]:
        say(line)
    print(verdict, flush=True)
    return 0 if verdict.startswith(("STATUS-SWEEP PASS", "STATUS-SWEEP BAND SHOWN")) else 1


if __name__ == "__main__":
    sys.exit(main())
