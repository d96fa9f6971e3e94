#!/usr/bin/env python3
"""Markers of the top's DRC that lie on the slices' SRAM supply pins.

At the slice, sign-off's drc takes the kit's SRAMs as black boxes and leaves
their outlines out of the deck's windows. At the top the same SRAMs sit inside
spu_slice, a hardened block with a GDS of its own, and the windows keep them:
the M4 pads of the slice grid's vias that land on the SRAMs' M4 supply pins
are then read alone. The kit draws those pins 96 nm tall (its LEFs), an even
multiple of M4's minimum width, and its SRAM GDS cells are empty, so each pad
breaks rule M4.W.3 there.

This check stands in for sign-off's drc on the named rules at the top: every
marker of those rules must lie on an M4 supply pin shape (VDD or VSS) of an
SRAM macro placed in a slice instance, in the top's coordinates. It fails on
any other marker, on a line of the markers file that it cannot read, on a
missing file, and when the rules have no marker at all (then the item needs no
stand-in and the check's input is wrong).
"""
import argparse
import re
import sys

TOLERANCE = 0.0015  # um: markers are written to 1 nm


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def def_units(text, path):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    return float(match.group(1))


def def_components(path, masters):
    """Placed components of the given masters: (name, master, x, y, orient) in um."""
    text = read_text(path)
    units = def_units(text, path)
    found = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
    for name, master, x, y, orient in pattern.findall(text):
        if master in masters:
            found.append((name, master, int(x) / units, int(y) / units, orient))
    return found


def lef_macros(paths, names):
    """SIZE and M4 supply pin rectangles of each macro, in its own coordinates."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for block in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = block
            if name not in names:
                continue
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                fail(f"macro {name} in {path} has no SIZE")
            rects = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                layer = None
                for line in pin_body.splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer == "M4":
                        rects.append(tuple(float(value) for value in words[1:5]))
            if not rects:
                fail(f"macro {name} in {path} has no M4 supply pin shape")
            macros[name] = (float(size.group(1)), float(size.group(2)), rects)
    missing = sorted(set(names) - set(macros))
    if missing:
        fail(f"no LEF read gives the macros {', '.join(missing)}")
    return macros


def place(rect, width, height, x, y, orient):
    """A rectangle of a cell of the given size, placed at (x, y) with a DEF orientation."""
    x1, y1, x2, y2 = rect
    if orient == "N":
        xs, ys = (x1, x2), (y1, y2)
    elif orient == "FN":
        xs, ys = (width - x2, width - x1), (y1, y2)
    elif orient == "FS":
        xs, ys = (x1, x2), (height - y2, height - y1)
    elif orient == "S":
        xs, ys = (width - x2, width - x1), (height - y2, height - y1)
    else:
        fail(f"orientation {orient} is not handled")
    return (x + xs[0], y + ys[0], x + xs[1], y + ys[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", required=True, help="sign-off's drc/violations.txt of the top")
    parser.add_argument("--rule", action="append", required=True, help="a rule whose markers are judged")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", required=True, help="the hardened block's master name")
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--macro", action="append", required=True, help="an SRAM master inside the block")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the SRAMs")
    args = parser.parse_args()

    macros = lef_macros(args.lef, args.macro)
    block_text = read_text(args.block_def)
    units = def_units(block_text, args.block_def)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block_text)
    if not die:
        fail(f"{args.block_def} has no DIEAREA")
    block_width = (int(die.group(3)) - int(die.group(1))) / units
    block_height = (int(die.group(4)) - int(die.group(2))) / units
    inner = def_components(args.block_def, set(args.macro))
    if not inner:
        fail(f"{args.block_def} places none of the macros {', '.join(args.macro)}")
    blocks = def_components(args.top_def, {args.block})
    if not blocks:
        fail(f"{args.top_def} places no {args.block}")

    # every supply pin shape of every SRAM, in the top's coordinates
    shapes = []
    for block_name, _, block_x, block_y, block_orient in blocks:
        for macro_name, master, macro_x, macro_y, macro_orient in inner:
            width, height, rects = macros[master]
            for rect in rects:
                in_block = place(rect, width, height, macro_x, macro_y, macro_orient)
                shapes.append((place(in_block, block_width, block_height, block_x, block_y, block_orient),
                               f"{block_name}/{macro_name}"))

    rules = set(args.rule)
    counts = {rule: 0 for rule in rules}
    owners = {}
    outside = []
    unread = 0
    for number, line in enumerate(read_text(args.violations).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            unread += 1
            print(f"unread line {number}: {line}")
            continue
        if words[0] not in rules:
            continue
        try:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
        except ValueError:
            unread += 1
            print(f"unread line {number}: {line}")
            continue
        counts[words[0]] += 1
        owner = None
        for (left, bottom, right, top), name in shapes:
            if (left - TOLERANCE <= min(x1, x2) and max(x1, x2) <= right + TOLERANCE
                    and bottom - TOLERANCE <= min(y1, y2) and max(y1, y2) <= top + TOLERANCE):
                owner = name
                break
        if owner is None:
            outside.append(line)
        else:
            owners[owner] = owners.get(owner, 0) + 1

    print(f"drc_nested_macros: {len(shapes)} SRAM supply pin shapes on M4 in {len(blocks)} {args.block} instances")
    for rule in sorted(rules):
        print(f"drc_nested_macros: {rule}: {counts[rule]} markers")
    print(f"drc_nested_macros: {sum(owners.values())} markers on the SRAMs' supply pins, over {len(owners)} SRAM instances")
    for line in outside[:20]:
        print(f"  not on an SRAM supply pin: {line}")
    if unread:
        fail(f"{unread} lines of {args.violations} could not be read")
    if sum(counts.values()) == 0:
        fail(f"no marker of {', '.join(sorted(rules))} in {args.violations}: nothing stands in for")
    if outside:
        fail(f"{len(outside)} markers of {', '.join(sorted(rules))} lie off the SRAMs' supply pins")
    print("drc_nested_macros: PASS")


if __name__ == "__main__":
    main()
