#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def fail(message):
    sys.exit(f"FAIL handoff_summary: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


def arrival(work, mode, corner):
    fields = dict(line.split(None, 1) for line in read(f"{work}/arrival_{mode}_{corner}.txt").splitlines())
    return {key: value.strip() for key, value in fields.items()}


def port_timing(path):
    paths = {}
    for line in read(path).splitlines():
        words = line.split()
        paths[(words[0], words[1])] = None if words[2] == "none" else (float(words[2]), words[3], words[4])
    return paths


def sdc_delay(path, command, side, ports):
    pattern = re.compile(rf"^{command} -clock \S+ -{side} (-?[0-9.]+) \[get_ports {re.escape(ports)}\]$", re.M)
    found = pattern.search(read(path))
    if not found:
        fail(f"{path}: no {command} -{side} on {ports}")
    return float(found.group(1))


def clock_tree(path):
    text = read(path)
    values = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = re.search(rf"timing_type : {kind};\s*cell_rise\(scalar\) \{{\s*values\(\"([0-9.]+)\"\)", text)
        if not found:
            fail(f"{path}: no {kind}")
        values[kind] = float(found.group(1))
    return values


def chains(path):
    lengths = [int(line.split()[1]) for line in read(path).splitlines() if line.strip()]
    return len(lengths), min(lengths), max(lengths), sum(lengths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision_dir")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    out = args.revision_dir
    work = os.path.join(out, "work")
    lines = []

    lines.append("MEAN CLOCK ARRIVAL AND HAND-OFF PORT DELAYS (ps)")
    for corner in CORNERS:
        for mode in MODES:
            fields = arrival(work, mode, corner)
            sdc = f"{out}/sbr_{mode}_{corner}.sdc"
            delays = [sdc_delay(sdc, "set_input_delay", side, "{ev_valid ev_data[*]}") for side in ("max", "min")]
            lines.append(f"{corner} {mode:<5} mean {float(fields['mean']):.2f} late {float(fields['late']):.2f} "
                         f"early {float(fields['early']):.2f} ev_data {delays[0]:.2f} / {delays[1]:.2f} "
                         f"reference {fields['reference']}")

    lines.append("")
    lines.append("PORT TIMING, FLOW SDC AGAINST HAND-OFF SDC (slack, ps)")
    for corner in CORNERS:
        for mode in MODES:
            verdict = read(f"{work}/port_timing_{mode}_{corner}.txt").splitlines()
            if not verdict or not verdict[-1].startswith("PASS"):
                fail(f"{work}/port_timing_{mode}_{corner}.txt did not pass")
            flow = port_timing(f"{work}/flow_{mode}_{corner}.rpt")
            handoff = port_timing(f"{work}/handoff_{mode}_{corner}.rpt")
            for key in flow:
                if flow[key] is None:
                    lines.append(f"{corner} {mode:<5} {key[0]:<5} {key[1]:<10} none")
                    continue
                lines.append(f"{corner} {mode:<5} {key[0]:<5} {key[1]:<10} {flow[key][0]:9.2f} {handoff[key][0]:9.2f}  "
                             f"{flow[key][1]} -> {flow[key][2]}")

    lines.append("")
    lines.append("MODEL AGAINST BLOCK, MODE FUNC")
    for corner in CORNERS:
        lines.append(f"{corner}")
        lines.extend(read(f"{work}/model_compare_{corner}.txt").splitlines())
        tree = clock_tree(f"{out}/sbr_{corner}.lib")
        lines.append(f"{corner} clock tree path {tree['min_clock_tree_path']:.2f} to {tree['max_clock_tree_path']:.2f} ps")

    lines.append("")
    count, shortest, longest, total = chains(f"{out}/sbr.chains")
    lines.append(f"SCAN CHAINS {count}, {shortest} to {longest} flops, {total} in all")

    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
