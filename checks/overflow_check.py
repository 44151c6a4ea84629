#!/usr/bin/env python3
"""Judge the overflow of the layout's global routes.

The placement stage's global route and the routing stage's global routes (the
first one, the incremental update after its repairs, and the update after the
antenna repair) append their overflow to a report each, as flow/overflow.tcl
writes it. Every judged route must be in the reports exactly once, whole, and
with no overflow. A route named with --show is printed but not judged.
Any line that does not parse, a missing report or route, or a total that
disagrees with its layer lines fails the check.
"""

import argparse
import re
import sys

PATTERNS = {
    'route': re.compile(r'^route (\S+) (\d+) x (\d+) gcells$'),
    'layer': re.compile(r'^layer (\S+) (\S+) (\d+) (\d+)$'),
    'gcell': re.compile(r'^gcell (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) ([0-9.e+]+) ([0-9.e+]+)$'),
    'total': re.compile(r'^total (\S+) (\d+) (\d+)$'),
}


class ReportError(Exception):
    pass


def read_reports(paths):
    """Return {route: {'layers': {layer: (tracks, gcells)}, 'gcells': [...], 'total': (tracks, gcells)}}."""
    routes = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ReportError(f'cannot read {path}: {error.strerror}')
        if not lines:
            raise ReportError(f'{path} is empty')
        current = None
        for number, line in enumerate(lines, 1):
            kind = line.split(' ', 1)[0]
            match = PATTERNS.get(kind) and PATTERNS[kind].match(line)
            if not match:
                raise ReportError(f'{path}:{number}: line not understood: {line!r}')
            name = match.group(1)
            if kind == 'route':
                if current is not None:
                    raise ReportError(f'{path}:{number}: route {name} starts before route {current} has its total')
                if name in routes:
                    raise ReportError(f'{path}:{number}: route {name} reported twice')
                routes[name] = {'layers': {}, 'gcells': [], 'total': None, 'path': path}
                current = name
                continue
            if name != current:
                raise ReportError(f'{path}:{number}: line of route {name} inside route {current}')
            route = routes[name]
            if kind == 'layer':
                route['layers'][match.group(2)] = (int(match.group(3)), int(match.group(4)))
            elif kind == 'gcell':
                capacity, usage = float(match.group(5)), float(match.group(6))
                if usage <= capacity:
                    raise ReportError(f'{path}:{number}: gcell listed without overflow')
                route['gcells'].append((match.group(2), float(match.group(3)), float(match.group(4)),
                                        capacity, usage))
            else:
                route['total'] = (int(match.group(2)), int(match.group(3)))
                current = None
        if current is not None:
            raise ReportError(f'{path}: route {current} has no total line')
    for name, route in routes.items():
        if not route['layers']:
            raise ReportError(f'route {name} has no layer lines')
        tracks = sum(value[0] for value in route['layers'].values())
        gcells = sum(value[1] for value in route['layers'].values())
        listed = sum(round(usage - capacity) for _, _, _, capacity, usage in route['gcells'])
        if route['total'] != (tracks, gcells) or len(route['gcells']) != gcells or listed != tracks:
            raise ReportError(f'route {name}: total {route["total"]} disagrees with its layers '
                              f'({tracks}, {gcells}) or its {len(route["gcells"])} gcell lines')
    return routes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('reports', nargs='+')
    parser.add_argument('--judge', required=True, help='routes that must show no overflow, comma-separated')
    parser.add_argument('--show', default='', help='routes printed but not judged, comma-separated')
    args = parser.parse_args()
    judged = [name for name in args.judge.split(',') if name]
    shown = [name for name in args.show.split(',') if name]
    try:
        routes = read_reports(args.reports)
    except ReportError as error:
        print(f'OVERFLOW FAIL: {error}')
        return 1
    failures = []
    for name in judged + shown:
        if name not in routes:
            failures.append(f'route {name} is not in the reports')
            continue
        route = routes[name]
        tracks, gcells = route['total']
        layers = ', '.join(f'{layer} {value[0]}' for layer, value in sorted(route['layers'].items()))
        note = '' if name in judged else ' (not judged)'
        unit = 'track' if tracks == 1 else 'tracks'
        cells = 'gcell' if gcells == 1 else 'gcells'
        print(f'overflow: {name}: {tracks} {unit} on {gcells} {cells} ({layers}){note}')
        for layer, x, y, capacity, usage in route['gcells']:
            print(f'overflow:   {layer} gcell at ({x:.2f}, {y:.2f}) um, usage {usage:g} of {capacity:g}')
        if name in judged and tracks:
            failures.append(f'{name} leaves {tracks} {unit} of overflow')
    unexpected = sorted(set(routes) - set(judged) - set(shown))
    if unexpected:
        failures.append(f'routes neither judged nor shown: {", ".join(unexpected)}')
    if failures:
        print('OVERFLOW FAIL: ' + '; '.join(failures))
        return 1
    print(f'OVERFLOW PASS: {len(judged)} global routes with no overflow')
    return 0


if __name__ == '__main__':
    sys.exit(main())
