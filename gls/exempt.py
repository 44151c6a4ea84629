#!/usr/bin/env python3
"""Flops whose timing checks a gate-level simulation turns off"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from resets import BUFFER, CLEAR_PIN, INVERTER, RESET_PORTS, SCOPE, Netlist, clear_of, clear_source, escaped, trace  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CROSSINGS = ROOT / "signoff/exu_common.toml"
SYNCHRONIZER_FIRST = re.compile(r"^.+\.meta(\[\d+\])?\$")
RESET_SYNC_FLOP = re.compile(r"^.+?\.(g_async_assert\.stage\[\d\]|reset_q)\$")
RESET_SAMPLE_FIRST = re.compile(r"^.+?\.g_sync_assert\.sample\[0\]\$")
RESET_HELD_STAGE = re.compile(r"^(?P<prefix>.+?)\.g_async_assert\.stage\[1\]\$")
DECISION_GATES = {"u_ring.u_status_gate": "u_ring.status_strobe_q"}
COLUMNS = "instance\tscheme\tfrom\treason\tpath"


def say(text):
    print(f"exempt: {text}", flush=True)


def flop_of(netlist, register):
    """Flops that hold an RTL register, by its name"""
    return [name for name in netlist.flops()
            if name == register or name.startswith(register + "$") or name.startswith(register + "[")]


def buffered_source(netlist, net):
    """The port or cell output behind a net through buffers only, and the buffers"""
    steps = []
    inverters = []
    while True:
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            break
        name, _ = source
        master = netlist.master(name)
        if not (BUFFER.match(master) or INVERTER.match(master)):
            break
        if INVERTER.match(master):
            inverters.append((len(steps), source))
        steps.append(master.replace("sg13g2_", ""))
        net = netlist.pin_net(name, "A")

    # Timing repair may buffer a net with a pair of inverters. An odd count
    # inverts, so the path then counts as logic from its first inverter.
    if len(inverters) % 2:
        position, source = inverters[0]
        return source, steps[:position]
    return source, steps


def has_no_clear(netlist, name, memo):
    """Whether a flop has no clear, or one tied inactive"""
    kind, _ = clear_of(netlist, name, memo)
    return kind in ("none", "tied")


def query(netlist, crossings):
    """Entries of the list, and the faults that make generation fail"""
    entries = []
    faults = []
    memo = {}
    clocks = {name: netlist.clock_of(name) for name in netlist.flops()}
    synchronised = {}
    for crossing in crossings:
        if crossing["scheme"] == "synchroniser":
            for register in crossing["from"]:
                flops = flop_of(netlist, register)
                if not flops:
                    faults.append(f"synchroniser entry names {register}, which no flop holds")
                for flop in flops:
                    synchronised[flop] = register
    reset_ports = [port for crossing in crossings if crossing["scheme"] == "reset" for port in crossing["from"]]
    for port in reset_ports:
        if port not in RESET_PORTS:
            faults.append(f"reset entry names {port}, which is no reset input of the netlist")

    for name in netlist.flops():
        pins = netlist.instances[name][1]
        data = netlist.pin_net(name, "D")
        data_cone = netlist.cone(data, memo) if data else frozenset()

        # Synchronizer first stages: D taken from another clock's toggle
        crossing_sources = [source for source, _ in data_cone
                            if source in synchronised and clocks[source] != clocks[name]]
        if crossing_sources:
            source, buffers = buffered_source(netlist, data)
            direct = source is not None and source[0] in crossing_sources and len(data_cone) == 1
            if not direct:
                faults.append(f"{name} takes {', '.join(crossing_sources)} across clocks through logic, "
                              "so it is no synchronizer's first stage")
            elif not SYNCHRONIZER_FIRST.match(name):
                faults.append(f"{name} is the first stage of a synchronizer of {synchronised[source[0]]}, "
                              "but not the meta flop of an exu_sync instance")
            else:
                path = " < ".join(["D"] + buffers + [f"{source[0]} on {clocks[source[0]]}"])
                entries.append((name, "synchroniser", synchronised[source[0]],
                                f"synchronizer first stage on {clocks[name]}", path))
            continue

        # Reset synchronizer flops cleared straight from the reset inputs
        clear = netlist.pin_net(name, CLEAR_PIN) if CLEAR_PIN in pins else None
        clear_cone = netlist.cone(clear, memo) if clear and netlist.constant(clear) is None else frozenset()
        if clear_cone and all(kind == "port" and pin in reset_ports for kind, pin in clear_cone):
            ports = sorted(pin for _, pin in clear_cone)
            if not RESET_SYNC_FLOP.match(name):
                faults.append(f"{name} is cleared straight from {' and '.join(ports)}, "
                              "but is no flop of an exu_reset_sync instance")
            else:
                entries.append((name, "reset", ",".join(ports),
                                f"reset synchronizer flop on {clocks[name]}, clear released straight from the reset input",
                                f"{CLEAR_PIN} < {trace(netlist, clear)}"))
            continue

        # A synchronizer with SAMPLE_ASSERT=1 ends in a reset_q with no clear,
        # which takes the assertion that its own stage[1] holds at D
        source, buffers = buffered_source(netlist, data) if data else (None, [])
        held = RESET_HELD_STAGE.match(source[0]) if source and source[0] != "port" else None
        if held and netlist.is_flop(source[0]) and len(data_cone) == 1 and has_no_clear(netlist, name, memo):
            stage = source[0]
            stage_clear_net = netlist.pin_net(stage, CLEAR_PIN)
            stage_clear = netlist.cone(stage_clear_net, memo) if stage_clear_net else frozenset()
            ports = sorted(pin for _, pin in stage_clear)
            if not stage_clear or not all(kind == "port" and pin in reset_ports for kind, pin in stage_clear):
                faults.append(f"{name} takes {stage} at D, which is not cleared straight from the reset inputs")
            elif not name.startswith(held["prefix"] + ".reset_q$") or clocks[stage] != clocks[name]:
                faults.append(f"{name} takes {stage} at D with no clear, but is not the reset_q of that "
                              "exu_reset_sync instance in the same clock")
            else:
                path = " < ".join(["D"] + buffers + [f"{stage} on {clocks[stage]}, cleared from {' and '.join(ports)}"])
                entries.append((name, "reset", ",".join(ports),
                                f"reset synchronizer assertion sample on {clocks[name]}, takes its own stage[1] "
                                "at D with no clear (SAMPLE_ASSERT=1)", path))
            continue

        # A synchronous reset's first sample takes the port at D. A reset input
        # that reaches D beside scan_mode and a reset synchronizer's flop is
        # that synchronizer's scan bypass, idle in functional mode.
        reset_sources = [pin for kind, pin in data_cone if kind == "port" and pin in reset_ports]
        bypass = ("port", "scan_mode") in data_cone and any(
            kind != "port" and clear_source(kind) for kind, _ in data_cone)
        if reset_sources and not bypass:
            source, buffers = buffered_source(netlist, data)
            if not (source and source[0] == "port" and len(data_cone) == 1):
                faults.append(f"{name} takes {', '.join(reset_sources)} at D through logic")
            elif not RESET_SAMPLE_FIRST.match(name):
                faults.append(f"{name} samples {source[1]} at D, but is no first sample flop of an exu_reset_sync instance")
            else:
                path = " < ".join(["D"] + buffers + [source[1]])
                entries.append((name, "reset", source[1],
                                f"reset synchronizer first stage on {clocks[name]}, takes the reset input at D "
                                "with no clear (SYNC_ASSERT=1)", path))

    # The clock gate of the ring's status word takes a strobe that a core
    # reset clears at any time, and its latch alone decides at that edge
    # whether the whole word loads. Revisions without the gate have no entry.
    for prefix, register in DECISION_GATES.items():
        gates = [name for name in netlist.instances if name.startswith(prefix + ".") and netlist.is_clock_gate(name)]
        if not gates:
            continue
        if len(gates) != 1:
            faults.append(f"{prefix} holds {len(gates)} clock gates, expected one")
            continue
        gate = gates[0]
        source, buffers = buffered_source(netlist, netlist.pin_net(gate, "GATE"))
        strobes = flop_of(netlist, register)
        if source is None or source[0] == "port" or source[0] not in strobes:
            faults.append(f"{gate} takes GATE from {source}, not from the flop of {register}")
            continue
        kind, root = clear_of(netlist, source[0], memo)
        if kind != "reset" or clocks[source[0]] != netlist.clock_of(gate):
            faults.append(f"{gate} takes GATE from {source[0]}, which is not cleared by a reset in the gate's clock")
            continue
        path = " < ".join(["GATE"] + buffers + [f"{source[0]} on {clocks[source[0]]}, cleared from {root}"])
        entries.append((gate, "clock gate", register,
                        f"status clock gate on {netlist.clock_of(gate)}, its latch alone decides at the edge "
                        "whether ring_status_q loads", path))

    # Every synchronizer and reset entry needs a flop in the list
    for register in sorted(set(synchronised.values())):
        if not any(scheme == "synchroniser" and source == register for _, scheme, source, _, _ in entries):
            faults.append(f"synchroniser entry {register} has no first-stage flop in the list")
    for port in reset_ports:
        if not any(scheme == "reset" and port in source.split(",") for _, scheme, source, _, _ in entries):
            faults.append(f"reset entry {port} has no flop in the list")
    return sorted(entries), faults


def render(netlist, entries):
    lines = [f"# generated by gls/exempt.py from {netlist.path}, do not edit",
             "# another revision's final netlist is compared with it by gls/exempt.py NETLIST --check LIST",
             COLUMNS]
    lines += ["\t".join(entry) for entry in entries]
    return "\n".join(lines) + "\n"


def read_list(path):
    """Entries of a committed list, without its header"""
    rows = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        if line == COLUMNS:
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}: unparsed line: {line}")
        rows.append(tuple(fields))
    return rows


def harness(netlist, entries):
    lines = [
        f"// Held notifiers of the exempt flops, generated by gls/exempt.py from {netlist.path}, do not edit",
        "",
        "module exu_gls_exempt;",
        "",
        "  // Hold each listed flop's notifier, so that a violation there is",
        "  // reported but can't make the flop unknown. Delays and checks stay.",
        "  initial begin",
    ]
    for name, *_ in entries:
        lines.append(f"    force {SCOPE}.{escaped(name)}.notifier = 1'b0;")
    lines += [
        f"    $display(\"GLS-EXEMPT %0d flops held\", {len(entries)});",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--list", type=Path, help="write the list here")
    parser.add_argument("--check", type=Path, help="compare the netlist's entries with this committed list")
    parser.add_argument("--harness", type=Path, help="write the notifier harness module here")
    parser.add_argument("--crossings", type=Path, default=CROSSINGS)
    args = parser.parse_args()

    say(f"reading {args.netlist} and the crossings of {args.crossings}")
    crossings = tomllib.loads(args.crossings.read_text()).get("crossing", [])
    netlist = Netlist(args.netlist)
    entries, faults = query(netlist, crossings)
    for name, scheme, source, reason, path in entries:
        say(f"  {name}: {scheme} {source}, {reason}")
    if faults:
        for fault in faults:
            say(fault)
        say(f"FAIL, {len(faults)} faults, no list written")
        return 1

    # Compare the entries without their paths, whose buffers change with
    # every placement of a full-layer revision
    if args.check:
        committed = read_list(args.check)
        listed = {row[:4] for row in committed}
        found = {row[:4] for row in entries}
        if listed != found:
            for row in sorted(listed ^ found):
                where = "only in the committed list" if row in listed else "only in the netlist"
                say(f"{where}: {row[0]} ({row[1]} {row[2]})")
            say(f"FAIL, {args.netlist} differs from {args.check}")
            return 1
        moved = sum(row not in committed for row in entries)
        say(f"{len(entries)} entries equal to {args.check}"
            + (f", {moved} of them along other buffers" if moved else ""))
    if args.list:
        args.list.parent.mkdir(parents=True, exist_ok=True)
        args.list.write_text(render(netlist, entries))
        say(f"wrote {len(entries)} entries to {args.list}")
    if args.harness:
        args.harness.parent.mkdir(parents=True, exist_ok=True)
        args.harness.write_text(harness(netlist, entries))
        say(f"wrote {args.harness}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
