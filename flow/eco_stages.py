#!/usr/bin/env python3
"""Sum the spare-cell stages of each path in an eco-paths report."""

import re
import sys

STAGE = re.compile(r"^\s+(?:\d+\s+)?[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)/(\w+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"eco-stages: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("give the report")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(str(error))

    sections = re.split(r"^== ", text, flags=re.M)[1:]
    if not sections:
        fail(f"{sys.argv[1]} holds no path")
    for section in sections:
        title = section.splitlines()[0]
        slack = None
        stages = []
        arrival = False
        for line in section.splitlines():
            if "data arrival time" in line:
                arrival = True
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
            match = STAGE.match(line)
            if match and not arrival:
                delay, _, instance, pin, master = match.groups()
                stages.append((instance, pin, master, float(delay)))
        if slack is None or not stages:
            fail(f"no slack or no stage in the path '{title}'")
        outputs = [stage for stage in stages if stage[1] in ("Y", "X", "Q")]
        spares = [stage for stage in outputs if stage[0].startswith("spare_")]
        spare_delay = sum(stage[3] for stage in spares)
        print(f"{title}: slack {slack:+.3f} ns, {len(outputs)} stages, {len(spares)} spare stages "
              f"taking {spare_delay:.3f} ns")
        for instance, _, master, delay in spares:
            print(f"    {delay:6.3f}  {master.replace('sg13g2_', ''):9s} {instance}")


if __name__ == "__main__":
    main()
