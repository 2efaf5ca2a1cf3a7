#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT = 250                             # cells added or moved by one ECO
FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved")


def fail(message):
    print(f"FAIL eco_count: {message}")
    sys.exit(1)


def components(path):
    """Name -> (master, status, x, y, orientation) from a DEF, fill cells left out."""
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    cells = {}
    inside = False
    statement = ""
    with handle:
        for line in handle:
            if not inside:
                if re.match(r"\s*COMPONENTS\s+\d+\s*;", line):
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            statement = ""
            if fields[0] != "-":
                fail(f"{path}: cannot read component {' '.join(fields[:4])}")
            name, master = fields[1], fields[2]
            if master.startswith(("FILLER", "DECAP")):
                continue
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(fields))
            if placed:
                cells[name] = (master, placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4))
            else:
                cells[name] = (master, "UNPLACED", 0, 0, "N")
    if not inside:
        fail(f"{path}: no COMPONENTS section")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--report", help="report.json of a sign-off run with the frozen check")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = set(start) & set(final)
    resized = sorted(name for name in kept if start[name][0] != final[name][0])
    moved = sorted(name for name in kept if start[name][2:] != final[name][2:])
    counts = dict(zip(FIGURES, (len(added), len(removed), len(resized), len(moved))))
    for figure in FIGURES:
        print(f"{figure} {counts[figure]}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:10]:
            print(f"  {label} {name} {(final.get(name) or start.get(name))[0]}")

    faults = []
    if args.report:
        try:
            with open(args.report) as handle:
                figures = json.load(handle).get("figures", {})
        except (OSError, ValueError) as error:
            fail(f"{args.report}: {error}")
        for figure in FIGURES:
            if figure not in figures:
                faults.append(f"{figure} is not in {args.report}")
            elif int(figures[figure]) != counts[figure]:
                faults.append(f"{figure} is {counts[figure]} here and {int(figures[figure])} in sign-off")
            else:
                print(f"{figure} agrees with sign-off")
    if len(added) + len(moved) > LIMIT:
        faults.insert(0, f"{len(added)} cells added and {len(moved)} moved, over {LIMIT}")
    for fault in faults[1:]:
        print(f"FAIL eco_count: {fault}")
    if faults:
        fail(faults[0])
    print(f"PASS eco_count: {len(added)} cells added and {len(moved)} moved, at most {LIMIT}")


if __name__ == "__main__":
    main()
