#!/usr/bin/env python3
# =============================================================================
# stage.py : run a flow stage when its inputs change
# =============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(command, inputs):
    # Content, never dates, decides whether a stage runs again.
    hasher = hashlib.sha256()
    hasher.update(" ".join(command).encode())
    for path in inputs:
        hasher.update(f"\0{path}\0".encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{args.name}: missing input {' '.join(missing)}")

    wanted = digest(command, args.inputs)
    if os.path.exists(args.stamp) and all(os.path.exists(p) for p in args.outputs):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.name}: up to date")
                return 0

    # Drop the stamp first, so a failed or stopped run is never taken as done.
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    print(f"{args.name}: running, log in {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode != 0:
        with open(args.log) as log:
            tail = log.readlines()[-25:]
        sys.stdout.write("".join(tail))
        sys.exit(f"{args.name}: failed with exit {result.returncode} after {seconds:.0f} s")
    absent = [path for path in args.outputs if not os.path.exists(path)]
    if absent:
        sys.exit(f"{args.name}: finished without {' '.join(absent)}")
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
