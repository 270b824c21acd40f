#!/usr/bin/env python3
"""Edge pin order of a block from its DEF, as a reStructuredText table."""

import argparse
import re
import sys

EDGES = ("south", "north", "west", "east")

# DEF orientations as (x, y) -> (x', y') about the pin's origin
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Die box, database units and pins: name -> {direction, use, shapes}."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    for entry in section.group(2).split("\n    - ")[0:]:
        entry = entry.strip()
        if entry.startswith("- "):
            entry = entry[2:]
        if not entry:
            continue
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        # each port: its layer boxes, then its placement
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            boxes = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not boxes or not place:
                sys.exit(f"{path}: pin {name} has no layer box or placement")
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in boxes:
                x0, y0, x1, y1 = map(int, corners)
                a = TURNS[orient](x0, y0)
                b = TURNS[orient](x1, y1)
                shapes.append((layer, px + min(a[0], b[0]), py + min(a[1], b[1]),
                               px + max(a[0], b[0]), py + max(a[1], b[1])))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes,
        }
    if len(pins) != int(section.group(1)):
        sys.exit(f"{path}: {len(pins)} pins read, the section declares {section.group(1)}")
    return int(units.group(1)), tuple(map(int, die.groups())), pins


def edge_of(shape, die):
    """The die edge that a pin shape touches, and its centre along that edge."""
    _, x0, y0, x1, y1 = shape
    if y0 <= die[1]:
        return "south", (x0 + x1) / 2
    if y1 >= die[3]:
        return "north", (x0 + x1) / 2
    if x0 <= die[0]:
        return "west", (y0 + y1) / 2
    if x1 >= die[2]:
        return "east", (y0 + y1) / 2
    return None, None


def pin_order(units, die, pins):
    """{edge: [(position um, name, direction, layer)]} in order along each edge."""
    order = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin {name} has {len(pin['shapes'])} shapes, not one")
        shape = pin["shapes"][0]
        edge, along = edge_of(shape, die)
        if edge is None:
            sys.exit(f"pin {name} touches no edge of the die")
        order[edge].append((along / units, name, pin["direction"], shape[0]))
    for edge in EDGES:
        order[edge].sort()
    return order


def table(rows):
    heads = ("Order", "Pin", "Direction", "Layer", "Position (um)")
    cells = [(str(index), name, direction, layer, f"{along:.3f}")
             for index, (along, name, direction, layer) in enumerate(rows, 1)]
    widths = [max(len(heads[column]), *(len(row[column]) for row in cells)) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    lines.append(rule)
    return lines


def supply_lines(units, pins):
    lines = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 / units for shape in pin["shapes"])
        widths = sorted({(shape[3] - shape[1]) / units for shape in pin["shapes"]})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        lines.append(f"* ``{name}``: {len(pin['shapes'])} straps on {', '.join(layers)}, "
                     f"{', '.join(f'{width:.3f}' for width in widths)} um wide at a pitch of "
                     f"{', '.join(f'{pitch:.3f}' for pitch in pitches)} um, centres from "
                     f"x = {centres[0]:.3f} to {centres[-1]:.3f} um")
    return lines


def design_name(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^DESIGN (\S+) ;", line)
            if match:
                return match.group(1)
    sys.exit(f"{path}: no DESIGN line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--commit", required=True, help="commit whose layout the DEF is")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, pins = read_def(args.def_path)
    design = design_name(args.def_path)
    order = pin_order(units, die, pins)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    # a derivative's table is titled by its part, longridge_dptx_uhd as UHD
    part = design.removeprefix("longridge_dptx").strip("_").upper()
    title = " ".join(filter(None, ("longridge-dptx", part, "edge pin order")))
    lines = [
        f".. Generated by scripts/pin_order.py from the final DEF of the layout of commit",
        f"   {args.commit}. Rebuild it with make pin-order; do not edit it by hand.",
        "",
        title,
        "=" * len(title),
        "",
        f"The die of ``{design}`` is {width:.3f} by {height:.3f} um with its origin at the",
        "lower-left corner. Pins on the south and north edges are listed from west to east, and",
        "pins on the west and east edges from south to north. The position is the pin's centre",
        "along its edge, in um from the origin, and every pin touches the die edge.",
        "",
    ]
    for edge in EDGES:
        title = f"{edge.capitalize()} edge ({len(order[edge])} pins)"
        lines += [title, "-" * len(title), ""] + table(order[edge]) + [""]
    lines += ["Supply pins", "-----------", ""] + supply_lines(units, pins) + [""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
