#!/usr/bin/env python3
"""Routed length against global-route guides and pin boxes, for named nets.

The guide length of a net is the sum over its guide boxes of the longer side
less one routing cell, so that boxes of one cell (vias and pin access) count
nothing. Routed lengths and pin boxes come from a routed DEF as in
route_detour.py. The nets are the first word of each line of --nets. A net
list that matches no guided and routed net is an error.
"""
import argparse
import statistics
import sys

from route_detour import read_def


def read_guides(path, wanted):
    lengths = {}
    net = None
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts or parts[0] == '(':
                continue
            if parts[0] == ')':
                net = None
            elif len(parts) == 1:
                net = parts[0] if parts[0] in wanted else None
                if net:
                    lengths[net] = 0
            else:
                x0, y0, x1, y1 = map(int, parts[:4])
                side = min(x1 - x0, y1 - y0)
                if net:
                    lengths[net] += max(x1 - x0, y1 - y0) - side
    return lengths


def quartiles(values):
    ordered = sorted(values)
    return ' '.join(f'{ordered[int(len(ordered) * share)]:.2f}' for share in (0.1, 0.25, 0.5, 0.75, 0.9))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--guide', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--nets', required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.split()[0] for line in handle if line.strip()]
    guides = read_guides(args.guide, set(names))
    units, _, nets = read_def(args.def_file)

    rows = []
    for name in names:
        key = name if name in nets else name.replace('\\', '')
        if name not in guides or key not in nets or len(nets[key][0]) < 2:
            continue
        places, length = nets[key]
        xs = [place[0] for place in places]
        ys = [place[1] for place in places]
        box = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        rows.append((box, guides[name] / units, length / units))
    if not rows:
        sys.exit(f'guide_detour: none of the {len(names)} nets is both guided and routed')

    print(f'{len(rows)} of {len(names)} nets; median pin box {statistics.median(r[0] for r in rows):.1f} um, '
          f'guide {statistics.median(r[1] for r in rows):.1f} um, routed {statistics.median(r[2] for r in rows):.1f} um')
    print('routed over guide (10, 25, 50, 75, 90%): ' + quartiles(r[2] / max(r[1], 1e-3) for r in rows))
    print('guide over pin box (10, 25, 50, 75, 90%): ' + quartiles(r[1] / max(r[0], 1e-3) for r in rows))


if __name__ == '__main__':
    main()
