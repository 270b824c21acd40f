#!/usr/bin/env python3
"""Checks that a LEF abstract has exactly the pins of a reference abstract."""

import argparse
import re
import sys

from check_lef import read_lef


def units(path):
    with open(path) as handle:
        found = re.search(r"^\s*DATABASE MICRONS (\d+) ;", handle.read(), re.M)
    if not found:
        sys.exit(f"{path}: no DATABASE MICRONS")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    args = parser.parse_args()

    # Both abstracts are read in the finer of their units, so that a shape
    # moved by less than the coarser grid still shows.
    scale = max(units(args.lef), units(args.reference))
    _, pins, _ = read_lef(args.lef, scale)
    _, reference, _ = read_lef(args.reference, scale)
    misses = []

    for name in sorted(set(reference) - set(pins)):
        misses.append(f"pin {name}: in the reference, not in the LEF")
    for name in sorted(set(pins) - set(reference)):
        misses.append(f"pin {name}: in the LEF, not in the reference")
    for name in sorted(set(pins) & set(reference)):
        pin, old = pins[name], reference[name]
        for field in ("direction", "use"):
            if pin[field] != old[field]:
                misses.append(f"pin {name}: {field} {pin[field]} in the LEF, {old[field]} in the reference")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        old_layers = sorted({shape[0] for shape in old["shapes"]})
        if layers != old_layers:
            misses.append(f"pin {name}: layer {','.join(layers)} in the LEF, {','.join(old_layers)} in the reference")
        elif sorted(pin["shapes"]) != sorted(old["shapes"]):
            extra = sorted(set(pin["shapes"]) - set(old["shapes"]))[:2]
            missing = sorted(set(old["shapes"]) - set(pin["shapes"]))[:2]
            misses.append(f"pin {name}: shapes differ, LEF {extra} against reference {missing} "
                          f"(1/{scale} um)")

    for miss in misses:
        print(f"MISS {miss}")
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    verdict = "MISS" if misses else "pass"
    print(f"{verdict} pins of {args.lef} against {args.reference}: {len(pins)} pins with {shapes} shapes, "
          f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
