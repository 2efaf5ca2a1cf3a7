#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

# Folders and files of the base that the bench and synthesis read
BASE = ["rtl", "tb", "doc", "sim", "constraints", "flow/config.mk", "design.json"]

# Keys of design.json that hold paths, as (section, key)
PATH_KEYS = [(None, "files"), (None, "inc"), (None, "spec"), (None, "model"),
             ("bench", "files"), ("bench", "inc"), ("bench", "data"),
             ("flow", "config"), ("flow", "sdc"), ("lineage", "documents")]


def touched(patch):
    with open(patch) as handle:
        names = re.findall(r"^--- a/(\S+)", handle.read(), re.MULTILINE)
    return [name for name in names if os.path.isfile(name)]


def copy(path, source):
    target = os.path.join(source, path)
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    if os.path.isdir(path):
        shutil.copytree(path, target, dirs_exist_ok=True)
    else:
        shutil.copy2(path, target)


def moved(value, prefix, source):
    if isinstance(value, list):
        return [moved(item, prefix, source) for item in value]
    if not os.path.exists(os.path.join(source, value)):
        sys.exit(f"eco_src: design.json names {value}, which the patched copy does not hold")
    return f"{prefix}/{value}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    source = os.path.join(args.out, "src")
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)

    # COPY
    for path in BASE:
        copy(path, source)
    for patch in args.patches:
        for path in touched(patch):
            copy(path, source)

    # PATCH, in the order given
    # --forward keeps patch from asking about a reversed hunk, which it would take as a failure anyway.
    for patch in args.patches:
        print(f"eco_src: {patch}", flush=True)
        command = ["patch", "-p1", "--no-backup-if-mismatch", "--forward", "-d", source,
                   "-i", os.path.abspath(patch)]
        if subprocess.run(command).returncode != 0:
            sys.exit(f"eco_src: {patch} did not apply")

    # DESIGN
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    for section, key in PATH_KEYS:
        table = design if section is None else design.get(section, {})
        if key in table:
            table[key] = moved(table[key], source, source)
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
