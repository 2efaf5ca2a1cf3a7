#!/usr/bin/env python3
"""Routed wire length against pin boxes, from a routed DEF.

For each signal net the routed length is the sum of its wire segments (vias
count nothing), and its box is the half-perimeter of the origins of the
components and ports that it connects. Component origins stand in for pin
places, so the box of a net with a macro pin is short by up to the macro's
size. Prints the totals, the nets with a box over --min-box um grouped by
routed length over box, where the nets routed over --ratio times their box
lie, and one line for each net named by --nets. A DEF without components or
routed nets is an error.
"""
import argparse
import collections
import re
import sys

SEGMENT = re.compile(r'(?:ROUTED|NEW) (M\d+)\s+(?:\S+\s+)?\( (\d+) (\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)')


def read_def(path):
    units = 1000
    places = {}
    nets = {}
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif re.match(r'(COMPONENTS|PINS|NETS) ', line):
                section = line.split()[0]
                continue
            elif line.startswith('END '):
                section = None
                continue
            if section in ('COMPONENTS', 'PINS'):
                match = re.match(r'\s*- (\S+)', line)
                if match:
                    name = match.group(1)
                placed = re.search(r'(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)', line)
                if placed and name is not None:
                    key = name if section == 'COMPONENTS' else ('PIN', name)
                    places[key] = (int(placed.group(1)), int(placed.group(2)))
            elif section == 'NETS':
                match = re.match(r'\s*- (\S+)', line)
                if match:
                    name = match.group(1)
                    nets[name] = [[], 0]
                for component, pin in re.findall(r'\( (\S+) (\S+) \)', line):
                    key = ('PIN', pin) if component == 'PIN' else component
                    if key in places:
                        nets[name][0].append(places[key])
                for segment in SEGMENT.finditer(line):
                    _, x0, y0, x1, y1 = segment.groups()
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == '*' else int(x1)
                    y1 = y0 if y1 == '*' else int(y1)
                    nets[name][1] += abs(x1 - x0) + abs(y1 - y0)
    return units, places, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--min-box', type=float, default=20.0)
    parser.add_argument('--ratio', type=float, default=2.0)
    parser.add_argument('--max-pins', type=int, default=6)
    parser.add_argument('--nets', nargs='*', default=[])
    args = parser.parse_args()
    units, places, nets = read_def(args.def_file)
    routed = {name: value for name, value in nets.items() if value[1] > 0 and len(value[0]) >= 2}
    if not places or not routed:
        sys.exit(f'FAIL route_detour: no components or no routed net in {args.def_file}')
    rows = {}
    for name, (points, length) in routed.items():
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        box = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        rows[name] = (length / units, box, (min(xs) + max(xs)) / 2 / units, (min(ys) + max(ys)) / 2 / units,
                      len(points))
    total = sum(row[0] for row in rows.values())
    boxes = sum(row[1] for row in rows.values())
    print(f'{len(rows)} routed nets: {total:.0f} um of wire over {boxes:.0f} um of pin boxes ({total / boxes:.2f})')
    large = {name: row for name, row in rows.items() if row[1] > args.min_box}
    bins = collections.Counter(min(int(row[0] / row[1] * 2) / 2, 4.0) for row in large.values())
    print(f'{len(large)} nets with a box over {args.min_box:g} um, by routed length over box (lower bound of each bin):')
    for low in sorted(bins):
        print(f'  {low:.1f}  {bins[low]}')
    far = {name: row for name, row in large.items() if row[0] / row[1] > args.ratio}
    few = {name: row for name, row in far.items() if row[4] <= args.max_pins}
    print(f'{len(far)} routed over {args.ratio:g} times their box, {len(few)} of them with at most {args.max_pins} pins')
    print('  box centres in x (um, 50 um bins): ' + ', '.join(
        f'{low}: {count}' for low, count in sorted(collections.Counter(int(r[2] // 50) * 50 for r in few.values()).items())))
    print('  box centres in y (um, 20 um bins): ' + ', '.join(
        f'{low}: {count}' for low, count in sorted(collections.Counter(int(r[3] // 20) * 20 for r in few.values()).items())))
    for name in args.nets:
        if name not in rows:
            sys.exit(f'FAIL route_detour: net {name} is not routed in {args.def_file}')
        length, box, _, _, pins = rows[name]
        print(f'{name}: {pins} pins, routed {length:.1f} um, box {box:.1f} um')


if __name__ == '__main__':
    main()
