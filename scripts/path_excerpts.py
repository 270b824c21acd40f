#!/usr/bin/env python3
"""Short excerpts of the worst path of each path group from the sign-off
command's timing reports (setup.rpt, hold.rpt): start, end, slack, the
clock arrivals at both ends and the largest stages of the data path."""

import argparse
import re
import sys

STAGE = re.compile(r"^\s+(?:\d+\s+)?[\d.]+\s+[\d.]+\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"([-\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        if not (group and slack and end):
            sys.exit("path_excerpts: a path without group, endpoint or slack")
        yield group.group(1).strip(), block.split("\n")[0].strip(), end.group(1), float(slack.group(1)), block


def stages(block, start):
    arrival = block.split("data arrival time")[0]
    lines = [STAGE.match(line) for line in arrival.split("\n")]
    found = [(float(m.group(1)), float(m.group(2)), m.group(4), m.group(5)) for m in lines if m]
    # the data path starts at the startpoint's output or port, after the clock tree
    name = start.split()[0]
    for index, (_, _, pin, _) in enumerate(found):
        if pin == name or pin.startswith(name + "/"):
            return found, found[index:]
    sys.exit(f"path_excerpts: the startpoint {name} is not on its path")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    print(f"Worst paths by clock, {args.title}")
    print("=" * len(f"Worst paths by clock, {args.title}"))
    print()
    print("Written by scripts/path_excerpts.py from the sign-off command's timing reports of func mode")
    print("(timing/func/SS/setup.rpt and timing/func/FF/hold.rpt), with the three largest stages of each.")
    for kind, file in (("setup at SS", args.setup), ("hold at FF", args.hold)):
        with open(file) as handle:
            text = handle.read()
        print()
        print(kind[0].upper() + kind[1:])
        print("-" * len(kind))
        print()
        print(".. code-block:: text")
        print()
        seen = set()
        for group, start, end, slack, block in paths(text):
            if group in seen:
                continue
            seen.add(group)
            every, data = stages(block, start)
            print(f"   {group}: slack {slack * 1000:+.1f} ps")
            print(f"     from {start}")
            print(f"     to   {end}")
            if data:
                print(f"     start's output at {data[0][1] * 1000:.1f} ps, end at {every[-1][1] * 1000:.1f} ps, "
                      f"{len(data)} stages")
                for delay, _, pin, cell in sorted(data, key=lambda stage: -stage[0])[:3]:
                    print(f"       {delay * 1000:6.1f} ps  {pin} ({cell})")
        if not seen:
            sys.exit(f"path_excerpts: no path in {file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
