#!/usr/bin/env python3
"""Holds a placed part of longridge-dptx to its floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tkinter

GRID_TOLERANCE = 0.002
EDGE_TOLERANCE = 0.5
UTILIZATION_TOLERANCE = 1.5
ASPECT_TOLERANCE = 0.05
CENTRE_TOLERANCE = 1.0
IGNORED_CLOCK_ROOTS = {"sclk", "test_mode", "scan_en"}

# Each level's part, its planned utilization (%) and aspect ratio of the
# core at the floorplan, and how its four store SRAMs stand: in one row of
# two pairs back to back, centred on the die height, or as a block of two
# pairs one above the other on the south edge (specification, Floorplan,
# Derivative floorplan and Area recovery).
PLANS = {
    "longridge_dptx": {"block": "longridge_dptx", "utilization": 52.0, "aspect": 1.3, "store": "row"},
    "longridge_dptx_compact": {"block": "longridge_dptx", "utilization": 61.4, "aspect": 1.3, "store": "row"},
    "longridge_dptx_uhd": {"block": "longridge_dptx_uhd", "utilization": 52.0, "aspect": 1.24, "store": "block"},
    "longridge_dptx_uhd_1500": {"block": "longridge_dptx_uhd", "utilization": 52.0, "aspect": 1.24,
                                "store": "block"},
}


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, name, detail=""):
        state = "pass" if ok else "MISS"
        print(f"{state:4} {name}" + (f": {detail}" if detail else ""))
        if not ok:
            self.misses += 1
        return ok


def read_settings(path):
    interp = tkinter.Tcl()
    interp.eval(f"source {{{os.path.abspath(path)}}}")
    names = interp.eval("info vars").split()
    settings = {}
    for name in names:
        if name in ("tcl_interactive", "tcl_patchLevel", "tcl_version", "tcl_library", "argv", "argc",
                    "argv0", "auto_path", "env", "errorCode", "errorInfo", "tcl_pkgPath", "tcl_platform"):
            continue
        settings[name] = interp.eval(f"set {name}")
    settings["_tcl"] = interp
    return settings


def tcl_list(settings, value):
    interp = settings["_tcl"]
    interp.eval("set ::check_value {%s}" % value)
    count = int(interp.eval("llength $::check_value"))
    return [interp.eval(f"lindex $::check_value {i}") for i in range(count)]


def read_lefs(paths):
    """Sizes, classes and pin directions of the cells and macros."""
    cells = {}
    for path in paths:
        current = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    cells[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    current["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    current["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = [int(v) / scale for v in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, _, count, step = match.groups()
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))
    design["rows"] = rows

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        entry = {"master": words[2], "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and index + 5 < len(words):
                entry["status"] = word
                entry["x"] = int(words[index + 2]) / scale
                entry["y"] = int(words[index + 3]) / scale
                entry["orient"] = words[index + 5]
        components[unescape(words[1])] = entry
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        entry = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                entry["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                entry["x"] = int(words[index + 2]) / scale
                entry["y"] = int(words[index + 3]) / scale
        pins[unescape(words[1])] = entry
    design["pins"] = pins

    nets = {}
    for statement in section(text, "NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        # A routed net's wires follow its pins after the first "+".
        members = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", statement, maxsplit=1)[0])
        nets[unescape(words[1])] = [(unescape(a), unescape(b)) for a, b in members]
    design["nets"] = nets

    # Via stacks bring small DRCFILL patches on the layers they cross; only
    # rails and straps count as supply wires.
    wire_layers = set()
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+)", section(text, "SPECIALNETS")):
        if int(match.group(2)) > 0 and match.group(3) != "DRCFILL":
            wire_layers.add(match.group(1))
    design["special_wire_layers"] = wire_layers

    regions = {}
    for statement in section(text, "REGIONS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        regions[unescape(words[1])] = [[int(v) / scale for v in box] for box in boxes]
    design["regions"] = regions

    groups = {}
    for statement in section(text, "GROUPS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        members = words[2:words.index("+")] if "+" in words else words[2:]
        groups[words[1]] = [unescape(word) for word in members]
    design["groups"] = groups

    blockages = []
    for match in re.finditer(r"- PLACEMENT (.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section(text, "BLOCKAGES")):
        blockages.append((match.group(1).strip(), [int(v) / scale for v in match.groups()[1:]]))
    design["blockages"] = blockages

    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        axis, start, _, step, layer = match.groups()
        tracks[(layer, axis)] = (int(start) / scale, int(step) / scale)
    design["tracks"] = tracks
    return design


def box_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design, settings):
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = design["die"]
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def def_orient(name):
    return {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}.get(name, name)


def is_macro(cells, master):
    return cells.get(master, {}).get("class", "").startswith("BLOCK")


def is_physical(cells, master):
    cls = cells.get(master, {}).get("class", "")
    return "WELLTAP" in cls or "ENDCAP" in cls or master.startswith("TAPCELL")


def check_outline(report, design, cells, settings, plan):
    core = core_box(design, settings)
    width, height = core[2] - core[0], core[3] - core[1]
    swap = tcl_list(settings, settings["scan_swap"])
    plain_of = {swap[i + 1]: swap[i] for i in range(0, len(swap), 2)}
    cell_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in cells:
            raise ValueError(f"no LEF for {master}")
        if is_macro(cells, master):
            macro_area += cells[master]["size"][0] * cells[master]["size"][1]
            continue
        if is_physical(cells, master):
            continue
        base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
        suffix = master[len(base):]
        if base in plain_of and plain_of[base] + suffix in cells:
            master = plain_of[base] + suffix
        elif name.endswith("_q") and base.startswith("INV") and name[:-2] in design["components"]:
            continue
        cell_area += cells[master]["size"][0] * cells[master]["size"][1]
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    report.check(abs(width - float(settings["core_width"])) <= GRID_TOLERANCE
                 and abs(height - float(settings["core_height"])) <= GRID_TOLERANCE, "fixed outline",
                 f"core {width:.3f} x {height:.3f} um (settings {settings['core_width']} x {settings['core_height']})")
    report.check(abs(utilization - plan["utilization"]) <= UTILIZATION_TOLERANCE, "utilization at the floorplan",
                 f"{utilization:.1f}% of {width:.2f} x {height:.2f} um (planned {plan['utilization']:.1f}%), "
                 f"cells {cell_area:.0f} um2 before scan, macros {macro_area:.0f} um2")
    aspect = width / height
    report.check(abs(aspect - plan["aspect"]) <= ASPECT_TOLERANCE, "aspect ratio",
                 f"{aspect:.3f} (planned {plan['aspect']})")
    rows_inside = all(core[0] - GRID_TOLERANCE <= x0 and x1 <= core[2] + GRID_TOLERANCE
                      and core[1] - GRID_TOLERANCE <= y <= core[3] for x0, y, x1 in design["rows"])
    report.check(rows_inside and design["rows"], "rows inside the core", f"{len(design['rows'])} rows")


def macros_by_master(design, master):
    found = [(name, c) for name, c in design["components"].items() if c["master"] == master]
    return sorted(found, key=lambda item: item[1]["x"])


def check_pairs(report, group, macros, cells, channel):
    orients = [def_orient(c["orient"]) for _, c in macros]
    expected = ["MY", "R0"] * (len(macros) // 2)
    report.check(orients == expected, f"{group}: orientation in mirrored pairs",
                 " ".join(orients) + f" (want {' '.join(expected)})")
    boxes = [box_of(c, cells) for _, c in macros]
    for index in range(0, len(boxes) - 1, 2):
        gap = boxes[index + 1][0] - boxes[index][2]
        report.check(abs(gap - channel) <= 0.1, f"{group}: pin channel {index // 2}",
                     f"{gap:.3f} um between {macros[index][0]} and {macros[index + 1][0]} (want {channel})")
    same_y = len({round(c["y"], 3) for _, c in macros}) == 1
    report.check(same_y, f"{group}: macros in one row")
    return boxes


def check_macros(report, design, cells, settings, plan):
    core = core_box(design, settings)
    grid = float(settings["macro_grid"])
    all_boxes = []
    for name, component in design["components"].items():
        if not is_macro(cells, component["master"]):
            continue
        box = box_of(component, cells)
        inside = core[0] - GRID_TOLERANCE <= box[0] and box[2] <= core[2] + GRID_TOLERANCE \
            and core[1] - GRID_TOLERANCE <= box[1] and box[3] <= core[3] + GRID_TOLERANCE
        on_grid = all(abs(v / grid - round(v / grid)) * grid < GRID_TOLERANCE for v in (component["x"], component["y"]))
        fixed = component["status"] in ("FIXED", "FIRM", "COVER")
        report.check(inside and on_grid and fixed, f"macro {name}",
                     f"{component['master']} at {component['x']:.3f} {component['y']:.3f} "
                     f"{def_orient(component['orient'])}, {component['status']}"
                     + ("" if inside else ", outside the core") + ("" if on_grid else ", off the grid"))
        all_boxes.append((name, box))
    clashes = [f"{a} and {b}" for i, (a, box_a) in enumerate(all_boxes)
               for b, box_b in all_boxes[i + 1:] if overlaps(box_a, box_b)]
    report.check(not clashes, "macros apart", "; ".join(clashes))
    report.check(len(all_boxes) == 10, "ten macros", f"{len(all_boxes)} found")

    store = macros_by_master(design, settings["store_master"])
    segment = macros_by_master(design, settings["segment_master"])
    staging = macros_by_master(design, settings["staging_master"])
    report.check(len(store) == 4 and len(segment) == 4 and len(staging) == 2, "macro groups",
                 f"store {len(store)}, segment buffer {len(segment)}, staging {len(staging)}")
    if len(store) != 4 or len(segment) != 4 or len(staging) != 2:
        return None

    channel = float(settings["channel_width"])
    if plan["store"] == "row":
        store_x0 = check_store_row(report, store, cells, settings, core)
    else:
        store_x0 = check_store_block(report, store, cells, settings, core)

    boxes = check_pairs(report, "segment buffer", segment, cells, channel)
    report.check(all(abs(b[3] - core[3]) <= 0.1 for b in boxes), "segment buffer: against the north edge",
                 f"top {boxes[0][3]:.3f}, core {core[3]:.3f}")
    report.check(all(b[2] <= store_x0 for b in boxes), "segment buffer: west of the store")

    boxes = check_pairs(report, "staging", staging, cells, channel)
    lift = boxes[0][1] - core[1]
    report.check(abs(lift - float(settings["staging_lift"])) <= 0.1, "staging: near the south edge",
                 f"{lift:.3f} um above the core edge (want {settings['staging_lift']})")
    report.check(all(b[2] <= store_x0 for b in boxes), "staging: west of the store")
    return store_x0, all_boxes


def check_store_row(report, store, cells, settings, core):
    mid_y = (core[1] + core[3]) / 2.0
    boxes = check_pairs(report, "store", store, cells, float(settings["store_channel_width"]))
    report.check(abs(boxes[-1][2] - core[2]) <= 0.1, "store: against the east edge",
                 f"east face {boxes[-1][2]:.3f}, core {core[2]:.3f}")
    centre = (boxes[0][1] + boxes[0][3]) / 2.0
    report.check(abs(centre - mid_y) <= CENTRE_TOLERANCE, "store: centred on the die height",
                 f"centre {centre:.2f}, core middle {mid_y:.2f}")
    report.check(abs(boxes[2][0] - boxes[1][2]) <= 0.1, "store: pairs back to back",
                 f"{boxes[2][0] - boxes[1][2]:.3f} um")
    return boxes[0][0]


def check_store_block(report, store, cells, settings, core):
    by_height = sorted(store, key=lambda item: item[1]["y"])
    lower = sorted(by_height[:2], key=lambda item: item[1]["x"])
    upper = sorted(by_height[2:], key=lambda item: item[1]["x"])
    channel = float(settings["store_channel_width"])
    boxes = {}
    for name, pair in (("upper", upper), ("lower", lower)):
        boxes[name] = check_pairs(report, f"store {name} pair", pair, cells, channel)
    lower_boxes, upper_boxes = boxes["lower"], boxes["upper"]
    column = all(abs(a[0] - b[0]) <= 0.1 for a, b in zip(lower_boxes, upper_boxes))
    report.check(column, "store: pairs in one column", " ".join(f"{box[0]:.3f}" for box in lower_boxes + upper_boxes))
    report.check(abs(lower_boxes[-1][2] - core[2]) <= 0.1 and abs(upper_boxes[-1][2] - core[2]) <= 0.1,
                 "store: against the east edge",
                 f"east faces {lower_boxes[-1][2]:.3f} and {upper_boxes[-1][2]:.3f}, core {core[2]:.3f}")
    report.check(abs(lower_boxes[0][1] - core[1]) <= 0.1, "store: on the south edge",
                 f"{lower_boxes[0][1] - core[1]:.3f} um above the core edge")
    gap = upper_boxes[0][1] - lower_boxes[0][3]
    want = float(settings["store_gap"])
    report.check(abs(gap - want) <= 0.1, "store: upper pair above the lower", f"{gap:.3f} um apart (want {want})")
    return min(box[0] for box in lower_boxes + upper_boxes)


def check_keepouts(report, design, cells, settings, macro_boxes):
    halo = float(settings["macro_halo"])
    keepouts = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for name, b in macro_boxes]
    intruders = []
    for name, component in design["components"].items():
        if is_macro(cells, component["master"]) or component["status"] is None:
            continue
        box = box_of(component, cells)
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append(f"{name} in {macro}")
                break
    report.check(not intruders, "keep-outs round the macros",
                 f"{len(intruders)} cells within {halo} um" + (f", such as {intruders[0]}" if intruders else ""))
    rows_in = [row for row in design["rows"] for _, k in keepouts
               if row[0] < k[2] and k[0] < row[2] and k[1] < row[1] + 0.27 and row[1] < k[3]]
    report.check(not rows_in, "no rows in the keep-outs", f"{len(rows_in)} rows")
    # A store whose channels hold its own stages has no blockage in them.
    partial = [b for kind, b in design["blockages"] if "PARTIAL" in kind]
    pairs = len(macro_boxes) // 2
    wanted = pairs - 2 if "store_module" in settings else pairs
    report.check(len(partial) == wanted, "partial blockages in the pin channels",
                 f"{len(partial)} for {pairs} pairs (want {wanted})")


def span_of(settings, edge, span, design):
    x0, y0, x1, y1 = design["die"]
    length = (x1 - x0) if edge in ("north", "south") else (y1 - y0)
    parts = tcl_list(settings, span)
    if parts[0] == "centre":
        core = core_box(design, settings)
        middle = (x1 - x0) / 2.0 if edge in ("north", "south") else (core[1] + core[3]) / 2.0
        return middle - float(parts[1]) / 2.0, middle + float(parts[1]) / 2.0
    return float(parts[0]) * length, float(parts[1]) * length


def check_pins(report, design, settings):
    x0, y0, x1, y1 = design["die"]
    groups = tcl_list(settings, settings["pin_groups"])
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    claimed = {}
    for index in range(0, len(groups), 5):
        name, edge, layers, span, patterns = groups[index:index + 5]
        layers = set(tcl_list(settings, layers))
        patterns = tcl_list(settings, patterns)
        low, high = span_of(settings, edge, span, design)
        members = [p for p in pins if any(fnmatch.fnmatchcase(p, pattern) for pattern in patterns)]
        faults = []
        for port in members:
            pin = pins[port]
            claimed.setdefault(port, []).append(name)
            if pin["x"] is None:
                faults.append(f"{port} unplaced")
                continue
            on_edge = {"north": abs(pin["y"] - y1), "south": abs(pin["y"] - y0),
                       "west": abs(pin["x"] - x0), "east": abs(pin["x"] - x1)}[edge] <= EDGE_TOLERANCE
            along = pin["x"] if edge in ("north", "south") else pin["y"]
            if not on_edge:
                faults.append(f"{port} off the {edge} edge")
            elif not low - EDGE_TOLERANCE <= along <= high + EDGE_TOLERANCE:
                faults.append(f"{port} at {along:.2f}, outside {low:.2f} to {high:.2f}")
            if not set(pin["layers"]) <= layers:
                faults.append(f"{port} on {' '.join(pin['layers'])}")
        spacing = check_pin_spacing(design, settings, [pins[p] for p in members], edge)
        if spacing:
            faults.append(spacing)
        report.check(members and not faults, f"pins {name}",
                     f"{len(members)} on {edge} {' '.join(sorted(layers))}"
                     + (f"; {len(faults)} faults, such as {faults[0]}" if faults else ""))
    loose = [p for p in pins if p not in claimed]
    double = [p for p, g in claimed.items() if len(g) > 1]
    report.check(not loose and not double, "every port in one interface",
                 f"{len(loose)} in none, {len(double)} in several")


def check_pin_spacing(design, settings, members, edge):
    axis = "X" if edge in ("north", "south") else "Y"
    by_layer = {}
    for pin in members:
        if pin["x"] is None or not pin["layers"]:
            continue
        by_layer.setdefault(pin["layers"][0], []).append(pin["x"] if axis == "X" else pin["y"])
    for layer, positions in by_layer.items():
        track = design["tracks"].get((layer, axis))
        if not track:
            return f"no {axis} tracks on {layer}"
        least = int(settings["pin_pitch_tracks"]) * track[1] - GRID_TOLERANCE
        positions.sort()
        for a, b in zip(positions, positions[1:]):
            if b - a < least:
                return f"pins {b - a:.3f} um apart on {layer}"
    return ""


def check_regions(report, design, cells, settings, store_x0):
    core = core_box(design, settings)
    mid_y = (core[1] + core[3]) / 2.0
    band = float(settings["fabric_band"])
    halo = float(settings["macro_halo"])
    modules = tcl_list(settings, settings["stage_modules"])
    for index, module in enumerate(modules):
        boxes = design["regions"].get(module)
        if not boxes or len(boxes) != 1:
            report.check(False, f"region {module}", "not in the DEF as one box")
            continue
        box = boxes[0]
        centred = abs((box[1] + box[3]) / 2.0 - mid_y) <= CENTRE_TOLERANCE and abs(box[3] - box[1] - band) <= 0.5
        if index == 0:
            placed = abs(box[0] - core[0]) <= 0.1
            where = "at the west pins"
        elif index == len(modules) - 1:
            placed = abs(box[2] - (store_x0 - halo)) <= 0.1
            where = "against the store's west face"
        else:
            middle = (core[0] + store_x0) / 2.0
            placed = abs((box[0] + box[2]) / 2.0 - middle) <= 0.15 * (store_x0 - core[0])
            where = "halfway across the datapath"
        members = [design["components"][n] for n in design["groups"].get(module, [])
                   if n in design["components"]]
        outside = [c for c in members if c["status"] and not (
            box[0] - GRID_TOLERANCE <= c["x"] and box_of(c, cells)[2] <= box[2] + GRID_TOLERANCE
            and box[1] - GRID_TOLERANCE <= c["y"] and box_of(c, cells)[3] <= box[3] + GRID_TOLERANCE)]
        report.check(centred and placed and members and not outside, f"region {module} {where}",
                     f"{box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}, {len(members)} cells, "
                     f"{len(outside)} outside")

    # the store's own stages, in its pin channels
    if "store_module" in settings:
        module = settings["store_module"]
        # Channels stacked in one column are one box, in whole rows and sites.
        channels = []
        for west, east in store_pairs(design, cells, settings):
            channel = (west[2] + halo, west[1], east[0] - halo, east[3])
            column = [c for c in channels if abs(c[0] - channel[0]) <= 0.01 and abs(c[2] - channel[2]) <= 0.01]
            if column:
                channels.remove(column[0])
                channel = (channel[0], min(channel[1], column[0][1]), channel[2], max(channel[3], column[0][3]))
            channels.append(channel)
        boxes = design["regions"].get(module, [])
        matched = len(boxes) == len(channels) and all(
            any(all(abs(a - b) <= 0.3 for a, b in zip(box, channel)) for box in boxes) for channel in channels)
        members = [design["components"][n] for n in design["groups"].get(module, [])
                   if n in design["components"]]
        outside = [c for c in members if c["status"] and not any(
            box[0] - GRID_TOLERANCE <= c["x"] and box_of(c, cells)[2] <= box[2] + GRID_TOLERANCE
            and box[1] - GRID_TOLERANCE <= c["y"] and box_of(c, cells)[3] <= box[3] + GRID_TOLERANCE
            for box in boxes)]
        report.check(matched and members and not outside, f"region {module} in the store's pin channels",
                     f"{len(boxes)} boxes for {len(channels)} channels, {len(members)} cells, "
                     f"{len(outside)} outside")


def store_pairs(design, cells, settings):
    """The store's pairs as (west box, east box), row by row."""
    rows = {}
    for _, component in macros_by_master(design, settings["store_master"]):
        rows.setdefault(round(component["y"], 3), []).append(box_of(component, cells))
    pairs = []
    for _, boxes in sorted(rows.items()):
        boxes.sort()
        pairs += list(zip(boxes[0::2], boxes[1::2]))
    return pairs


def check_layers(report, design, settings):
    def layer_range(value):
        low, high = value.split("-")
        return int(low[1:]), int(high[1:])

    signal = layer_range(settings["signal_layers"])
    clock = layer_range(settings["clock_layers"])
    power = tcl_list(settings, settings["power_layers"])
    report.check(signal[0] >= 1 and signal[1] <= 7 and clock[0] >= 1 and clock[1] <= 7,
                 "signal and clock layers within M1 to M7",
                 f"signal {settings['signal_layers']}, clock {settings['clock_layers']}")
    report.check(sorted(power) == ["M8", "M9"], "power straps on M8 and M9", " ".join(power))
    wires = design["special_wire_layers"]
    report.check(wires <= {"M1", "M8", "M9"}, "supply wires on M1 rails and M8, M9 straps only",
                 " ".join(sorted(wires)))
    high = [n for n, p in design["pins"].items()
            if p["use"] not in ("POWER", "GROUND") and any(int(l[1:]) > 7 for l in p["layers"] if l[1:].isdigit())]
    report.check(not high, "signal pins at M7 and below", f"{len(high)} above")
    supply = [p for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")]
    report.check(supply and all(set(p["layers"]) == {"M9"} for p in supply), "supply pins on M9")


class Netlist:
    """Drivers and loads of the placed DEF, by the LEF's pin directions."""

    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        components = design["components"]
        for net, members in design["nets"].items():
            for instance, pin in members:
                if instance == "PIN":
                    port = design["pins"].get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                master = components[instance]["master"]
                direction = cells[master]["pins"].get(pin, {}).get("direction", "INPUT")
                self.net_of[(instance, pin)] = net
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def inputs(self, instance):
        pins = self.cells[self.master(instance)]["pins"]
        return [p for p, info in pins.items() if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]

    def is_flop(self, instance):
        return any(p in ("CLK", "CLKN") for p in self.inputs(instance)) and not self.master(instance).startswith("ICG")

    def is_async(self, instance):
        return any(p in ("RESETN", "SETN") for p in self.inputs(instance))

    def is_single(self, instance):
        return len(self.inputs(instance)) == 1 and not is_macro(self.cells, self.master(instance))


def clock_roots(netlist, net, memo, depth=0):
    """Ports or divider flops whose clock reaches a net, through the tree."""
    if net in memo:
        return memo[net]
    memo[net] = set()
    roots = set()
    driver = netlist.driver.get(net)
    if driver is None or depth > 64:
        pass
    elif driver[0] == "PIN":
        if driver[1] not in IGNORED_CLOCK_ROOTS:
            roots.add(driver[1])
    else:
        instance = driver[0]
        if netlist.is_flop(instance):
            roots.add(("divided", instance))
        else:
            pins = ["CLK"] if netlist.master(instance).startswith("ICG") else netlist.inputs(instance)
            for pin in pins:
                source = netlist.net_of.get((instance, pin))
                if source:
                    roots |= clock_roots(netlist, source, memo, depth + 1)
    memo[net] = roots
    return roots


def domain_of(netlist, instance, memo, divided_name):
    net = netlist.net_of.get((instance, "CLK"))
    roots = clock_roots(netlist, net, memo) if net else set()
    names = set()
    for root in roots:
        if isinstance(root, tuple):
            names.add(divided_name)
        else:
            names.add(root)
    return names


def through_buffers(netlist, net, forward):
    """Nets reached from a net across buffers and inverters."""
    seen = {net}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if forward:
            for instance, pin in netlist.loads.get(current, []):
                if netlist.is_single(instance) and not netlist.is_flop(instance):
                    for out_pin, info in netlist.cells[netlist.master(instance)]["pins"].items():
                        if info["direction"] == "OUTPUT":
                            out = netlist.net_of.get((instance, out_pin))
                            if out and out not in seen:
                                seen.add(out)
                                frontier.append(out)
        else:
            driver = netlist.driver.get(current)
            if driver and driver[0] != "PIN" and netlist.is_single(driver[0]) and not netlist.is_flop(driver[0]):
                source = netlist.net_of.get((driver[0], netlist.inputs(driver[0])[0]))
                if source and source not in seen:
                    seen.add(source)
                    frontier.append(source)
    return seen


def spare_used(netlist, instance):
    """A spare flop is used once an input other than its clock is off the
    tie cells, or once its output reaches another cell."""
    for pin in netlist.inputs(instance):
        if pin in ("CLK", "CLKN"):
            continue
        net = netlist.net_of.get((instance, pin))
        driver = netlist.driver.get(net) if net else None
        if net and (driver is None or driver[0] == "PIN"
                    or "TIE" not in netlist.cells[netlist.master(driver[0])]["class"]):
            return True
    outputs = [p for p, info in netlist.cells[netlist.master(instance)]["pins"].items()
               if info["direction"] == "OUTPUT"]
    return any(netlist.loads.get(netlist.net_of.get((instance, pin))) for pin in outputs)


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "domain": words[2], "count": int(words[3]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(unescape(words[0]))
            else:
                raise ValueError(f"{path}: flop before the first chain")
    return chains


def check_scan(report, design, cells, settings, chains_path):
    chains = read_chains(chains_path)
    domains = tcl_list(settings, settings["scan_domains"])
    wanted = int(settings["scan_chains"])
    report.check(len(chains) == wanted, "chain count", f"{len(chains)} (want {wanted})")
    netlist = Netlist(design, cells)
    memo = {}
    divided = settings["divided_clock"]
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDFH")}
    on_chains = set()
    for chain in chains:
        index = chain["index"]
        faults = []
        if chain["domain"] not in domains:
            faults.append(f"domain {chain['domain']} is none of {' '.join(domains)}")
        if len(chain["flops"]) != chain["count"]:
            faults.append("count differs from its list")
        # trace in the DEF from scan_in to scan_out
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        traced = []
        while net and len(traced) <= len(chain["flops"]):
            reached = through_buffers(netlist, net, True)
            hops = [(i, p) for n in reached for i, p in netlist.loads.get(n, []) if p == "SI"]
            ports = [m for n in reached for m in design["nets"].get(n, []) if m[0] == "PIN"]
            if hops:
                if len(hops) > 1:
                    faults.append(f"{net} feeds {len(hops)} scan inputs")
                instance = hops[0][0]
                traced.append(instance)
                net = netlist.net_of.get((instance, "QN"))
            else:
                if not any(p[1] == f"scan_out[{index}]" for p in ports):
                    faults.append(f"chain ends short of scan_out[{index}]")
                net = None
        if traced != chain["flops"]:
            faults.append(f"DEF chain of {len(traced)} flops differs from the list")
        flop_domains = set()
        for instance in traced:
            names = domain_of(netlist, instance, memo, divided)
            flop_domains |= names
            if netlist.is_async(instance):
                faults.append(f"{instance} has an asynchronous reset")
        if flop_domains != {chain["domain"]}:
            faults.append(f"clocks {' '.join(sorted(flop_domains))}")
        if traced:
            last = traced[-1]
            sources = through_buffers(netlist, netlist.net_of.get((last, "D")), False)
            drivers = [netlist.driver.get(n) for n in sources]
            crossing = any(d and (d[0] == "PIN" or (netlist.is_flop(d[0]) and (
                netlist.is_async(d[0]) or domain_of(netlist, d[0], memo, divided) != flop_domains)))
                for d in drivers)
            if crossing:
                faults.append(f"ends on {last}, which samples another domain")
        on_chains |= set(traced)
        report.check(not faults, f"chain {index} on {chain['domain']}",
                     f"{len(traced)} flops" + (f"; {'; '.join(faults[:3])}" if faults else ""))
    # Spare flops stay off the chains by name (specification, Spare cells),
    # until a metal-only change uses one. From then on it is a design flop.
    spares = {name for name in scan_flops if name.startswith("spare_")}
    used = {name for name in spares if spare_used(netlist, name)}
    spares -= used
    loose = scan_flops - on_chains - spares
    report.check(not loose, "every scan flop on a chain", f"{len(loose)} off the chains"
                 + (f", such as {sorted(loose)[0]}" if loose else "")
                 + (f", besides {len(spares)} spare flops" if spares else "")
                 + (f"; {len(used)} used spare flops counted as design flops" if used else ""))
    report.check(not (spares & on_chains), "no spare flop on a chain",
                 f"{len(spares & on_chains)} on the chains" + (f", besides {len(used)} used" if used else ""))
    dividers = {root[1] for roots in memo.values() for root in roots if isinstance(root, tuple)}
    report.check(dividers and not dividers & on_chains, "clock divider off the chains",
                 " ".join(sorted(dividers)) or "no divider found")
    counts = [len(c["flops"]) for c in chains]
    if counts:
        print(f"     chain lengths {min(counts)} to {max(counts)}, {sum(counts)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(PLANS), help="the level")
    parser.add_argument("--plan-of", help="hold the layout to another level's planned figures")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    report = Report()
    plan = PLANS[args.plan_of or args.level]
    args.block = PLANS[args.level]["block"]
    # The settings take the level's own from the LEVEL environment variable.
    os.environ["LEVEL"] = args.level
    os.environ["BLOCK"] = args.block
    try:
        settings = read_settings(args.settings)
        lefs = [os.path.join(args.platform, "lef", settings["tech_lef"])]
        for vt in tcl_list(settings, settings["vt_flavors"]):
            lefs += glob.glob(os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_*.lef"))
        for macro in tcl_list(settings, settings["macro_masters"]):
            lefs.append(os.path.join(args.platform, "lef", f"{macro}.lef"))
        cells = read_lefs(lefs)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)

        print(f"floorplan {args.floorplan}")
        check_outline(report, floorplan, cells, settings, plan)
        print(f"placed {args.placed}")
        result = check_macros(report, placed, cells, settings, plan)
        if result:
            store_x0, macro_boxes = result
            check_keepouts(report, placed, cells, settings, macro_boxes)
            check_regions(report, placed, cells, settings, store_x0)
        check_pins(report, placed, settings)
        check_layers(report, placed, settings)
        check_scan(report, placed, cells, settings, args.chains)
    except (OSError, ValueError, KeyError, IndexError, tkinter.TclError) as error:
        report.check(False, "inputs readable", f"{type(error).__name__}: {error}")

    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
