#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import subprocess
import sys


def digest(patterns, settings):
    total = hashlib.sha256()
    if settings:
        total.update(settings.encode())
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            sys.exit(f"stage: no input matches {pattern}")
        for path in paths:
            total.update(path.encode())
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
    return total.hexdigest()


def make_parser():
    parser = argparse.ArgumentParser(prog="stage.py")
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    # variables that the command passes to the tool, which live in no input file
    parser.add_argument("--settings", default="")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    return parser


def main():
    args = make_parser().parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command")

    expected = digest(args.inputs, args.settings)
    outputs_there = all(os.path.exists(path) for path in args.outputs)
    if outputs_there and os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == expected:
                print(f"stage: {args.stamp} is up to date")
                return

    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage: {' '.join(missing)} not written")
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(expected + "\n")


if __name__ == "__main__":
    main()
