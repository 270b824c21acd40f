#!/usr/bin/env python3
"""Bad case of the timed runs: an SDF with one register path slowed.

The path runs from a launching flop through single-input cells into the D
pin of the capturing flop, and both flops hang on the same clock net. The
wire into D is slowed so that the data, launched at one edge, reaches D in
the middle of the capturing flop's setup and hold window at the next edge.
The run must then report a timing-check violation at that flop. A delay
that only moved the data past the period by some round figure would land
between edges, where no check looks.

Every figure comes from the SDF itself, at its maximum (or minimum) field.
"""

import argparse
import re
import sys

INTERCONNECT = re.compile(r"^(\s*\(INTERCONNECT\s+)(\S+)\s+(\S+)\s+(.*)\)\s*$")
IOPATH = re.compile(r"^\s*\(IOPATH\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
CHECK = re.compile(r"^\s*\((SETUP|HOLD)\s+\((posedge|negedge)\s+(\w+)\)\s+\(posedge\s+(\w+)\)\s+(\(.*\))\)\s*$")
TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def values(text, field):
    """The chosen field of each triple, skipping empty ones."""
    picked = []
    for triple in TRIPLE.findall(text):
        value = triple[field]
        if value:
            picked.append(float(value))
    return picked


def split_pin(pin):
    instance, _, name = pin.rpartition("/")
    return instance, name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--capture", required=True, help="instance of the capturing flop")
    parser.add_argument("--period", type=float, required=True, help="clock period in the SDF's unit")
    parser.add_argument("--field", choices=("min", "max"), default="max")
    args = parser.parse_args()
    field = 0 if args.field == "min" else 2

    with open(args.sdf) as handle:
        lines = handle.readlines()

    # wires by their load pin, and where each instance's block starts
    wires = {}
    blocks = {}
    for number, line in enumerate(lines):
        match = INTERCONNECT.match(line)
        if match:
            wires[unescape(match.group(3))] = (unescape(match.group(2)), values(match.group(4), field), number)
        elif line.lstrip().startswith("(INSTANCE "):
            blocks[unescape(line.strip()[len("(INSTANCE"):-1].strip())] = number

    def block(instance):
        """Cell type, paths by output and input pin, and D limits by check and edge."""
        paths = {}
        limits = {}
        celltype = re.search(r"\"([^\"]+)\"", lines[blocks[instance] - 1]).group(1)
        for line in lines[blocks[instance] + 1:]:
            if line.lstrip().startswith("(CELL"):
                break
            match = IOPATH.match(line)
            if match:
                paths.setdefault(match.group(2), {})[match.group(1)] = values(match.group(3), field)
            match = CHECK.match(line)
            if match and match.group(3) == "D" and match.group(4) == "CLK":
                limits.setdefault((match.group(1), match.group(2)), []).extend(values(match.group(5), field))
        return celltype, paths, limits

    def delay(figures, transition):
        """The rising (0) or falling (1) figure, or the one figure given for both."""
        return figures[transition] if len(figures) > transition else figures[0]

    capture = args.capture
    if capture not in blocks:
        sys.exit(f"no instance {capture} in {args.sdf}")
    _, _, limits = block(capture)

    # The window of each D transition, from its unconditioned setup and hold
    # limits. A negative hold ends the window before the edge.
    windows = {}
    for transition, edge in enumerate(("posedge", "negedge")):
        if ("SETUP", edge) in limits and ("HOLD", edge) in limits:
            windows[transition] = (-max(limits["SETUP", edge]), max(limits["HOLD", edge]))
    if not windows:
        sys.exit(f"{capture} has no setup and hold limits on D")
    transition = max(windows, key=lambda t: windows[t][1] - windows[t][0])
    low, high = windows[transition]
    if high - low < 10:
        sys.exit(f"{capture}: a window of {high - low:.1f} is too narrow to hit")

    # back from D through single-input cells to the launching flop, following
    # the chosen transition through every inverter
    pin = f"{capture}/D"
    if pin not in wires:
        sys.exit(f"no wire into {pin}")
    last_wire = wires[pin]
    level = transition
    arrival = delay(last_wire[1], level)
    source = last_wire[0]
    chain = []
    while True:
        cell, output = split_pin(source)
        if cell not in blocks:
            sys.exit(f"no instance {cell} in {args.sdf}")
        celltype, paths, _ = block(cell)
        inputs = paths.get(output, {})
        if "CLK" in inputs:
            launch = cell
            arrival += delay(inputs["CLK"], level)
            break
        if len(inputs) != 1 or len(chain) > 4 or not re.match(r"(INV|BUF|HB)", celltype):
            sys.exit(f"{source} is neither a flop output nor an inverter or buffer")
        (input_pin, delays), = inputs.items()
        arrival += delay(delays, level)
        if celltype.startswith("INV"):
            level = 1 - level
        chain.append(cell)
        wire = wires.get(f"{cell}/{input_pin}")
        if wire is None:
            sys.exit(f"no wire into {cell}/{input_pin}")
        arrival += delay(wire[1], level)
        source = wire[0]

    # both clock pins on one net, so only their wires differ
    launch_clock = wires.get(f"{launch}/CLK")
    capture_clock = wires.get(f"{capture}/CLK")
    if not launch_clock or not capture_clock or launch_clock[0] != capture_clock[0]:
        sys.exit(f"{launch} and {capture} are not clocked from one net")
    arrival += delay(launch_clock[1], 0) - delay(capture_clock[1], 0)

    # land in the window's middle, one period after the launching edge
    target = args.period + (low + high) / 2
    extra = target - arrival
    if extra <= 0:
        sys.exit(f"the path already takes {arrival:.1f}, beyond the period")
    source, delays, number = last_wire
    match = INTERCONNECT.match(lines[number])
    slowed = TRIPLE.sub(lambda m: "(" + ":".join(
        f"{float(v) + extra:.4f}" if v else v for v in m.groups()) + ")", match.group(4))
    lines[number] = f"{match.group(1)}{match.group(2)} {match.group(3)} {slowed})\n"

    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"bad SDF: {source} -> {pin} slowed by {extra:.1f}; the {('rising', 'falling')[transition]} data "
          f"from {launch} through {len(chain)} cells came {arrival:.1f} after the edge and now comes "
          f"{target - args.period:+.1f} from the next, in its window of {low:+.1f} to {high:+.1f}")


if __name__ == "__main__":
    main()
