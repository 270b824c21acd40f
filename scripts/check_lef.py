#!/usr/bin/env python3
"""Checks a block's LEF abstract and its pin order table against the final DEF."""

import argparse
import re
import sys

from pin_order import EDGES, pin_order, read_def

# layers that the abstract must block over the whole die; M9 is blocked
# everywhere but on the supply pins
BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
TOP = "M9"


def read_lef(path, units):
    """Size, pins in the form that read_def gives, and obstructions by layer."""
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"{path}: {len(macros)} macros, not one")
    body = macros[0][1]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")

    def dbu(value):
        return round(float(value) * units)

    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if len(words) != 6 or words[5] != ";":
                    sys.exit(f"{path}: pin {name}: unread line '{line.strip()}'")
                if layer is None:
                    sys.exit(f"{path}: pin {name} has a RECT before its LAYER")
                shapes.append((layer, *map(dbu, words[1:5])))
            elif words[:1] in (["DIRECTION"], ["USE"]) and (len(words) != 3 or words[2] != ";"):
                sys.exit(f"{path}: pin {name}: unread line '{line.strip()}'")
            elif words and words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                                            "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
                                            "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "CLASS"):
                sys.exit(f"{path}: pin {name}: unread line '{line.strip()}'")
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes,
        }

    obstructions = {}
    section = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(map(dbu, words[1:5])))
            elif words:
                sys.exit(f"{path}: obstruction: unread line '{line.strip()}'")
    return (dbu(size.group(1)), dbu(size.group(2))), pins, obstructions


def read_table(path):
    """{edge: [(position, name, direction, layer)]} from the pin order document."""
    with open(path) as handle:
        text = handle.read()
    order = {}
    edge = None
    for line in text.splitlines():
        heading = re.match(r"^(South|North|West|East) edge \((\d+) pins\)$", line)
        if heading:
            edge = heading.group(1).lower()
            order[edge] = []
            continue
        row = re.match(r"^(\d+)\s+(\S+)\s+(input|output|inout)\s+(\S+)\s+(-?[0-9.]+)$", line)
        if row and edge:
            if int(row.group(1)) != len(order[edge]) + 1:
                sys.exit(f"{path}: {edge} edge: row {row.group(1)} out of sequence")
            order[edge].append((float(row.group(5)), row.group(2), row.group(3), row.group(4)))
    if sorted(order) != sorted(EDGES):
        sys.exit(f"{path}: edges {sorted(order)} in place of {sorted(EDGES)}")
    return order


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", help="pin order document to hold against both")
    parser.add_argument("--base", help="the base part's pin order document, whose pins, edges and order "
                                       "the abstract must keep")
    args = parser.parse_args()

    units, die, def_pins = read_def(args.def_path)
    size, lef_pins, obstructions = read_lef(args.lef, units)
    misses = []

    # outline
    if die[0] != 0 or die[1] != 0:
        misses.append(f"die: origin at ({die[0]}, {die[1]}), not at (0, 0)")
    if size != (die[2] - die[0], die[3] - die[1]):
        misses.append(f"size: LEF {size[0] / units} by {size[1] / units}, DEF "
                      f"{(die[2] - die[0]) / units} by {(die[3] - die[1]) / units} um")

    # pins
    for name in sorted(set(def_pins) - set(lef_pins)):
        misses.append(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"pin {name}: in the LEF, not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef, dfn = lef_pins[name], def_pins[name]
        if lef["direction"] != dfn["direction"]:
            misses.append(f"pin {name}: direction {lef['direction']} in the LEF, {dfn['direction']} in the DEF")
        if lef["use"] != dfn["use"]:
            misses.append(f"pin {name}: use {lef['use']} in the LEF, {dfn['use']} in the DEF")
        lef_layers = sorted({shape[0] for shape in lef["shapes"]})
        def_layers = sorted({shape[0] for shape in dfn["shapes"]})
        if lef_layers != def_layers:
            misses.append(f"pin {name}: layer {','.join(lef_layers)} in the LEF, {','.join(def_layers)} in the DEF")
        elif sorted(lef["shapes"]) != sorted(dfn["shapes"]):
            extra = sorted(set(lef["shapes"]) - set(dfn["shapes"]))[:2]
            missing = sorted(set(dfn["shapes"]) - set(lef["shapes"]))[:2]
            misses.append(f"pin {name}: shape position differs, LEF {extra} against DEF {missing} (nm)")

    # obstructions
    whole = (die[0], die[1], die[2], die[3])
    for layer in BLOCKED:
        if whole not in obstructions.get(layer, []):
            misses.append(f"obstruction: {layer} is not blocked over the whole die")
    top_pins = [shape[1:] for pin in def_pins.values() if pin["use"] in ("POWER", "GROUND")
                for shape in pin["shapes"] if shape[0] == TOP]
    top_obstructions = obstructions.get(TOP, [])
    if not top_pins:
        misses.append(f"supply: no supply pin on {TOP} in the DEF")
    for rect in top_obstructions:
        if any(overlap(rect, pin) for pin in top_pins):
            misses.append(f"obstruction: {TOP} rectangle {rect} covers a supply pin")
            break
    for index, rect in enumerate(top_obstructions):
        if any(overlap(rect, other) for other in top_obstructions[index + 1:]):
            misses.append(f"obstruction: {TOP} rectangles overlap at {rect}")
            break
    covered = sum(map(area, top_obstructions)) + sum(map(area, top_pins))
    if covered != area(whole):
        misses.append(f"obstruction: {TOP} pins and obstructions cover {covered / units ** 2:.3f} um2 "
                      f"of the die's {area(whole) / units ** 2:.3f}")
    for layer in sorted(set(obstructions) - set(BLOCKED) - {TOP}):
        misses.append(f"obstruction: layer {layer} is not one that the abstract blocks")

    # pin order table against the DEF and the LEF
    if args.table:
        table = read_table(args.table)
        for source, pins in (("DEF", def_pins), ("LEF", lef_pins)):
            order = pin_order(units, die, pins)
            for edge in EDGES:
                rows = [(round(position, 3), name, direction, layer) for position, name, direction, layer in order[edge]]
                written = [(round(position, 3), name, direction, layer) for position, name, direction, layer in table[edge]]
                if len(rows) != len(written):
                    misses.append(f"table: {edge} edge has {len(written)} pins, the {source} {len(rows)}")
                    continue
                for index, (row, line) in enumerate(zip(rows, written), 1):
                    if row != line:
                        misses.append(f"table: {edge} edge row {index} is {line}, the {source} gives {row}")
                        break

    # Against the base part, positions move with the die and the west edge's
    # layers may alternate from the other start, so only names, directions,
    # edges and order are compared.
    if args.base:
        base = read_table(args.base)
        order = pin_order(units, die, lef_pins)
        for edge in EDGES:
            rows = [(name, direction) for _, name, direction, _ in order[edge]]
            written = [(name, direction) for _, name, direction, _ in base[edge]]
            missing = sorted({name for name, _ in written} - {name for name, _ in rows})
            extra = sorted({name for name, _ in rows} - {name for name, _ in written})
            if missing or extra:
                misses.append(f"base: {edge} edge lacks {missing[:3]} of the base part and has {extra[:3]} "
                              f"besides ({len(missing)} and {len(extra)} pins)")
                continue
            for index, (row, line) in enumerate(zip(rows, written), 1):
                if row != line:
                    misses.append(f"base: {edge} edge row {index} is {line} in the base part, the LEF gives {row}")
                    break

    pins = len([pin for pin in def_pins.values() if pin["use"] not in ("POWER", "GROUND")])
    for miss in misses:
        print(f"MISS {miss}")
    verdict = "MISS" if misses else "pass"
    print(f"{verdict} abstract {args.lef}: {pins} signal pins, {len(top_pins)} {TOP} supply straps, "
          f"size {size[0] / units} by {size[1] / units} um, "
          f"{f'pins and order of {args.base}, ' if args.base else ''}{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
