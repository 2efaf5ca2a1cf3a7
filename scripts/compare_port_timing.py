#!/usr/bin/env python3
import argparse
import sys

CHECKS = ("setup", "hold")


def read_report(path):
    paths = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL port_timing: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3 and words[2] == "none" and words[0] in CHECKS:
                paths[(words[0], words[1])] = None
                continue
            if len(words) != 5 or words[0] not in CHECKS:
                sys.exit(f"FAIL port_timing: {path}:{number}: unparsed line {line.rstrip()!r}")
            try:
                slack = float(words[2])
            except ValueError:
                sys.exit(f"FAIL port_timing: {path}:{number}: slack {words[2]!r} is no number")
            paths[(words[0], words[1])] = (slack, words[3], words[4])
    if not paths:
        sys.exit(f"FAIL port_timing: {path} holds no path")
    return paths


def check(args):
    reference = read_report(args.reference)
    candidate = read_report(args.candidate)
    faults = []
    for key in sorted(set(reference) | set(candidate)):
        label = " ".join(key)
        if key not in reference or key not in candidate:
            faults.append(f"{label} is in only one report")
            continue
        first, second = reference[key], candidate[key]
        if first is None or second is None:
            if first != second:
                faults.append(f"{label} has a path in only one report")
            continue
        if first[1:] != second[1:]:
            faults.append(f"{label} runs {first[1]} to {first[2]} against {second[1]} to {second[2]}")
        if abs(first[0] - second[0]) > args.tolerance:
            faults.append(f"{label} slack {first[0]:.2f} ps against {second[0]:.2f} ps")
    lines = [f"FAIL port_timing: {fault}" for fault in faults]
    if not faults:
        lines.append(f"PASS port_timing: {len(reference)} port paths of {args.candidate} agree with "
                     f"{args.reference} within {args.tolerance} ps")
    return lines, bool(faults)


def table(args):
    flat = read_report(args.reference)
    model = read_report(args.candidate)
    if set(flat) != set(model):
        sys.exit("FAIL port_timing: the reports cover different port groups")
    lines = [f"{'check':<6} {'ports':<10} {'block':>9} {'model':>9} {'model-block':>11}  worst block path"]
    for key in flat:
        if flat[key] is None or model[key] is None:
            if flat[key] is not model[key]:
                sys.exit(f"FAIL port_timing: {' '.join(key)} has a path in only one report")
            lines.append(f"{key[0]:<6} {key[1]:<10} {'none':>9} {'none':>9}")
            continue
        difference = model[key][0] - flat[key][0]
        lines.append(f"{key[0]:<6} {key[1]:<10} {flat[key][0]:>9.2f} {model[key][0]:>9.2f} {difference:>11.2f}  "
                     f"{flat[key][1]} -> {flat[key][2]}")
    return lines, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("check", "table"))
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--tolerance", type=float, default=0.02, help="ps")
    parser.add_argument("--output")
    args = parser.parse_args()

    lines, failed = (check if args.action == "check" else table)(args)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
