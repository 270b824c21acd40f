#!/usr/bin/env python3
"""Compares the cells and routed nets of two layouts (DEF), unit by unit."""

import argparse
import bisect
import collections
import concurrent.futures
import hashlib
import math
import os
import re
import sys
import time
import traceback

PHYSICAL_MASTERS = (("fill", re.compile(r"FILLER")), ("decap", re.compile(r"DECAP")),
                    ("tap", re.compile(r"TAPCELL")))
PHYSICAL_NAMES = (("fill", re.compile(r"FILLER_")), ("decap", re.compile(r"DECAP_")),
                  ("tap", re.compile(r"TAP_|PHY_EDGE_ROW_")))
ACCEPTED_FILL = ("fill", "decap")
WIRING_KEYWORDS = ("ROUTED ", "FIXED ", "COVER ", "NOSHIELD ")
EXPLAINED_KINDS = ("cell", "net", "pin")
SHOWN_MISSES = 50

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)")
WIRING_SPLIT = re.compile(r" (?:NEW|\+) ")
HIERARCHY = re.compile(r"\\?[/.]")
POINT = re.compile(r"\(\s*([^()]*?)\s*\)")
RECT = re.compile(r"RECT\s*\([^()]*\)")
PORT_UNIT = re.compile(r"(fab_(?:in|out))_")
TOOL_LEAF = re.compile(r"(clkbuf|clkload|rebuffer|hold|load_slew|split|wire|max_length|max_cap|input|output|"
                       r"remap|place)[_0-9][^/]*$")
TIE_MASTER = re.compile(r"TIE(HI|LO)")


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = 1000
        self.cells = {}
        self.nets = {}
        self.pins = {}
        self.cell_nets = collections.defaultdict(list)
        self.tool_made = set()


def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;\s*$", text, re.M)
    if not start:
        raise DefError(f"{path}: no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise DefError(f"{path}: {name} section has no END")
    body = text[start.end():end]
    statements = [s for s in body.split(";") if s.strip()]
    if len(statements) != int(start.group(1)):
        raise DefError(f"{path}: {name} declares {start.group(1)} entries, holds {len(statements)}")
    return statements


def wiring(rest):
    segments = []
    for piece in WIRING_SPLIT.split(" " + rest):
        keyword = piece.split(" ", 1)[0] + " "
        if keyword in WIRING_KEYWORDS:
            segments.append(keyword.strip())
            piece = piece[len(keyword):]
        if piece:
            segments.append(piece)
    return segments


def read_text(path):
    try:
        with open(path, encoding="ascii") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"{path}: {error}")


def read_wiring(path, names):
    """Wiring segments of the named nets, read again for the few that changed."""
    found = {}
    for statement in section(read_text(path), "NETS", path):
        head = NET_HEAD.match(statement)
        if head and head.group(1) in names:
            found[head.group(1)] = set(wiring(" ".join(statement[head.end():].split())))
    return found


def segment_points(segment):
    points = []
    x = y = None
    for group in POINT.findall(RECT.sub("", segment)):
        values = group.split()
        if len(values) < 2:
            continue
        x = x if values[0] == "*" else int(values[0])
        y = y if values[1] == "*" else int(values[1])
        points.append((x, y))
    return points


def read_def(path):
    text = read_text(path)
    layout = Layout(path)
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    layout.dbu = int(units.group(1))

    # cells
    for statement in section(text, "COMPONENTS", path):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            raise DefError(f"{path}: cannot read component '{' '.join(tokens)[:80]}'")
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                try:
                    if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                        raise ValueError
                    place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                except (IndexError, ValueError):
                    raise DefError(f"{path}: cannot read the location of component {name}")
                break
            if token == "UNPLACED":
                place = ("UNPLACED", None, None, None)
                break
        if place is None:
            raise DefError(f"{path}: component {name} has no placement status")
        layout.cells[name] = (master,) + place
        if "TIMING" in tokens and tokens[tokens.index("TIMING") - 1] == "SOURCE":
            layout.tool_made.add(name)

    # pins, compared as whole statements
    for statement in section(text, "PINS", path):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError(f"{path}: cannot read pin '{' '.join(tokens)[:80]}'")
        layout.pins[tokens[1]] = " ".join(tokens[2:])

    # nets: connections, and the wiring as a digest of its sorted segments
    for statement in section(text, "NETS", path):
        head = NET_HEAD.match(statement)
        if not head:
            raise DefError(f"{path}: cannot read net '{' '.join(statement.split())[:80]}'")
        name = head.group(1)
        rest = " ".join(statement[head.end():].split())
        if rest and not rest.startswith("+ "):
            raise DefError(f"{path}: cannot read net {name} at '{rest[:60]}'")
        connections = tuple(sorted(CONNECTION.findall(head.group(2))))
        segments = wiring(rest)
        digest = hashlib.blake2b("\n".join(sorted(segments)).encode(), digest_size=12).digest()
        layout.nets[name] = (connections, digest)
        for instance, _ in connections:
            if instance != "PIN":
                layout.cell_nets[instance].append(name)
    return layout


def read_def_timed(path):
    start = time.monotonic()
    layout = read_def(path)
    return layout, time.monotonic() - start


def physical_class(name, master):
    for kind, pattern in PHYSICAL_MASTERS:
        if pattern.match(master):
            return kind
    for kind, pattern in PHYSICAL_NAMES:
        if pattern.match(name):
            return kind
    return None


def tool_made(layout, name):
    return (name in layout.tool_made or TOOL_LEAF.search(name) is not None
            or TIE_MASTER.match(layout.cells[name][0]) is not None)


def named_unit(name):
    prefix = HIERARCHY.split(name, 1)[0]
    if prefix.startswith("u_"):
        return prefix
    port = PORT_UNIT.match(name)
    if port:
        return port.group(1)
    return None


def port_unit(name):
    port = PORT_UNIT.match(name)
    return port.group(1) if port else None


def majority(votes, local):
    if not votes:
        return None
    best = max(votes.values())
    leaders = sorted(unit for unit, count in votes.items() if count == best)
    for unit in leaders:
        if unit in local:
            return unit
    return leaders[0]


def assign_units(layout, local):
    """Unit of every logic cell. Cells that the router made, ties and cells without a unit
    in their name take the unit of their neighbours, in waves out from the named cells."""
    units = {}
    pending = []
    for name, cell in layout.cells.items():
        if physical_class(name, cell[0]):
            continue
        unit = named_unit(name)
        if unit and not tool_made(layout, name):
            units[name] = unit
        else:
            pending.append(name)

    while pending:
        resolved = {}
        for name in pending:
            votes = collections.Counter()
            for net in layout.cell_nets.get(name, ()):
                for instance, pin in layout.nets[net][0]:
                    if instance == "PIN":
                        unit = port_unit(pin)
                    elif instance != name:
                        unit = units.get(instance)
                    else:
                        unit = None
                    if unit:
                        votes[unit] += 1
            unit = majority(votes, local)
            if unit:
                resolved[name] = unit
        if not resolved:
            break
        units.update(resolved)
        pending = [name for name in pending if name not in resolved]
    for name in pending:
        units[name] = named_unit(name) or "top"
    return units


def net_units(layout, units, name):
    found = []
    for instance, pin in layout.nets[name][0]:
        unit = port_unit(pin) if instance == "PIN" else units.get(instance)
        if unit:
            found.append(unit)
    return found


class Explained:
    def __init__(self, path):
        self.path = path
        self.rules = []
        self.used = collections.Counter()
        if path is None:
            return
        try:
            with open(path, encoding="utf-8") as handle:
                lines = handle.readlines()
        except (OSError, UnicodeDecodeError) as error:
            raise DefError(f"{path}: {error}")
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3 or fields[0] not in EXPLAINED_KINDS:
                raise DefError(f"{path}:{number}: expected 'cell|net|pin PATTERN REASON', got '{line}'")
            kind, pattern, reason = fields
            expression = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + r"\Z")
            self.rules.append((kind, pattern, expression, reason))

    def match(self, kind, name):
        plain = name.replace("\\", "")
        for rule_kind, pattern, expression, _ in self.rules:
            if rule_kind == kind and (expression.match(name) or expression.match(plain)):
                self.used[pattern] += 1
                return pattern
        return None


def micron(value, dbu):
    return f"{value / dbu:.3f}" if value is not None else "-"


def compare(before, after, local, explained):
    before_units = assign_units(before, local)
    after_units = assign_units(after, local)
    changes = []
    physical = []

    # cells
    for name in sorted(set(before.cells) | set(after.cells)):
        old = before.cells.get(name)
        new = after.cells.get(name)
        if old == new:
            continue
        if old is None:
            kind, cell, units = "added", new, [after_units.get(name)]
        elif new is None:
            kind, cell, units = "removed", old, [before_units.get(name)]
        else:
            kinds = []
            if old[0] != new[0]:
                kinds.append("resized")
            if old[1:] != new[1:]:
                kinds.append("moved")
            kind, cell, units = "+".join(kinds), new, [after_units.get(name), before_units.get(name)]
        if kind == "resized":
            detail = f"{old[0]} -> {new[0]}"
        elif old and new:
            detail = (f"{old[0]} {micron(old[2], before.dbu)},{micron(old[3], before.dbu)} {old[4]} -> "
                      f"{new[0]} {micron(new[2], after.dbu)},{micron(new[3], after.dbu)} {new[4]}")
        else:
            detail = f"{cell[0]} {micron(cell[2], after.dbu)},{micron(cell[3], after.dbu)} {cell[4]}"
        change = {"what": "cell", "kind": kind, "name": name, "cell": cell, "old": old, "detail": detail}
        category = physical_class(name, cell[0])
        if category:
            change["unit"] = category
            physical.append(change)
        else:
            change["unit"] = units[0] or "top"
            change["local"] = any(unit in local for unit in units if unit)
            changes.append(change)

    # nets
    for name in sorted(set(before.nets) | set(after.nets)):
        old = before.nets.get(name)
        new = after.nets.get(name)
        if old == new:
            continue
        if old is None:
            kinds = ["added"]
        elif new is None:
            kinds = ["removed"]
        else:
            kinds = []
            if old[0] != new[0]:
                kinds.append("reconnected")
            if old[1] != new[1]:
                kinds.append("rerouted")
        on_net = []
        if new is not None:
            on_net += net_units(after, after_units, name)
        if old is not None:
            on_net += net_units(before, before_units, name)
        unit = majority(collections.Counter(on_net), local) or "top"
        cells = len((new or old)[0])
        changes.append({"what": "net", "kind": "+".join(kinds), "name": name, "unit": unit,
                        "local": any(found in local for found in on_net),
                        "detail": f"{cells} connections"})

    # ports
    for name in sorted(set(before.pins) | set(after.pins)):
        old = before.pins.get(name)
        new = after.pins.get(name)
        if old == new:
            continue
        kind = "added" if old is None else "removed" if new is None else "changed"
        changes.append({"what": "pin", "kind": kind, "name": name, "unit": port_unit(name) or "ports",
                        "local": False, "detail": ""})

    # Fill and decap cells may change only in a gap of their row that a changed
    # logic cell bounds, since the router fills each such gap again.
    rows = collections.defaultdict(dict)
    for layout in (before, after):
        for name, cell in layout.cells.items():
            if cell[2] is not None and not physical_class(name, cell[0]):
                rows[cell[3]].setdefault(cell[2], False)
    for change in changes:
        if change["what"] == "cell":
            for cell in (change["cell"], change["old"]):
                if cell and cell[2] is not None:
                    rows[cell[3]][cell[2]] = True
    row_edges = {}
    for change in physical:
        change["local"] = False
        if change["unit"] not in ACCEPTED_FILL:
            continue
        for cell in (change["cell"], change["old"]):
            if not cell or cell[2] is None or cell[3] not in rows:
                continue
            if cell[3] not in row_edges:
                row_edges[cell[3]] = sorted(rows[cell[3]])
            edges = row_edges[cell[3]]
            place = bisect.bisect_right(edges, cell[2])
            neighbours = edges[max(place - 1, 0):place + 1]
            if any(rows[cell[3]][x] for x in neighbours):
                change["local"] = True

    for change in changes + physical:
        change["explained"] = None
        if not change["local"]:
            change["explained"] = explained.match(change["what"], change["name"])
    return changes, physical


def locate_reroutes(changes, before, after, jobs):
    """Where the wiring of each rerouted net outside the local units changed, and how far
    that is from the nearest changed logic cell."""
    nets = {change["name"]: change for change in changes
            if change["what"] == "net" and "rerouted" in change["kind"] and not change["local"]}
    if not nets:
        return
    if jobs > 1:
        with concurrent.futures.ProcessPoolExecutor(2) as pool:
            old, new = pool.map(read_wiring, (before.path, after.path), (set(nets), set(nets)))
    else:
        old, new = read_wiring(before.path, set(nets)), read_wiring(after.path, set(nets))
    cells = [(change["name"], cell[2], cell[3]) for change in changes if change["what"] == "cell"
             for cell in (change["cell"], change["old"]) if cell and cell[2] is not None]
    dbu = after.dbu
    for name, change in nets.items():
        points = [point for segment in old[name] ^ new[name] for point in segment_points(segment)]
        if not points:
            continue
        x0, y0 = min(x for x, _ in points), min(y for _, y in points)
        x1, y1 = max(x for x, _ in points), max(y for _, y in points)
        change["detail"] += f", wiring changed in {micron(x0, dbu)},{micron(y0, dbu)} to {micron(x1, dbu)},{micron(y1, dbu)}"
        if cells:
            distance, nearest = min(
                (math.hypot(max(x0 - x, x - x1, 0), max(y0 - y, y - y1, 0)), cell) for cell, x, y in cells)
            change["detail"] += f", {distance / dbu:.1f} um from {nearest}"


def status(change):
    if change["local"]:
        return "beside a change" if change["unit"] in ACCEPTED_FILL else "local"
    if change["explained"]:
        return f"explained by {change['explained']}"
    return "MISS"


CELL_KINDS = ("added", "removed", "resized", "moved")
NET_KINDS = ("added", "removed", "rerouted", "reconnected")


def counts_by_unit(changes):
    table = collections.defaultdict(collections.Counter)
    for change in changes:
        row = table[change["unit"]]
        for kind in change["kind"].split("+"):
            row[f"{change['what']} {kind}"] += 1
        if status(change) == "MISS":
            row["missed"] += 1
    return table


def unit_table(changes, local):
    table = counts_by_unit(changes)
    header = (f"{'unit':<16}{'local':>6}" + "".join(f"{'cell ' + k:>14}" for k in CELL_KINDS)
              + "".join(f"{'net ' + k:>16}" for k in NET_KINDS) + f"{'pins':>6}{'missed':>8}")
    lines = [header]
    for unit in sorted(table):
        row = table[unit]
        pins = sum(count for key, count in row.items() if key.startswith("pin "))
        lines.append(f"{unit:<16}{'yes' if unit in local else '':>6}"
                     + "".join(f"{row['cell ' + k]:>14}" for k in CELL_KINDS)
                     + "".join(f"{row['net ' + k]:>16}" for k in NET_KINDS)
                     + f"{pins:>6}{row['missed']:>8}")
    if len(lines) == 1:
        lines.append("(no changes)")
    return lines


def physical_table(physical):
    table = counts_by_unit(physical)
    lines = [f"{'class':<16}" + "".join(f"{k:>10}" for k in CELL_KINDS) + f"{'missed':>8}"]
    for category in ("fill", "decap", "tap"):
        row = table.get(category, collections.Counter())
        lines.append(f"{category:<16}" + "".join(f"{row['cell ' + k]:>10}" for k in CELL_KINDS)
                     + f"{row['missed']:>8}")
    return lines


def write_cells(path, changes, before, after):
    with open(path, "w") as handle:
        handle.write(f"# changed cells, generated by scripts/layout_compare.py from "
                     f"{before.path} and {after.path}\n")
        handle.write("# name\tchange\tunit\tmaster\tx_um\ty_um\torient\n")
        for change in changes:
            if change["what"] != "cell":
                continue
            cell = change["cell"]
            dbu = before.dbu if change["kind"] == "removed" else after.dbu
            handle.write(f"{change['name']}\t{change['kind']}\t{change['unit']}\t{cell[0]}\t"
                         f"{micron(cell[2], dbu)}\t{micron(cell[3], dbu)}\t{cell[4]}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="layout of the earlier release (DEF)")
    parser.add_argument("--after", required=True, help="layout of the later release (DEF)")
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--cells", help="list of changed cells for the pictures (default: REPORT.cells.tsv)")
    parser.add_argument("--local", action="append", default=[], metavar="UNIT",
                        help="unit that the change may touch (repeatable)")
    parser.add_argument("--explained", help="accepted changes outside the local units")
    parser.add_argument("--jobs", type=int, default=2, help="processes that read the two layouts")
    args = parser.parse_args()
    local = set(args.local)

    start = time.monotonic()
    try:
        explained = Explained(args.explained)
        if args.jobs > 1:
            with concurrent.futures.ProcessPoolExecutor(2) as pool:
                jobs = [pool.submit(read_def_timed, path) for path in (args.before, args.after)]
                (before, before_time), (after, after_time) = [job.result() for job in jobs]
        else:
            before, before_time = read_def_timed(args.before)
            after, after_time = read_def_timed(args.after)
    except DefError as error:
        print(f"layout_compare: {error}", file=sys.stderr)
        return 2
    if before.dbu != after.dbu:
        print(f"layout_compare: the layouts have {before.dbu} and {after.dbu} units a micron", file=sys.stderr)
        return 2
    read_time = time.monotonic() - start

    changes, physical = compare(before, after, local, explained)
    try:
        locate_reroutes(changes, before, after, args.jobs)
    except DefError as error:
        print(f"layout_compare: {error}", file=sys.stderr)
        return 2
    missed = [change for change in changes + physical if status(change) == "MISS"]

    lines = [
        "Layout comparison",
        f"before     {args.before}: {len(before.cells)} cells, {len(before.nets)} nets",
        f"after      {args.after}: {len(after.cells)} cells, {len(after.nets)} nets",
        f"local      {' '.join(sorted(local)) or '(none)'}",
        f"explained  {args.explained or '(none)'}: {len(explained.rules)} patterns",
        "",
        "A cell's unit is the unit instance (u_*) that its name begins with, or fab_in or",
        "fab_out for the port-facing pipelines. Cells that the router made (SOURCE TIMING, or",
        "names such as rebufferN, holdN, load_slewN, clkbuf_*), tie cells and top-level gates",
        "take the unit of most of the cells on their nets instead, found in waves out from the",
        "named cells. Between two units with as many cells, a local unit wins, then the first",
        "by name. A net's unit is that of most of its cells, and a net counts as local when",
        "any cell on it is in a local unit. A moved or resized cell is local when its unit",
        "before or after is. Fill and decap cells may change in a gap of their row next to a",
        "changed logic cell, since the router fills that gap again. Taps may not change.",
        "Pins are compared as whole statements. Special nets are not compared.",
        "",
        "Changes by unit",
    ]
    lines += unit_table(changes, local)
    lines += ["", "Fill, decap and tap cells"] + physical_table(physical)
    lines += ["", "Changes"]
    for change in changes + physical:
        lines.append(f"{change['what']:<5} {change['kind']:<22} {change['unit']:<14} {change['name']}  "
                     f"{change['detail']}  [{status(change)}]")
    unused = [rule[1] for rule in explained.rules if not explained.used[rule[1]]]
    if unused:
        lines += ["", "Patterns that matched nothing"] + unused
    lines.append("")
    if missed:
        lines.append(f"FAIL: {len(missed)} changes outside {' '.join(sorted(local)) or 'any unit'} "
                     "are not explained")
    else:
        lines.append("PASS: every change outside the local units is explained")
    lines.append(f"read in {read_time:.1f} s (before {before_time:.1f} s, after {after_time:.1f} s), "
                 f"compared in {time.monotonic() - start - read_time:.1f} s")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_cells(args.cells or args.out + ".cells.tsv", changes, before, after)

    print("\n".join(unit_table(changes, local)))
    for change in missed[:SHOWN_MISSES]:
        print(f"MISS {change['unit']} {change['what']} {change['kind']} {change['name']}  {change['detail']}")
    if len(missed) > SHOWN_MISSES:
        print(f"MISS ... {len(missed) - SHOWN_MISSES} more in {args.out}")
    print(lines[-2])
    print(f"report: {args.out}")
    return 1 if missed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(3)
