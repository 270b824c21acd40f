#!/usr/bin/env python3
"""Bad case of the glitch monitor: an SDF in which one clock gate clips its low phase.

Every falling CLK-to-GCLK delay of the gate is raised until the gated clock
stays low for only the given pulse width before it rises again, in every
cycle that the gate lets through. The rising delay is left as the SDF has
it, so the flops behind the gate still capture at their usual edge and the
bench runs as before. The new delay stays shorter than the high phase at
CLK, so the simulator passes the pulse on and does not swallow it.
"""

import argparse
import re
import sys

IOPATH = re.compile(r"^(\s*\(IOPATH\s+CLK\s+GCLK\s+)(\([-0-9.:]*\))\s*(\([-0-9.:]*\))(\)+)\s*$")
TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")


def escape(name):
    """The name as the SDF writes it, with its hierarchy and index characters escaped."""
    return re.sub(r"([/\[\].$])", r"\\\1", name)


def values(text):
    return [float(value) for triple in TRIPLE.findall(text) for value in triple if value]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate", required=True, help="instance of the clock gate")
    parser.add_argument("--low-ps", type=float, required=True, help="low phase of the gate's clock")
    parser.add_argument("--pulse-ps", type=float, required=True, help="the clipped low pulse")
    args = parser.parse_args()

    with open(args.sdf) as handle:
        lines = handle.readlines()

    wanted = f"(INSTANCE {escape(args.gate)})"
    start = next((number for number, line in enumerate(lines) if line.strip() == wanted), None)
    if start is None:
        sys.exit(f"no instance {args.gate} in {args.sdf}")
    if "ICG" not in lines[start - 1]:
        sys.exit(f"{args.gate} is not a clock gate: {lines[start - 1].strip()}")

    # every CLK to GCLK path of the gate, conditioned or not
    paths = []
    rises = []
    for number in range(start + 1, len(lines)):
        if lines[number].lstrip().startswith("(CELL"):
            break
        if "(IOPATH CLK GCLK" in lines[number]:
            match = IOPATH.match(lines[number])
            if not match:
                sys.exit(f"{args.gate}: cannot read '{lines[number].strip()}'")
            paths.append((number, match))
            rises += values(match.group(2))
    if not paths or not rises:
        sys.exit(f"{args.gate}: no CLK to GCLK path with a rising delay")

    # GCLK falls late and rises on time
    pulse = args.pulse_ps
    fall = min(rises) + args.low_ps - pulse
    for number, match in paths:
        lines[number] = f"{match.group(1)}{match.group(2)} ({fall:.4f}:{fall:.4f}:{fall:.4f}){match.group(4)}\n"

    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"bad SDF: {args.gate} CLK to GCLK falls after {fall:.1f} ps on {len(paths)} paths and rises after "
          f"{min(rises):.1f} ps, so a {args.low_ps:g} ps low phase leaves GCLK low for about {pulse:g} ps")


if __name__ == "__main__":
    main()
