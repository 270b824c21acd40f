#!/usr/bin/env python3
"""Compares a metal-only change with the layout it started from, net by net and mask by mask."""

import argparse
import collections
import re
import sys

VIA_NAME = re.compile(r"^VIA(\d)(\d)")


def read_def(path):
    """Components, pins, special nets, via cut layers and routed nets of a DEF."""
    components = {}
    pins = []
    special = []
    via_cuts = {}
    nets = {}
    section = None
    current = None
    via = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS") and section is None:
                section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                current = None
                continue
            if section == "COMPONENTS":
                if head == "-":
                    current = words[1]
                    components[current] = line.strip()
                elif current:
                    components[current] += " " + line.strip()
            elif section == "PINS":
                pins.append(line.strip())
            elif section == "SPECIALNETS":
                special.append(line.strip())
            elif section == "VIAS":
                if head == "-":
                    via = words[1]
                for word in words:
                    if re.fullmatch(r"V\d", word) and via:
                        via_cuts[via] = word
            elif section == "NETS":
                if head == "-":
                    current = {"head": line.split("+")[0].strip(), "open": "+" not in line,
                               "clock": False, "shapes": []}
                    nets[words[1]] = current
                    if "CLOCK" in words:
                        current["clock"] = True
                    continue
                if current is None:
                    continue
                if current["open"]:
                    current["head"] += " " + line.split("+")[0].strip()
                    current["open"] = "+" not in line and ";" not in line
                if "+ USE CLOCK" in line:
                    current["clock"] = True
                current["shapes"].extend(parse_route(line, via_cuts))
    return components, pins, special, nets


def parse_route(line, via_cuts):
    """Shapes of one routing line: wires (layer, box), vias (cut layer, name, point), patches."""
    text = line.strip().rstrip(";").strip()
    match = re.search(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(.*)$", text)
    if not match:
        return []
    layer, rest = match.group(1), match.group(2)
    rest = re.sub(r"\b(TAPER|TAPERRULE \S+|STYLE \d+|MASK \d+)\b", "", rest)
    shapes = []
    points = []
    last = None
    for point in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0]):
        x = last[0] if point[0] == "*" else int(point[0])
        y = last[1] if point[1] == "*" else int(point[1])
        last = (x, y)
        points.append(last)
    for start, end in zip(points, points[1:]):
        shapes.append(("wire", layer, min(start, end), max(start, end)))
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
    if rect and points:
        x, y = points[-1]
        box = tuple(int(value) for value in rect.groups())
        shapes.append(("patch", layer, (x + box[0], y + box[1]), (x + box[2], y + box[3])))
    tail = rest.split(")")[-1].split()
    if tail and points and not rect:
        name = tail[0]
        numbered = VIA_NAME.match(name)
        cut = via_cuts.get(name) or (f"V{numbered.group(1)}" if numbered else name)
        shapes.append(("via", cut, name, points[-1]))
    if len(points) == 1 and not rect and not tail:
        shapes.append(("wire", layer, points[0], points[0]))
    return shapes


def shape_masks(shape):
    """Masks that a shape draws on: a via's cut and its two metals' pads."""
    if shape[0] != "via":
        return [shape[1]]
    numbered = VIA_NAME.match(shape[2])
    if numbered:
        return [f"M{numbered.group(1)}", shape[1], f"M{numbered.group(2)}"]
    level = int(shape[1][1:]) if shape[1][1:].isdigit() else None
    return [shape[1]] if level is None else [f"M{level}", shape[1], f"M{level + 1}"]


def pin_list(head):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the layout the change starts from")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--touched", help="nets whose pins the change moves, one a line")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    comp_before, pins_before, special_before, nets_before = read_def(args.before)
    comp_after, pins_after, special_after, nets_after = read_def(args.after)
    touched = set()
    if args.touched:
        with open(args.touched) as handle:
            touched = {line.strip() for line in handle if line.strip()}

    faults = []
    lines = []
    moved = [name for name in comp_before if comp_after.get(name) != comp_before[name]]
    added = [name for name in comp_after if name not in comp_before]
    lines.append(f"cells: {len(comp_before)} before, {len(comp_after)} after, "
                 f"{len(moved)} changed or removed, {len(added)} added")
    if moved or added:
        faults.append(f"{len(moved) + len(added)} cells differ, first {(moved + added)[0]}")
    if pins_before != pins_after:
        faults.append("the ports' shapes differ")
    lines.append(f"ports: {'same' if pins_before == pins_after else 'DIFFERENT'}")
    if special_before != special_after:
        faults.append("the supply nets' wires differ")
    lines.append(f"supply nets: {'same' if special_before == special_after else 'DIFFERENT'}")

    masks = collections.Counter()
    rerouted = []
    new_nets = []
    for name in sorted(set(nets_before) | set(nets_after)):
        before = nets_before.get(name)
        after = nets_after.get(name)
        if before is None:
            new_nets.append(name)
            for shape in after["shapes"]:
                for mask in shape_masks(shape):
                    masks[mask] += 1
            continue
        if after is None:
            faults.append(f"net {name} removed")
            continue
        old_shapes = collections.Counter(before["shapes"])
        new_shapes = collections.Counter(after["shapes"])
        if old_shapes == new_shapes and pin_list(before["head"]) == pin_list(after["head"]):
            continue
        difference = (old_shapes - new_shapes) + (new_shapes - old_shapes)
        for shape, count in difference.items():
            for mask in shape_masks(shape):
                masks[mask] += count
        pins_changed = pin_list(before["head"]) != pin_list(after["head"])
        rerouted.append((name, pins_changed, before["clock"], sum(difference.values())))
        if before["clock"] and old_shapes != new_shapes:
            faults.append(f"clock net {name} routed again")

    lines.append(f"new nets: {len(new_nets)}")
    lines.append(f"changed nets: {len(rerouted)}, with changed pins {sum(1 for item in rerouted if item[1])}")
    others = [item for item in rerouted if not item[1] and item[0] not in touched]
    lines.append(f"changed nets whose pins did not change: {len(others)}")
    lines.append("")
    lines.append("changed shapes by mask (added plus removed; a via counts on its cut and both pads)")
    for layer in sorted(masks, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0)):
        lines.append(f"  {layer:6} {masks[layer]}")
    lines.append("")
    lines.append("nets")
    for name in new_nets:
        lines.append(f"  {name}: new")
    for name, pins_changed, clock, count in rerouted:
        cause = "pins changed" if pins_changed else ("routed again with the change" if name in touched
                                                     else "not touched by the change")
        lines.append(f"  {name}: {count} shapes, {cause}{', clock' if clock else ''}")
    lines.append("")
    lines.append("faults: " + ("none" if not faults else "; ".join(faults)))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    print("faults: " + ("none" if not faults else "; ".join(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
