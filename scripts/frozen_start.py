#!/usr/bin/env python3
"""Writes a copy of a floorplan DEF under another design name, with macro
masters renamed, for a frozen check that starts from another part.

The derivative's frozen check holds its ports and pin order to the base
part's floorplan of release 1.1. That floorplan names the base part's top,
which the check links the start under, and the base part's store SRAMs,
which the derivative's libraries don't hold. The copy carries the
derivative's name and its store master, and is otherwise the floorplan as
it was: the ports, their places and every cell. With --swap A B two pins
trade places, and with --move PIN DX DY one pin moves along its edge by
DX, DY um, each a bad start for the check's own tests."""

import argparse
import re
import sys


def swap_places(text, first, second):
    """The DEF with the placements of two pins exchanged."""
    places = {}
    for name in (first, second):
        match = re.search(r"-\s+" + re.escape(name) + r"\s+\+\s+NET[^;]*?(\+\s+(?:PLACED|FIXED)\s+\([^)]*\)\s+\S+)",
                          text)
        if not match:
            sys.exit(f"frozen_start: pin {name} has no placement")
        places[name] = match
    a, b = sorted(places.values(), key=lambda match: match.start(1))
    return text[:a.start(1)] + b.group(1) + text[a.end(1):b.start(1)] + a.group(1) + text[b.end(1):]


def pin_place(text, name):
    """The match of a pin's placement, within the PINS section."""
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        sys.exit("frozen_start: no PINS section")
    pattern = re.compile(r"-\s+" + re.escape(name) + r"\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    match = pattern.search(text, start, end)
    if not match:
        sys.exit(f"frozen_start: pin {name} has no placement")
    return match


def move_place(text, name, dx_um, dy_um):
    """The DEF with one pin moved by dx, dy um along the die edge that it sits on."""
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    die = re.search(r"^DIEAREA\s+([^;]*);", text, flags=re.M)
    if not units or not die:
        sys.exit("frozen_start: no UNITS or DIEAREA line")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    left, right = min(x for x, _ in points), max(x for x, _ in points)
    bottom, top = min(y for _, y in points), max(y for _, y in points)
    scale = int(units.group(1))
    dx, dy = round(dx_um * scale), round(dy_um * scale)

    match = pin_place(text, name)
    x, y = int(match.group(1)), int(match.group(2))
    # An edge pin's shape reaches the die's edge, so its place lies within a
    # micron of that edge.
    on_side = min(x - left, right - x) <= scale
    on_end = min(y - bottom, top - y) <= scale
    if on_side == on_end:
        sys.exit(f"frozen_start: pin {name} at ({x} {y}) is not on one edge")
    if (on_side and dx) or (on_end and dy) or not (dx or dy):
        sys.exit(f"frozen_start: a move of ({dx} {dy}) is not along the edge of {name}")
    nx, ny = x + dx, y + dy
    if not (left <= nx <= right and bottom <= ny <= top):
        sys.exit(f"frozen_start: {name} moved to ({nx} {ny}) leaves the die")
    print(f"frozen_start: {name} moved from ({x} {y}) to ({nx} {ny})")
    return text[:match.start(1)] + f"{nx} {ny}" + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="floorplan or routed DEF of the start")
    parser.add_argument("output", help="the copy")
    parser.add_argument("--design", required=True, help="design name of the copy")
    parser.add_argument("--master", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="a macro master and the one that takes its place")
    parser.add_argument("--swap", nargs=2, metavar="PIN", help="two pins that trade places")
    parser.add_argument("--move", nargs=3, metavar=("PIN", "DX", "DY"),
                        help="a pin and its move along its edge, in um")
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        text = handle.read()
    text, count = re.subn(r"^DESIGN\s+\S+\s*;", f"DESIGN {args.design} ;", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"frozen_start: no DESIGN line in {args.floorplan}")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"frozen_start: no COMPONENTS section in {args.floorplan}")
    components = text[start:end]
    for old, new in args.master:
        components, count = re.subn(r"^(\s*-\s+\S+\s+)" + re.escape(old) + r"(\s)", r"\g<1>" + new + r"\2",
                                    components, flags=re.M)
        if count == 0:
            sys.exit(f"frozen_start: no instance of {old} in {args.floorplan}")
        print(f"frozen_start: {count} instances of {old} now {new}")
    text = text[:start] + components + text[end:]
    if args.swap:
        text = swap_places(text, *args.swap)
    if args.move:
        pin, dx, dy = args.move
        text = move_place(text, pin, float(dx), float(dy))
    with open(args.output, "w") as out:
        out.write(f"# generated by scripts/frozen_start.py from {args.floorplan}\n")
        out.write(text)
    print(f"frozen_start: {args.floorplan} as {args.design} in {args.output}")


if __name__ == "__main__":
    main()
