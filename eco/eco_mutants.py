#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

# EDITS OF THE CHANGED LINES
# (name, file, text of the patched RTL, replacement)
EDITS = [
    ("partial-never", "rtl/sbr_journal_match.sv",
     "assign partial = price_kept && way_raised[way] && way_below[way][entry] && active;",
     "assign partial = 1'b0;"),
    ("partial-above-fill", "rtl/sbr_journal_match.sv",
     "assign partial = price_kept && way_raised[way] && way_below[way][entry] && active;",
     "assign partial = price_kept && way_raised[way] && active;"),
    ("partial-at-fill", "rtl/sbr_journal_match.sv",
     "total = {1'b0, sum_bits} + {carry_bits, 1'b0};",
     "total = {1'b0, sum_bits} + {carry_bits, 1'b1};"),
    ("partial-below-q", "rtl/sbr_journal_match.sv",
     "assign partial = price_kept && way_raised[way] && way_below[way][entry] && active;",
     "assign partial = price_kept && way_below[way][entry] && active;"),
    ("partial-idle-lane", "rtl/sbr_journal_match.sv",
     "assign partial = price_kept && way_raised[way] && way_below[way][entry] && active;",
     "assign partial = price_kept && way_raised[way] && way_below[way][entry];"),
    ("partial-new-price", "rtl/sbr_fill_lane.sv",
     ".price_kept       (action_q.modify && action_q.rollback && !jm_moved),",
     ".price_kept       (action_q.modify && action_q.rollback),"),
    ("remainder-no-carry-in", "rtl/sbr_journal_match.sv",
     "+ fill_quantity + 20'(price_kept);",
     "+ fill_quantity;"),
    ("remainder-bit19", "rtl/sbr_journal_match.sv",
     "      entry_new.quantity = pending_sum;\n",
     "      entry_new.quantity = partial ? pending_sum & 20'h7FFFF : pending_sum;\n"),
    ("entry-cleared", "rtl/sbr_journal_match.sv",
     "if (clear && !partial) begin",
     "if (clear) begin"),
    ("stamp-renewed", "rtl/sbr_journal_match.sv",
     "      entry_new.quantity = pending_sum;\n",
     "      entry_new.quantity = pending_sum;\n      if (partial)\n        entry_new.stamp = now;\n"),
    ("order-takes-n", "rtl/sbr_fill_lane.sv",
     "      if (!partial)\n        record_taken.quantity = jm_slot.quantity;",
     "      record_taken.quantity = jm_slot.quantity;"),
    ("status-rolled-back", "rtl/sbr.sv",
     "jm_report.status = jm_partial ? ST_CONFIRMED : jm_decision.status;",
     "jm_report.status = jm_decision.status;"),
    ("partial-lane1-only", "rtl/sbr.sv",
     "assign jm_partial = |lane_partial;",
     "assign jm_partial = lane_partial[1];"),
    ("level-a-written", "rtl/sbr_level_update.sv",
     "check_decision_q.level_a.valid <= issue_decision.level_a.valid && !jm_partial;",
     "check_decision_q.level_a.valid <= issue_decision.level_a.valid;"),
    ("bound-checked", "rtl/sbr_level_update.sv",
     "check_decision_q.bound_check <= issue_decision.bound_check && !jm_partial;",
     "check_decision_q.bound_check <= issue_decision.bound_check;"),
    ("overflow-never-set", "rtl/sbr_config.sv",
     "else if (count_unjournaled != '0)",
     "else if (1'b0)"),
    ("overflow-clear-wins", "rtl/sbr_config.sv",
     "    else if (count_unjournaled != '0)\n      journal_overflow_q <= 1'b1;\n"
     "    else if (write_applied && access_address == ADDRESS_STATUS)\n      journal_overflow_q <= 1'b0;",
     "    else if (write_applied && access_address == ADDRESS_STATUS)\n      journal_overflow_q <= 1'b0;\n"
     "    else if (count_unjournaled != '0)\n      journal_overflow_q <= 1'b1;"),
    ("overflow-any-write", "rtl/sbr_config.sv",
     "    else if (write_applied && access_address == ADDRESS_STATUS)\n      journal_overflow_q <= 1'b0;",
     "    else if (write_applied)\n      journal_overflow_q <= 1'b0;"),
    ("status-read-only", "rtl/sbr_config.sv",
     "current = {31'b0, journal_overflow_q};\n      writable = 1'b1;",
     "current = {31'b0, journal_overflow_q};\n      writable = 1'b0;"),
    ("status-reads-zero", "rtl/sbr_config.sv",
     "current = {31'b0, journal_overflow_q};",
     "current = '0;"),
    ("overflow-no-reset", "rtl/sbr_config.sv",
     "    if (reset)\n      journal_overflow_q <= 1'b0;",
     "    if (1'b0)\n      journal_overflow_q <= 1'b0;"),
    ("overflow-clear-on-read", "rtl/sbr_config.sv",
     "    else if (write_applied && access_address == ADDRESS_STATUS)\n      journal_overflow_q <= 1'b0;",
     "    else if (access_valid && accepted && access_address == ADDRESS_STATUS)\n      journal_overflow_q <= 1'b0;"),
]

# Edits that no input can show. A configuration beat reaches LCHK at least three cycles after the
# event ahead of it and three before the event behind it, so a set and a clear of the flag never meet.
# A partial case has n < q + f, so the level plan of its rollback (restore f, change n - q) passes the
# bound neither with nor without saturation, and the check that it drops could never refuse it.
SURVIVORS = {"overflow-clear-wins", "bound-checked"}

MODELS = ["formal/icg_model.sv", "sim/fakeram_256x128.v", "sim/fakeram_256x64.v", "sim/fakeregfile_128x64.v"]


def build(work, source, design):
    files = [os.path.join(work, name) for name in design["files"]]
    bench = [os.path.join(source, name) for name in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "1", "--Mdir", os.path.join(work, "obj"),
               "--top-module", design["bench"]["top"], "-o", "bench", f"-I{source}/tb", f"-I{work}/rtl"]
    command += MODELS + files + bench
    with open(os.path.join(work, "build.log"), "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0


def first_failure(work, runs):
    for run in runs:
        name = run.replace("+", "").replace(" ", ",")
        log = os.path.join(work, f"run.{name}.log")
        with open(log, "w") as handle:
            result = subprocess.run(f"timeout 300 {work}/obj/bench +verilator+seed+1 {run} +period_ns=1.111",
                                    shell=True, stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            lines = handle.read().splitlines()
        failures = [line for line in lines if "BENCH FAIL" in line]
        if result.returncode == 124:
            return run, "timed out"
        if failures or not any(line.startswith("BENCH PASS") for line in lines[-5:]):
            return run, failures[0] if failures else "no BENCH PASS"
    return None, ""


def trial(edit, source, out, design, runs):
    name, path, old, new = edit
    work = os.path.join(out, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(work, "rtl"))
    if path:
        target = os.path.join(work, path)
        with open(target) as handle:
            text = handle.read()
        if text.count(old) != 1:
            return name, "error", "the edit matches the patched RTL %d times" % text.count(old)
        with open(target, "w") as handle:
            handle.write(text.replace(old, new))
    if not build(work, source, design):
        return name, "error", f"the bench does not build, see {work}/build.log"
    run, line = first_failure(work, runs)
    shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
    if run is None:
        return name, "survived", ""
    return name, "caught", f"{run}: {line[:160]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="patched copy, build/ecoN/src")
    parser.add_argument("--out", required=True)
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        sys.exit("eco_mutants: verilator is not installed")
    with open(os.path.join(args.src, "design.json")) as handle:
        design = json.load(handle)

    # The runs with a late change's own test go first.
    plusargs = design["bench"]["plusargs"]
    runs = [run for run in plusargs if "+then=" in run] + [run for run in plusargs if "+then=" not in run]

    # CONTROL
    os.makedirs(args.out, exist_ok=True)
    name, verdict, detail = trial(("control", "", "", ""), args.src, args.out, design, runs)
    if verdict != "survived":
        sys.exit(f"eco_mutants: the unchanged copy fails ({verdict}) {detail}")
    print("control: every run passes", flush=True)

    # EDITS
    status = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(trial, edit, args.src, args.out, design, runs) for edit in EDITS]
        for future in futures:
            name, verdict, detail = future.result()
            print(f"{name}: {verdict} {detail}".rstrip(), flush=True)
            if verdict == "error" or (verdict == "survived") != (name in SURVIVORS):
                status = 1
    caught = sum(1 for future in futures if future.result()[1] == "caught")
    print(f"eco_mutants: {caught} of {len(EDITS)} caught, {len(SURVIVORS)} expected to survive")
    sys.exit(status)


if __name__ == "__main__":
    main()
