#!/usr/bin/env python3
"""Check every build stage's command line without running any stage.

Runs `make -n` on the given targets of the flow's makefile with STAGE replaced
by the shell's no-op command, so that nothing is built, and reads the printed
commands. Each stage command must parse with flow/scripts/stage.py's own
argument parser, name a command after `--`, and use a stamp no other stage
uses; each input pattern outside build/ must match a file in the checkout.
Inputs under build/ are written by earlier stages and are not looked for.
The check fails if make fails, if no stage command is found, or on any miss.
"""
import argparse
import glob
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stage  # noqa: E402

MARK = ": STAGE"


def logical_lines(text):
    lines, current = [], ""
    for raw in text.splitlines():
        if raw.endswith("\\"):
            current += raw[:-1] + " "
            continue
        lines.append(current + raw)
        current = ""
    if current:
        lines.append(current)
    return lines


def main():
    options = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    options.add_argument("--makefile", default="flow/flow.mk")
    options.add_argument("--targets", nargs="+", default=["build-all", "handoff"])
    args = options.parse_args()

    run = subprocess.run(["make", "-n", "--no-print-directory", "-f", args.makefile, *args.targets,
                          f"STAGE={MARK}"], capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        sys.exit(f"stage lines: make -n {' '.join(args.targets)} failed with {run.returncode}")

    misses, stamps = [], []
    for line in logical_lines(run.stdout):
        line = line.strip()
        if not line.startswith(MARK + " "):
            continue
        words = shlex.split(line[len(MARK):])
        parser = stage.make_parser()
        try:
            parsed = parser.parse_args(words)
        except SystemExit:
            misses.append(f"does not parse: {' '.join(words)[:300]}")
            continue
        stamps.append(parsed.stamp)
        if parsed.command[:1] != ["--"] or len(parsed.command) < 2:
            misses.append(f"{parsed.stamp}: no command after --")
        for pattern in parsed.inputs:
            if not pattern.startswith("build/") and not glob.glob(pattern):
                misses.append(f"{parsed.stamp}: input {pattern} matches no file")
        print(f"stage {parsed.stamp}: {len(parsed.inputs)} inputs, {len(parsed.outputs)} outputs, parses")

    for name in sorted({s for s in stamps if stamps.count(s) > 1}):
        misses.append(f"stamp {name} is used by {stamps.count(name)} stages")
    if not stamps and not misses:
        misses.append("no stage command found in the output of make -n")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        sys.exit(f"stage lines: {len(misses)} misses")
    print(f"stage lines: {len(stamps)} stage commands of {' '.join(args.targets)} parse")


if __name__ == "__main__":
    main()
