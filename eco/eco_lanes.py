#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

from eco_mutants import build

SETTING = "parameter int FILL_LANES = 2;"


def verdict(log, lanes):
    """None for a run that passed at the given lane count, else the first line that says why not."""
    with open(log) as handle:
        lines = handle.read().splitlines()
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
    if failures:
        return failures[0]
    if not any(f", {lanes} fill lanes," in line for line in lines[:5]):
        return f"the bench does not report {lanes} fill lanes"
    if not any(line.startswith("BENCH PASS") for line in lines[-5:]):
        return "no BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="patched copy, build/ecoN/src")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("runs", nargs="+", help="plusargs of one run each")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        sys.exit("eco_lanes: verilator is not installed")
    with open(os.path.join(args.src, "design.json")) as handle:
        design = json.load(handle)

    # COPY AT THE LANE COUNT
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(os.path.join(args.src, "rtl"), os.path.join(args.out, "rtl"))
    package = os.path.join(args.out, "rtl", "sbr_pkg.sv")
    with open(package) as handle:
        text = handle.read()
    if text.count(SETTING) != 1:
        sys.exit(f"eco_lanes: {package} does not hold '{SETTING}' once")
    with open(package, "w") as handle:
        handle.write(text.replace(SETTING, f"parameter int FILL_LANES = {args.lanes};"))
    if not build(args.out, args.src, design):
        sys.exit(f"eco_lanes: the bench does not build, see {args.out}/build.log")

    # RUNS
    failed = 0
    for number, run in enumerate(args.runs, 1):
        log = os.path.join(args.out, f"run{number}.log")
        with open(log, "w") as handle:
            result = subprocess.run(f"timeout 300 {args.out}/obj/bench +verilator+seed+1 {run} +period_ns=1.111",
                                    shell=True, stdout=handle, stderr=subprocess.STDOUT)
        why = "timed out" if result.returncode == 124 else verdict(log, args.lanes)
        print(f"{run}: {'FAIL ' + why[:160] if why else 'pass'}", flush=True)
        failed += why is not None
    print(f"eco_lanes: {len(args.runs) - failed} of {len(args.runs)} runs pass at {args.lanes} lanes, logs in {args.out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
