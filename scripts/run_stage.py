#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, command, variables):
    hasher = hashlib.sha256()
    # The checkout's own folder is left out, so that a clone elsewhere reuses the build.
    here = os.getcwd()
    for word in command:
        hasher.update(word.replace(here, ".").encode() + b"\0")
    for name in variables:
        hasher.update(f"{name}={os.environ.get(name, '')}\0".encode())
    for path in inputs:
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(hashlib.sha256(handle.read()).digest())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing inputs: {' '.join(missing)}")

    wanted = digest(args.inputs, command, args.env)
    outputs_present = all(os.path.isfile(path) for path in args.outputs)
    if outputs_present and os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.name}: inputs unchanged, kept {' '.join(args.outputs)}")
                return

    for path in [args.stamp] + args.outputs:
        if os.path.isfile(path):
            os.remove(path)
    for path in (args.stamp, args.log):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)

    print(f"{args.name}: running, log in {args.log}", flush=True)
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            sys.stdout.write(line)
            log.write(line)
        status = process.wait()
    if status != 0:
        sys.exit(f"{args.name}: failed with status {status}, see {args.log}")
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: command ended without writing {' '.join(missing)}")
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")


if __name__ == "__main__":
    main()
