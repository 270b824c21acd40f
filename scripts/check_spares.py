#!/usr/bin/env python3
"""Holds the spare cells of a placed or routed block to their rules."""

import argparse
import glob
import math
import os
import re
import sys
import tkinter

import numpy

SHARE_RANGE = (0.8, 1.25)
SPARE_NAME = re.compile(r"^spare_c(\d+)_r(\d+)_([a-z0-9]+)_(\d+)$")


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, name, detail=""):
        state = "pass" if ok else "MISS"
        print(f"{state:4} {name}" + (f": {detail}" if detail else ""))
        if not ok:
            self.misses += 1
        return ok


def read_settings(path, names):
    interp = tkinter.Tcl()
    interp.eval(f"source {{{os.path.abspath(path)}}}")
    settings = {}
    for name in names:
        if interp.eval(f"info exists {name}") != "1":
            raise ValueError(f"{path}: no setting {name}")
        value = interp.eval(f"set {name}")
        interp.eval(f"set ::check_value {{{value}}}")
        count = int(interp.eval("llength $::check_value"))
        settings[name] = [interp.eval(f"lindex $::check_value {i}") for i in range(count)]
    return settings


def read_lefs(folder):
    """Class, size and pins (direction, use) of every cell and macro."""
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        raise ValueError(f"no LEF files in {folder}")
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
                    current = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    cells.setdefault(words[1], current)
                    pin = None
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    current["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    current["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def statements(handle, first):
    """Statements of a DEF section from the line after its header to END."""
    words = []
    for line in handle:
        if line.startswith(f"END {first}"):
            return
        if first == "NETS" and words and "+" in words:
            # Routing of a net is skipped: only its connections are read.
            if line.rstrip().endswith(";"):
                yield words
                words = []
            continue
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise ValueError(f"no END {first}")


def read_def(path):
    design = {"components": {}, "nets": {}, "rows": [], "blockages": []}
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["scale"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = [v / design["scale"] for v in numbers[:4]]
            elif words[0] == "ROW":
                scale = design["scale"]
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                read_components(handle, design)
            elif words[0] == "NETS":
                sections.add("NETS")
                read_nets(handle, design)
            elif words[0] == "BLOCKAGES":
                for statement in statements(handle, "BLOCKAGES"):
                    numbers = [int(w) for w in statement if re.fullmatch(r"-?\d+", w)]
                    if "PLACEMENT" in statement and len(numbers) >= 4:
                        design["blockages"].append([v / design["scale"] for v in numbers[-4:]])
    missing = {"COMPONENTS", "NETS"} - sections
    if missing or "die" not in design or not design["rows"]:
        raise ValueError(f"{path}: no {' or '.join(sorted(missing)) or 'DIEAREA or ROW'}")
    return design


def read_components(handle, design):
    scale = design["scale"]
    for words in statements(handle, "COMPONENTS"):
        if words[0] != "-":
            raise ValueError(f"unreadable component: {' '.join(words[:6])}")
        entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index + 1] == "(":
                entry["status"] = word
                entry["x"] = int(words[index + 2]) / scale
                entry["y"] = int(words[index + 3]) / scale
                entry["orient"] = words[index + 5]
        design["components"][unescape(words[1])] = entry


def read_nets(handle, design):
    for words in statements(handle, "NETS"):
        if words[0] != "-":
            raise ValueError(f"unreadable net: {' '.join(words[:6])}")
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][unescape(words[1])] = members


def cell_centre(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2.0, component["y"] + height / 2.0


def is_register(cells, master):
    if master.startswith("ICG") or cells[master]["class"].startswith("BLOCK"):
        return False
    return any(pin["use"] == "CLOCK" for pin in cells[master]["pins"].values())


def spare_kind(base):
    return re.sub(r"x\d+$", "", base).lower()


def free_spans(design, halo):
    """Rows less placement blockages and macros with their halos, by row y."""
    cuts = list(design["blockages"])
    for component in design["components"].values():
        if component.get("macro_box"):
            x0, y0, x1, y1 = component["macro_box"]
            cuts.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    heights = sorted({y for _, y, _ in design["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    spans = {}
    for x0, y, x1 in design["rows"]:
        pieces = [(x0, x1)]
        for cx0, cy0, cx1, cy1 in cuts:
            if cy0 < y + row_height and y < cy1:
                pieces = [p for a, b in pieces
                          for p in ((a, min(b, cx0)), (max(a, cx1), b)) if p[1] > p[0]]
        spans.setdefault(round(y, 3), []).extend(pieces)
    return spans, row_height


def sample_points(design, spans, row_height, width):
    """Points of a 1 um grid over the core that lie on a free span at least
    as wide as the cell."""
    heights = sorted(spans)
    x_min = min(x0 for x0, _, _ in design["rows"])
    x_max = max(x1 for _, _, x1 in design["rows"])
    points = []
    for row_y in heights:
        for y in numpy.arange(math.ceil(row_y - 0.5) + 0.5, row_y + row_height, 1.0):
            if not row_y <= y < row_y + row_height:
                continue
            for a, b in spans[row_y]:
                if b - a < width:
                    continue
                xs = numpy.arange(math.ceil(max(a, x_min) - 0.5) + 0.5, min(b, x_max), 1.0)
                points.extend((x, y) for x in xs if a <= x < b)
    return numpy.array(points)


def driver_classes(design, cells, net):
    classes = []
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            classes.append("PIN")
            continue
        master = design["components"].get(instance, {}).get("master")
        if master and cells[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
            classes.append(cells[master]["class"])
    return classes


def clocks_registers(design, cells, net):
    for instance, pin in design["nets"].get(net, []) if net else []:
        if instance == "PIN" or instance.startswith("spare_") or instance not in design["components"]:
            continue
        master = design["components"][instance]["master"]
        if is_register(cells, master) and cells[master]["pins"].get(pin, {}).get("use") == "CLOCK":
            return True
    return False


def used_spares(design, cells, spares, pin_net):
    """Used spares with their island and the nets that make them so.

    A spare is used once a pin other than a flop's clock is on a net besides
    its island's tie nets, or once it drives a net with loads. A tie cell is
    used once its net reaches a cell outside its island."""
    used = {}
    for (column, row), found in sorted(spares.items()):
        island = f"spare_c{column}_r{row}"
        ties = set()
        for kind in ("tielo", "tiehi"):
            for name in found.get(kind, []):
                for pin, info in cells[design["components"][name]["master"]]["pins"].items():
                    if info["direction"] == "OUTPUT" and (name, pin) in pin_net:
                        ties.add(pin_net[(name, pin)])
        for names in found.values():
            for name in names:
                nets = []
                for pin, info in cells[design["components"][name]["master"]]["pins"].items():
                    net = pin_net.get((name, pin))
                    if net is None or info["use"] in ("POWER", "GROUND", "CLOCK"):
                        continue
                    others = [i for i, _ in design["nets"][net] if i != name]
                    if net not in ties:
                        if info["direction"] != "OUTPUT" or others:
                            nets.append(net)
                    elif info["direction"] == "OUTPUT" and any(not i.startswith(island + "_") for i in others):
                        nets.append(net)
                if nets:
                    used[name] = (island, sorted(set(nets)))
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    parser.add_argument("--chains", required=True, help="scan chains of the layout")
    parser.add_argument("--allow-used", action="store_true",
                        help="the layout carries a metal-only change, so spares may be used; "
                             "the rules then hold for the spares left")
    args = parser.parse_args()

    settings = read_settings(args.settings, ["spare_columns", "spare_rows", "spare_island", "spare_vt",
                                             "spare_reach", "macro_halo"])
    columns = int(settings["spare_columns"][0])
    rows = int(settings["spare_rows"][0])
    reach = float(settings["spare_reach"][0])
    halo = float(settings["macro_halo"][0])
    vt = settings["spare_vt"][0]
    island = settings["spare_island"]
    wanted = {}
    for base, count in zip(island[0::2], island[1::2]):
        wanted[spare_kind(base)] = (f"{base}_ASAP7_75t_{vt}", int(count))
    wanted["tielo"] = (f"TIELOx1_ASAP7_75t_{vt}", 1)
    wanted["tiehi"] = (f"TIEHIx1_ASAP7_75t_{vt}", 1)

    cells = read_lefs(args.lef_dir)
    design = read_def(args.def_file)
    with open(args.chains) as handle:
        chained = {unescape(line.strip()) for line in handle if line.startswith("  ")}
    if not chained:
        raise ValueError(f"{args.chains}: no flops")
    report = Report()

    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in cells})
    if unknown:
        raise ValueError(f"no LEF for {', '.join(unknown[:5])}")
    for component in design["components"].values():
        if cells[component["master"]]["class"].startswith("BLOCK") and component["x"] is not None:
            width, height = cells[component["master"]]["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            component["macro_box"] = (component["x"], component["y"], component["x"] + width,
                                      component["y"] + height)
    pin_net = {}
    for net, members in design["nets"].items():
        for member in members:
            pin_net[member] = net

    # spares by island and kind
    spares = {}
    strays = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(3) not in wanted:
            strays.append(name)
            continue
        column, row, kind, _ = match.groups()
        spares.setdefault((int(column), int(row)), {}).setdefault(kind, []).append(name)
    report.check(not strays, "spare names", f"{len(strays)} not of a kind of the island, such as "
                 f"{', '.join(strays[:3])}" if strays else f"spare_c<column>_r<row>_<kind>_<index>")
    for column in range(columns):
        for row in range(rows):
            found = spares.get((column, row), {})
            faults = []
            for kind, (master, count) in wanted.items():
                names = found.get(kind, [])
                masters = {design["components"][n]["master"] for n in names}
                if len(names) != count or masters - {master}:
                    faults.append(f"{kind} {len(names)} of {count} {master}")
            unplaced = [n for k in found.values() for n in k if design["components"][n]["status"] is None]
            if unplaced:
                faults.append(f"{len(unplaced)} unplaced")
            report.check(not faults, f"island spare_c{column}_r{row}", "; ".join(faults))

    # used spares
    used = used_spares(design, cells, spares, pin_net)
    total = sum(len(names) for found in spares.values() for names in found.values())
    for name, (where, nets) in sorted(used.items()):
        master = design["components"][name]["master"]
        outputs = [pin_net[(name, p)] for p, info in cells[master]["pins"].items()
                   if info["direction"] == "OUTPUT" and (name, p) in pin_net]
        print(f"used {name} of island {where}, driving {', '.join(outputs) or 'no net'}")
    if args.allow_used:
        print(f"     {len(used)} spares used in {len({where for where, _ in used.values()})} islands, "
              f"{total - len(used)} left")
    else:
        report.check(not used, "no spare used", f"{len(used)} used, such as {', '.join(sorted(used)[:3])}"
                     if used else "")
    left = {}
    for found in spares.values():
        for kind, names in found.items():
            left.setdefault(kind, []).extend(n for n in names if n not in used)
    for kind, (master, count) in wanted.items():
        cells_of_kind = sum(len(found.get(kind, [])) for found in spares.values())
        taken = cells_of_kind - len(left.get(kind, []))
        report.check(len(left.get(kind, [])) > 0, f"kind {kind}", f"{cells_of_kind} cells of {master}"
                     + (f", {taken} used" if taken else ""))

    # reach of the spares left
    # A point of the core counts for a kind where a cell of that kind could
    # stand: on a row, outside placement blockages and macro halos, in a free
    # span at least as wide as the cell.
    spans, row_height = free_spans(design, halo)
    for kind, (master, _) in wanted.items():
        places = [cell_centre(design["components"][n], cells) for n in left.get(kind, [])
                  if design["components"][n]["status"] is not None]
        points = sample_points(design, spans, row_height, cells[master]["size"][0])
        if not places or len(points) == 0:
            report.check(False, f"reach {kind}", "no placed spare" if not places else "no free point")
            continue
        places = numpy.array(places)
        nearest = numpy.full(len(points), numpy.inf)
        for x, y in places:
            nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - x, points[:, 1] - y))
        worst = int(numpy.argmax(nearest))
        far = int(numpy.sum(nearest > reach))
        report.check(far == 0, f"reach {kind}",
                     f"{len(points)} points, farthest {nearest[worst]:.1f} um at "
                     f"({points[worst][0]:.1f}, {points[worst][1]:.1f}), {far} beyond {reach:g} um")

    # connections of the spares left
    def tied(instance, pin):
        net = pin_net.get((instance, pin))
        classes = driver_classes(design, cells, net) if net else []
        return bool(classes) and all(c in ("CORE TIEHIGH", "CORE TIELOW") for c in classes)

    loose = []
    driven = []
    for kind, names in left.items():
        if kind in ("tielo", "tiehi", "sdfh"):
            continue
        for name in names:
            pins = cells[design["components"][name]["master"]]["pins"]
            for pin, info in pins.items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                if info["direction"] == "INPUT" and not tied(name, pin):
                    loose.append(f"{name}/{pin}")
                elif info["direction"] == "OUTPUT" and (name, pin) in pin_net:
                    driven.append(f"{name}/{pin}")
    report.check(not loose, "gate inputs tied", f"{len(loose)} not on a tie net, such as {', '.join(loose[:3])}"
                 if loose else "")
    report.check(not driven, "gate outputs open", f"{len(driven)} connected, such as {', '.join(driven[:3])}"
                 if driven else "")

    # A used flop is a design register from then on, so it must be on a chain.
    flops = [n for found in spares.values() for n in found.get("sdfh", [])]
    faults = []
    for name in flops:
        master = design["components"][name]["master"]
        for pin, info in cells[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if info["use"] == "CLOCK":
                if not clocks_registers(design, cells, net) or tied(name, pin):
                    faults.append(f"{name}/{pin} on {net or 'no net'}, which clocks no design register")
            elif name in used:
                continue
            elif info["direction"] == "INPUT" and not tied(name, pin):
                faults.append(f"{name}/{pin} not tied")
            elif info["direction"] == "OUTPUT" and net:
                faults.append(f"{name}/{pin} drives {net}")
        if name in used and name not in chained:
            faults.append(f"{name} is used but on no scan chain")
        elif name not in used and name in chained:
            faults.append(f"{name} is on a scan chain")
    spare_flops = left.get("sdfh", [])
    detail = f"{len(spare_flops)} flops, clocked beside design registers, inputs tied, outputs open, off the chains"
    if len(flops) > len(spare_flops):
        detail += f"; {len(flops) - len(spare_flops)} used, clocked beside design registers, on a chain"
    report.check(bool(spare_flops) and not faults, "spare flops", "; ".join(faults[:4]) if faults else detail)

    # share
    counted = [c for c in design["components"].values()
               if cells[c["master"]]["class"].startswith("CORE")
               and cells[c["master"]]["class"] not in ("CORE WELLTAP", "CORE SPACER")]
    spare_count = total - len(used)
    share = 100.0 * spare_count / max(1, len(counted))
    report.check(SHARE_RANGE[0] <= share <= SHARE_RANGE[1], "share of the cells",
                 f"{spare_count} spares{' left' if used else ''} of {len(counted)} standard cells "
                 f"(taps, fill and decap left out), {share:.2f}% (want {SHARE_RANGE[0]} to {SHARE_RANGE[1]}%)")

    if report.misses:
        print(f"spares: {report.misses} checks missed")
        return 1
    print("spares: all checks passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"spares: cannot check: {error}")
        sys.exit(2)
