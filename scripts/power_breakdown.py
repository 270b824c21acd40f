#!/usr/bin/env python3
"""Power of a routed layout by component, unit, clock domain and SRAM."""

import argparse
import collections
import gzip
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
TOP_LEVEL = re.compile(r"^(_\d+_|(rebuffer|hold|load_slew|wire|split|max_length|max_cap|eco)\d+)$")
DOMAINS = ["lclk", "hclk", "pxclk", "fclk"]


class PowerError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def milliwatts(watts):
    return watts * 1e3


# Liberty

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.memory = False
        self.pin_power = collections.defaultdict(list)


def read_liberty(paths, wanted):
    """Cells of the Liberty files that the layout uses: pins, clock pins, state,
    and the internal energy of each input pin (pJ) with its when condition."""
    cells = {}
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?\s*$")
    group = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
    for path in paths:
        energy_scale = 1.0
        stack = []
        cell = None
        pin = None
        power = None
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for number, line in enumerate(text.splitlines(), 1):
            bare = re.sub(r'"[^"]*"', '""', line)
            if "{" in bare:
                opened = group.match(line)
                if not opened or bare.count("{") != 1:
                    raise PowerError(f"{path}: line {number} cannot be read")
                kind, argument = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                depth = len(stack)
                if kind == "cell" and depth == 2:
                    cell = LibertyCell(argument) if argument in wanted else None
                elif cell and kind in ("pin", "bus") and depth == 3:
                    pin = argument
                    cell.pins.setdefault(pin, "")
                elif cell and kind in ("ff", "latch", "statetable") and depth == 3:
                    cell.sequential = True
                elif cell and kind == "memory" and depth == 3:
                    cell.memory = True
                elif cell and pin and kind == "internal_power" and depth == 4:
                    power = {"when": None, "rise": None, "fall": None}
                    cell.pin_power[pin].append(power)
            for _ in range(bare.count("}")):
                if not stack:
                    raise PowerError(f"{path}: line {number} closes a group that was never opened")
                depth = len(stack)
                closed = stack.pop()
                if closed == "cell" and depth == 2:
                    if cell:
                        cells[cell.name] = cell
                    cell = None
                elif closed in ("pin", "bus") and depth == 3:
                    pin = None
                elif closed == "internal_power" and depth == 4:
                    power = None
            if "{" in bare or "}" in bare:
                continue
            unit = re.match(r"^\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
            if unit:
                scale = {"ff": 1e-3, "pf": 1.0}.get(unit.group(2).lower())
                if scale is None:
                    raise PowerError(f"{path}: capacitive load unit {unit.group(2)} is not handled")
                energy_scale = float(unit.group(1)) * scale
                continue
            if cell is None:
                continue
            if power is not None and stack[-1] in ("rise_power", "fall_power"):
                values = re.match(r'^\s*values\s*\(\s*"([^"]*)"\s*\)', line)
                if values:
                    numbers = [float(value) * energy_scale for value in values.group(1).split(",")]
                    power["rise" if stack[-1] == "rise_power" else "fall"] = numbers
                continue
            pair = attribute.match(line)
            if not pair:
                continue
            key, value = pair.group(1), pair.group(2).strip()
            if pin and len(stack) == 3:
                if key == "direction":
                    cell.pins[pin] = value
                elif key == "clock" and value == "true":
                    cell.clock_pins.add(pin)
            elif power is not None and key == "when":
                power["when"] = value
            elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell.clock_gate = True
        if stack:
            raise PowerError(f"{path}: {len(stack)} groups are not closed")
    missing = sorted(set(wanted) - set(cells))
    return cells, missing


# DEF

def read_def_components(path):
    components = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return components
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                source = "NETLIST"
                if "SOURCE" in fields:
                    source = fields[fields.index("SOURCE") + 1]
                components[unescape(fields[1])] = (fields[2], source)
    raise PowerError(f"{path}: no complete COMPONENTS section")


def read_def_ports(path):
    ports = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                return ports
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                if "DIRECTION" in fields:
                    ports[unescape(fields[1])] = fields[fields.index("DIRECTION") + 1]
    raise PowerError(f"{path}: no complete PINS section")


def read_def_nets(path):
    nets = {}
    ports = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = None
    name = None
    header = []
    collecting = False

    def close():
        if name is not None:
            nets[name] = [(unescape(a), unescape(b)) for a, b in connection.findall(" ".join(header))]

    with open(path) as handle:
        for line in handle:
            if line.startswith(("NETS ", "PINS ")):
                section = line.split()[0]
                continue
            if line.startswith(("END NETS", "END PINS")):
                close()
                name = None
                section = None
                continue
            if section == "PINS" and line.lstrip().startswith("- "):
                fields = line.split()
                if "NET" in fields:
                    direction = fields[fields.index("DIRECTION") + 1] if "DIRECTION" in fields else ""
                    ports[unescape(fields[1])] = (unescape(fields[fields.index("NET") + 1]), direction)
            elif section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    close()
                    fields = stripped.split(None, 2)
                    name = unescape(fields[1])
                    header = []
                    rest = fields[2] if len(fields) > 2 else ""
                    collecting = True
                else:
                    rest = stripped
                if collecting:
                    cut = len(rest)
                    for mark in ("+", ";"):
                        found = rest.find(mark)
                        if found >= 0:
                            cut = min(cut, found)
                    header.append(rest[:cut])
                    if cut < len(rest):
                        collecting = False
    if not nets:
        raise PowerError(f"{path}: no NETS section")
    return nets, ports


# clock roots and tracing

def read_clock_roots(sdc_path):
    with open(sdc_path) as handle:
        text = handle.read().replace("\\\n", " ")
    roots = []
    for line in text.splitlines():
        line = line.strip()
        if not re.match(r"create_(generated_)?clock\b", line):
            continue
        named = re.search(r"-name\s+(\S+)", line)
        targets = re.findall(r"\[get_(ports|pins)\s+\{?([^\]}]+?)\}?\s*\]", line)
        if not named or not targets:
            raise PowerError(f"{sdc_path}: cannot read clock definition: {line}")
        kind, target = targets[-1]
        roots.append((named.group(1), kind, target.strip()))
    if not roots:
        raise PowerError(f"{sdc_path}: no clock definitions")
    return roots


def trace_domains(def_path, sdc_path, liberty_paths):
    components = read_def_components(def_path)
    nets, ports = read_def_nets(def_path)
    masters = {master for master, _ in components.values()}
    cells, missing = read_liberty(liberty_paths, masters)
    for master in missing:
        if not PHYSICAL_MASTERS.match(master):
            raise PowerError(f"no Liberty cell {master}")

    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    def direction(instance, pin):
        cell = cells.get(components[instance][0]) if instance in components else None
        if cell is None:
            return None
        base = re.sub(r"\[\d+\]$", "", pin)
        return cell.pins.get(pin) or cell.pins.get(base)

    rows = []
    seen = {}
    queue = collections.deque()
    for clock, kind, target in read_clock_roots(sdc_path):
        if kind == "ports":
            if target not in ports:
                raise PowerError(f"clock {clock}: port {target} is not in the DEF")
            net, port_direction = ports[target]
            # a generated clock on an output port starts no tree of its own
            if port_direction == "INPUT":
                queue.append((net, clock))
        else:
            instance, pin = target.rsplit("/", 1)
            if (instance, pin) not in pin_net:
                raise PowerError(f"clock {clock}: pin {target} is not in the DEF")
            seen[instance] = clock
            rows.append((instance, components[instance][0], "clock_cell", pin, clock))
            queue.append((pin_net[(instance, pin)], clock))

    visited_nets = set()
    while queue:
        net, clock = queue.popleft()
        if (net, clock) in visited_nets:
            continue
        visited_nets.add((net, clock))
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                continue
            if direction(instance, pin) != "input":
                continue
            master = components[instance][0]
            cell = cells[master]
            if cell.memory:
                kind = "sram_clock_pin" if pin in cell.clock_pins else "clock_to_data"
                rows.append((instance, master, kind, pin, clock))
            elif cell.clock_gate or not cell.sequential:
                if cell.clock_gate and pin not in cell.clock_pins:
                    rows.append((instance, master, "clock_to_data", pin, clock))
                    continue
                if seen.get(instance, clock) != clock:
                    raise PowerError(f"{instance} is on the trees of {seen[instance]} and {clock}")
                if instance not in seen:
                    seen[instance] = clock
                    rows.append((instance, master, "clock_cell", pin, clock))
                for out_pin, out_direction in cell.pins.items():
                    if out_direction == "output" and (instance, out_pin) in pin_net:
                        queue.append((pin_net[(instance, out_pin)], clock))
            elif pin in cell.clock_pins:
                if seen.get(instance, clock) != clock:
                    raise PowerError(f"flop {instance} is clocked by {seen[instance]} and {clock}")
                if instance not in seen:
                    seen[instance] = clock
                    rows.append((instance, master, "flop", pin, clock))
            else:
                rows.append((instance, master, "clock_to_data", pin, clock))
    return rows


def write_domains(rows, path, sources):
    with open(path, "w") as handle:
        handle.write(f"# written by scripts/power_breakdown.py domains from {', '.join(sources)}\n")
        handle.write("instance\tcell\tkind\tpin\tclock\n")
        for row in sorted(rows):
            handle.write("\t".join(row) + "\n")


def read_domains(path):
    flops, clock_cells, sram_pins = {}, {}, {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["instance", "cell", "kind", "pin", "clock"]:
        raise PowerError(f"{path}: not a clock domain table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise PowerError(f"{path}: line {number} has {len(fields)} fields")
        instance, _, kind, pin, clock = fields
        if kind == "flop":
            flops[instance] = clock
        elif kind == "clock_cell":
            clock_cells[instance] = clock
        elif kind == "sram_clock_pin":
            sram_pins[(instance, pin)] = clock
        elif kind != "clock_to_data":
            raise PowerError(f"{path}: line {number}: unknown kind {kind}")
    return flops, clock_cells, sram_pins


# instance power table

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise PowerError(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise PowerError(f"{path}: line {number} is cut short (no line end)")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise PowerError(f"{path}: line {number} has {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise PowerError(f"{path}: line {number} has a field that is not a number") from None
            # Liberty's internal power tables may hold small negative
            # energies, so only switching, leakage and the total must be
            # positive.
            internal, switching, leakage, total = values
            if any(math.isnan(value) or math.isinf(value) for value in values) or \
                    min(switching, leakage, total) < 0:
                raise PowerError(f"{path}: line {number} has a negative or undefined power")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
                raise PowerError(f"{path}: line {number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise PowerError(f"{path}: line {number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows


# simulation activity

def read_saif(path):
    """States of each net of a SAIF file, {(scope..., net): (T0, T1, TC)}, and its duration in ps."""
    with open(path) as handle:
        text = handle.read()
    tokens = re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text)
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise PowerError(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not stack[0] or stack[0][0][0] != "SAIFILE":
        raise PowerError(f"{path}: not a complete SAIF file")
    root = stack[0][0]
    duration = None
    scale = None
    toggles = {}

    def walk(node, scope):
        for item in node:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "INSTANCE":
                names = [part for part in item[1:] if not isinstance(part, list)]
                walk(item, scope + (unescape(names[-1]),))
            elif item[0] == "NET":
                for net in item[1:]:
                    counts = {entry[0]: entry[1] for entry in net[1:] if isinstance(entry, list) and len(entry) == 2}
                    if not {"T0", "T1", "TC"} <= set(counts):
                        raise PowerError(f"{path}: net {net[0]} lacks T0, T1 or TC")
                    toggles[scope + (unescape(net[0]),)] = tuple(int(counts[key]) for key in ("T0", "T1", "TC"))

    for item in root[1:]:
        if isinstance(item, list) and item[0] == "DURATION":
            duration = int(item[1])
        elif isinstance(item, list) and item[0] == "TIMESCALE":
            number, unit = (item[1], item[2]) if len(item) == 3 else re.match(r"(\d+)(\w+)", item[1]).groups()
            scale = int(number) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[unit]
    walk(root, ())
    if duration is None or scale is None:
        raise PowerError(f"{path}: no DURATION or TIMESCALE")
    return toggles, duration * scale


def read_counts(path):
    counts = {"edges": {}, "enables": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "window_ps" and len(fields) == 3:
                    counts["window"] = (int(fields[1]), int(fields[2]))
                elif fields[0] == "measure_ps" and len(fields) == 2:
                    counts["measure"] = None if fields[1] == "none" else int(fields[1])
                elif fields[0] == "edges" and len(fields) == 3:
                    counts["edges"][fields[1]] = int(fields[2])
                elif fields[0] == "enable" and len(fields) == 6:
                    counts["enables"].append((fields[1], fields[2], fields[3], int(fields[4]), int(fields[5])))
                else:
                    raise ValueError
            except ValueError:
                raise PowerError(f"{path}: line {number} cannot be read: {line.strip()}") from None
    if "window" not in counts or set(counts["edges"]) != set(DOMAINS) or not counts["enables"]:
        raise PowerError(f"{path}: window, edges of {', '.join(DOMAINS)} or enables missing")
    return counts


def saif_key(scope, flop):
    name = re.sub(r"\$_\w+$", "", flop)
    parts = name.split("/")
    path = []
    for part in parts:
        path.extend(part.split("."))
    return tuple(scope) + tuple(path)


# activity of the RTL run on the layout's instances

# The layout database keeps a flat name with its '/' and its brackets escaped
# by a backslash, and the SAIF reader takes one backslash off inside quotes.
def saif_name(name):
    escaped = re.sub(r"([\[\]])", r"\\\1", name)
    return '"' + escaped.replace("\\", "\\\\") + '"'


def annotate(args):
    """A SAIF of the layout from one of the RTL run. A flop's output takes the
    states of its RTL register bit (inverted for QN), a cell that the RTL
    instantiates by name takes the states of its own pins, and a port those of
    the port. The timer propagates the rest from these."""
    components = read_def_components(args.def_path)
    ports = read_def_ports(args.def_path)
    masters = {master for master, _ in components.values()}
    cells, missing = read_liberty(args.liberty, masters)
    for master in missing:
        if not PHYSICAL_MASTERS.match(master):
            raise PowerError(f"no Liberty cell {master}")
    states, duration_ps = read_saif(args.saif)
    scope = tuple(args.saif_scope.split("/"))
    by_instance = collections.defaultdict(dict)
    for key, value in states.items():
        if key[:len(scope)] == scope:
            by_instance[key[len(scope):-1]][key[-1]] = value

    blocks = []
    counts = collections.Counter()
    for instance, (master, _) in sorted(components.items()):
        cell = cells.get(master)
        if cell is None:
            continue
        path = saif_key((), instance)
        pins = {}
        if cell.sequential and not cell.clock_gate and not cell.memory and instance.startswith("spare_"):
            # A spare flop is in no RTL; its inputs are tied, so the timer's
            # propagation gives its output no activity.
            counts["spare flops"] += 1
            continue
        if cell.sequential and not cell.clock_gate and not cell.memory:
            bit = by_instance.get(path[:-1], {}).get(path[-1])
            if bit is None:
                counts["flops without activity"] += 1
                continue
            t0, t1, tc = bit
            for pin, direction in cell.pins.items():
                if direction == "output":
                    pins[pin] = (t1, t0, tc) if pin.startswith("QN") else (t0, t1, tc)
            counts["flop outputs"] += len(pins)
        elif path in by_instance:
            nets = by_instance[path]
            for pin, direction in cell.pins.items():
                if direction not in ("input", "output"):
                    continue
                if pin in nets:
                    pins[pin] = nets[pin]
                else:
                    pins.update({name: value for name, value in nets.items()
                                 if re.fullmatch(re.escape(pin) + r"\[\d+\]", name)})
            counts["pins of cells named in the RTL"] += len(pins)
        if pins:
            lines = [f"(INSTANCE {saif_name(instance)} cell", "(NET"]
            lines += [f"({name} (T0 {t0}) (T1 {t1}) (TC {tc}))" for name, (t0, t1, tc) in sorted(pins.items())]
            lines += [")", ")"]
            blocks.append("\n".join(lines))
    top = by_instance.get((), {})
    port_lines = [f"({name} (T0 {t0}) (T1 {t1}) (TC {tc}))" for name, (t0, t1, tc) in sorted(top.items())
                  if name in ports]
    counts["ports"] = len(port_lines)
    missing_ports = sorted(name for name, direction in ports.items() if direction == "INPUT" and name not in top)
    if missing_ports:
        raise PowerError(f"{args.saif}: no activity of {len(missing_ports)} input ports, "
                         f"for example {missing_ports[0]}")
    if counts["flops without activity"] > args.unmatched_limit * max(1, counts["flop outputs"]):
        raise PowerError(f"{counts['flops without activity']} flops have no RTL register in {args.saif}")

    with open(args.out, "w") as handle:
        handle.write(f"// written by scripts/power_breakdown.py annotate from {args.saif} and {args.def_path}\n")
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                     f"(TIMESCALE 1 ps)\n(DURATION {round(duration_ps)})\n")
        for name in scope:
            handle.write(f"(INSTANCE {name}\n")
        handle.write("(NET\n" + "\n".join(port_lines) + "\n)\n")
        handle.write("\n".join(blocks) + "\n")
        handle.write(")\n" * len(scope) + ")\n")
    for kind, count in sorted(counts.items()):
        print(f"{kind:32s} {count}")


# breakdown

def place_unit(instance, master, source, in_clock_network):
    if PHYSICAL_MASTERS.match(master):
        return "physical"
    if in_clock_network and (source == "TIMING" or "/" not in instance):
        return "clock tree"
    if "/" in instance:
        return instance.split("/", 1)[0]
    if instance.startswith("spare_"):
        return "spare cells"
    if PORT_BUFFER.match(instance):
        return "port buffers"
    if TOP_LEVEL.match(instance) or source == "TIMING":
        return "top level"
    return None


def unit_order(name):
    fixed = {"clock tree": 1, "top level": 2, "port buffers": 3, "spare cells": 4, "physical": 5}
    return (fixed.get(name, 0), name)


def breakdown(args):
    rows = read_instances(args.instances)
    components = read_def_components(args.def_path)
    missing = sorted(set(components) - set(rows))
    extra = sorted(set(rows) - set(components))
    if missing or extra:
        shown = (missing or extra)[:5]
        raise PowerError(f"{args.instances}: {len(missing)} instances of the layout are missing and "
                         f"{len(extra)} are not in it, for example {', '.join(shown)}")
    for instance, (master, *_) in rows.items():
        if components[instance][0] != master:
            raise PowerError(f"{instance} is {master} in the power table and {components[instance][0]} in the layout")

    flops, clock_cells, sram_pins = read_domains(args.domains)
    masters = {master for master, *_ in rows.values()}
    cells, missing_cells = read_liberty(args.liberty, masters)
    for master in missing_cells:
        if not PHYSICAL_MASTERS.match(master):
            raise PowerError(f"no Liberty cell {master}")

    limits = {}
    if args.limits:
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    components_power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units_power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    unit_flops = collections.defaultdict(list)
    unit_sequential = collections.Counter()
    domain_power = collections.defaultdict(lambda: {"flops": 0, "sequential": 0.0, "clock": 0.0})
    srams = {}
    adders = 0.0
    unplaced = []
    for instance, (master, internal, switching, leakage) in rows.items():
        cell = cells.get(master)
        clocked = instance in clock_cells
        if PHYSICAL_MASTERS.match(master):
            if internal + switching + leakage > 0:
                raise PowerError(f"physical cell {instance} draws power")
            component = "physical"
        elif cell.memory:
            component = "SRAM"
            srams[instance] = (master, internal, switching, leakage, float(limits.get(master, 0.0)))
            adders += float(limits.get(master, 0.0)) * 1e-3
        elif clocked:
            component = "clock network"
            domain_power[clock_cells[instance]]["clock"] += internal + switching + leakage
        elif cell.sequential:
            component = "sequential"
            if instance not in flops:
                raise PowerError(f"flop {instance} has no clock in {args.domains}")
            domain = flops[instance]
            domain_power[domain]["flops"] += 1
            domain_power[domain]["sequential"] += internal + switching + leakage
        else:
            component = "combinational"
        unit = place_unit(instance, master, components[instance][1], clocked)
        if unit is None:
            unplaced.append(instance)
            continue
        for table, key in ((components_power, component), (units_power, unit)):
            table[key][0] += 1
            table[key][1] += internal
            table[key][2] += switching
            table[key][3] += leakage
        if component == "sequential":
            unit_flops[unit].append(instance)
            unit_sequential[unit] += internal + switching + leakage
    if unplaced:
        raise PowerError(f"{len(unplaced)} instances cannot be placed in a unit, for example "
                         f"{', '.join(sorted(unplaced)[:5])}")
    stray = sorted(set(flops) - set(rows))
    if stray:
        raise PowerError(f"{args.domains}: {len(stray)} flops are not in the power table, for example {stray[0]}")

    counts = read_counts(args.counts)
    toggles, duration_ps = read_saif(args.saif)
    window_ps = counts["window"][1] - counts["window"][0]
    if abs(window_ps - duration_ps) > 1:
        raise PowerError(f"the activity covers {duration_ps:.0f} ps and the monitor {window_ps} ps")
    if counts["edges"]["lclk"] < args.min_lclk_edges:
        raise PowerError(f"the window holds {counts['edges']['lclk']} lclk edges, fewer than {args.min_lclk_edges}")
    if counts.get("measure") is not None and counts["window"][0] < counts["measure"]:
        raise PowerError(f"the window starts at {counts['window'][0]} ps, before the bench's measurement "
                         f"at {counts['measure']} ps")
    scope = tuple(args.saif_scope.split("/"))
    flop_toggles = {}
    unmatched = []
    for flop in flops:
        key = saif_key(scope, flop)
        if flop.startswith("spare_"):
            # spare flops: inputs tied, so they never load a new value
            flop_toggles[flop] = 0
        elif key in toggles:
            flop_toggles[flop] = toggles[key][2]
        else:
            unmatched.append(flop)
    if len(unmatched) > args.unmatched_limit * len(flops):
        raise PowerError(f"{len(unmatched)} of {len(flops)} flops have no activity, for example "
                         f"{', '.join(sorted(unmatched)[:5])}")

    edges = counts["edges"]
    seconds = window_ps * 1e-12
    report = Report()
    total_tsv = sum(sum(values[1:]) for values in components_power.values())
    total = total_tsv + adders

    # by component
    table = []
    for name in ["SRAM", "clock network", "sequential", "combinational", "physical"]:
        count, internal, switching, leakage = components_power.get(name, [0, 0.0, 0.0, 0.0])
        fixed = adders if name == "SRAM" else 0.0
        table.append([name, count, internal, switching, leakage, fixed, internal + switching + leakage + fixed])
    table.append(["total", len(rows)] + [sum(row[column] for row in table) for column in range(2, 7)])
    report.table("Power by component (mW)",
                 ["component", "cells", "internal", "switching", "leakage", "fixed", "total"],
                 [row[:2] + [milliwatts(value) for value in row[2:]] for row in table], "components.tsv")

    # by unit
    table = []
    for unit in sorted(units_power, key=unit_order):
        count, internal, switching, leakage = units_power[unit]
        members = unit_flops.get(unit, [])
        measured = [flop for flop in members if flop in flop_toggles]
        loads = sum(flop_toggles[flop] for flop in measured)
        possible = sum(edges[flops[flop]] for flop in measured)
        share = f"{100.0 * loads / possible:.2f}" if possible else "n/a"
        fixed = sum((srams[name][4] for name in srams if name.split("/", 1)[0] == unit), 0.0)
        table.append([unit, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage), fixed,
                      milliwatts(internal + switching + leakage) + fixed, len(members),
                      milliwatts(unit_sequential[unit]), share])
    report.table("Power by unit (mW), with the share of flops loading a new value per clock edge",
                 ["unit", "cells", "internal", "switching", "leakage", "fixed", "total", "flops", "flop power",
                  "loads (%)"], table, "units.tsv")

    # by clock domain
    table = []
    domain_loads = collections.Counter()
    domain_possible = collections.Counter()
    for flop, count in flop_toggles.items():
        domain_loads[flops[flop]] += count
        domain_possible[flops[flop]] += edges[flops[flop]]
    sram_clock = collections.defaultdict(float)
    sram_pin_rows = []
    for (instance, pin), clock in sorted(sram_pins.items()):
        master = srams[instance][0] if instance in srams else None
        if master is None:
            raise PowerError(f"{args.domains}: {instance} is not an SRAM of the power table")
        energies = cells[master].pin_power.get(pin, [])
        sram_pin_rows.append((instance, master, pin, clock, energies))
    # the monitor names each SRAM by its simulation path, with dots throughout
    prefix = args.saif_scope.replace("/", ".") + "."
    by_path = {name.replace("/", "."): name for name in srams}
    enables = {}
    for path, pin, enable, enabled, total_edges in counts["enables"]:
        parent = path.rsplit(".", 1)[0]
        if not parent.startswith(prefix) or parent[len(prefix):] not in by_path:
            raise PowerError(f"{args.counts}: {path} is not a port of an SRAM of the layout")
        enables[(by_path[parent[len(prefix):]], pin)] = (enable, enabled, total_edges)
    sram_table = []
    clock_pin_total = 0.0
    saving_total = 0.0
    for instance, master, pin, clock, energies in sram_pin_rows:
        if (instance, pin) not in enables:
            raise PowerError(f"{args.counts}: no enable count for {instance} {pin}")
        enable, enabled, pin_edges = enables[(instance, pin)]
        if not enabled <= pin_edges <= edges[clock]:
            raise PowerError(f"{instance} {pin}: {enabled} enabled of {pin_edges} edges, and {clock} has {edges[clock]}")
        enabled_energy, disabled_energy = clock_pin_energy(master, pin, enable, energies)
        # A gated pin sees fewer edges than its clock has. The share of each
        # kind is taken of the clock's edges, so that a gated pin and an
        # ungated one read alike.
        rate = edges[clock] / seconds
        enabled_share = enabled / edges[clock] if edges[clock] else 0.0
        disabled_share = (pin_edges - enabled) / edges[clock] if edges[clock] else 0.0
        power = rate * (enabled_share * enabled_energy + disabled_share * disabled_energy) * 1e-12
        saving = rate * disabled_share * disabled_energy * 1e-12
        clock_pin_total += power
        saving_total += saving
        sram_clock[clock] += power
        sram_table.append([instance, pin, clock, enable, f"{100.0 * pin_edges / edges[clock]:.1f}",
                           f"{100.0 * enabled_share:.1f}", enabled_energy / 2, disabled_energy / 2,
                           milliwatts(power), milliwatts(saving)])
    for domain in DOMAINS:
        values = domain_power[domain]
        possible = domain_possible[domain]
        table.append([domain, values["flops"], milliwatts(values["sequential"]), milliwatts(values["clock"]),
                      milliwatts(sram_clock[domain]), f"{edges[domain] / seconds / 1e6:.0f}",
                      f"{100.0 * domain_loads[domain] / possible:.2f}" if possible else "n/a"])
    report.table("Power by clock domain (mW): flops, clock network and SRAM clock pins",
                 ["clock", "flops", "flop power", "clock network", "SRAM clock pins", "edges (MHz)", "loads (%)"],
                 table, "domains.tsv")

    # by SRAM
    table = []
    for instance in sorted(srams):
        master, internal, switching, leakage, fixed = srams[instance]
        pins = [row for row in sram_table if row[0] == instance]
        clock_power = sum(row[8] for row in pins)
        whole = milliwatts(internal + switching + leakage) + fixed
        table.append([instance, master, milliwatts(internal), milliwatts(switching), milliwatts(leakage), fixed,
                      whole, clock_power, f"{100.0 * clock_power / whole:.0f}"])
    report.table("Power by SRAM (mW)", ["instance", "cell", "internal", "switching", "leakage", "fixed (limits)",
                                        "total", "clock pins", "clock pins (%)"], table, "srams.tsv")
    report.table("SRAM clock pins: edges that reach the pin and enabled edges, as shares of the clock's edges, "
                 "and Liberty energy (pJ per edge, rise and fall alike)",
                 ["instance", "pin", "clock", "enable", "reach (%)", "enabled (%)", "pJ enabled", "pJ disabled",
                  "power", "saved if gated"], sram_table, "sram_pins.tsv")

    report.line(f"total {milliwatts(total):.3f} mW: instance table {milliwatts(total_tsv):.3f} mW and "
                f"SRAM fixed power {milliwatts(adders):.3f} mW")
    report.line(f"SRAM clock pins {milliwatts(clock_pin_total):.3f} mW; gating every disabled SRAM edge that still "
                f"reaches a pin saves {milliwatts(saving_total):.3f} mW on these views")
    measure = counts.get("measure")
    report.line(f"activity window {window_ps / 1000:.1f} ns ({counts['window'][0] / 1000:.1f} to "
                f"{counts['window'][1] / 1000:.1f} ns), {edges['lclk']} lclk edges; bench measurement from "
                f"{'none' if measure is None else f'{measure / 1000:.1f} ns'}; "
                f"{len(flop_toggles)} of {len(flops)} flops matched to RTL registers")
    if unmatched:
        report.line(f"flops without activity: {len(unmatched)}, for example {', '.join(sorted(unmatched)[:3])}")

    if args.report:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        mine = {"power_mw": total, "internal_power_mw": sum(v[1] for v in components_power.values()),
                "switching_power_mw": sum(v[2] for v in components_power.values()),
                "leakage_power_mw": sum(v[3] for v in components_power.values()),
                "clock_power_mw": sum(components_power["clock network"][1:]),
                "sequential_power_mw": sum(components_power["sequential"][1:]),
                "combinational_power_mw": sum(components_power["combinational"][1:]),
                "macro_power_mw": sum(components_power["SRAM"][1:]) + adders}
        table = []
        worst = 0.0
        for key, value in mine.items():
            if key not in figures:
                raise PowerError(f"{args.report}: no figure {key}")
            difference = round(milliwatts(value) - figures[key], 3) + 0.0
            worst = max(worst, abs(difference))
            table.append([key, figures[key], milliwatts(value), difference])
        report.table("Against the sign-off figures (mW)", ["figure", "sign-off", "breakdown", "difference"],
                     table, "figures.tsv")
        if abs(table[0][3]) > args.tolerance_mw:
            report.write(args.out, args)
            raise PowerError(f"total {milliwatts(total):.3f} mW differs from power_mw {figures['power_mw']:.3f}")
    report.write(args.out, args)


def clock_pin_energy(master, pin, enable, groups):
    """Energy of one clock cycle (rise and fall, pJ) with the enable high and low."""
    if not groups:
        raise PowerError(f"{master} {pin}: no internal power")
    enabled = disabled = 0.0
    for group in groups:
        if group["rise"] is None or group["fall"] is None:
            raise PowerError(f"{master} {pin}: internal power without rise and fall energy")
        if len(set(group["rise"])) != 1 or len(set(group["fall"])) != 1:
            raise PowerError(f"{master} {pin}: internal energy depends on slew; not handled")
        cycle = group["rise"][0] + group["fall"][0]
        when = (group["when"] or "").replace(" ", "")
        if not when:
            enabled += cycle
            disabled += cycle
        elif when in (f"({enable})", enable):
            enabled += cycle
        elif when in (f"(!({enable}))", f"!{enable}", f"(!{enable})"):
            disabled += cycle
        else:
            raise PowerError(f"{master} {pin}: condition {group['when']} is not handled")
    return enabled, disabled


class Report:
    def __init__(self):
        self.tables = []
        self.lines = []

    def table(self, title, header, rows, filename):
        self.tables.append((title, header, rows, filename))

    def line(self, text):
        self.lines.append(text)

    @staticmethod
    def cell(value):
        if isinstance(value, float):
            return f"{value:.3f}"
        return str(value)

    def text(self):
        out = []
        for title, header, rows, _ in self.tables:
            cells = [header] + [[self.cell(value) for value in row] for row in rows]
            widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
            out.append(title)
            for row in cells:
                out.append("  ".join(value.ljust(width) if i == 0 else value.rjust(width)
                                     for i, (value, width) in enumerate(zip(row, widths))).rstrip())
            out.append("")
        out.extend(self.lines)
        return "\n".join(out) + "\n"

    def rst(self):
        out = []
        for title, header, rows, _ in self.tables:
            cells = [header] + [[self.cell(value) for value in row] for row in rows]
            widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
            rule = "  ".join("=" * width for width in widths)
            out.append(title + ":\n")
            out.append(rule)
            for number, row in enumerate(cells):
                out.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
                if number == 0:
                    out.append(rule)
            out.append(rule + "\n")
        return "\n".join(out)

    def write(self, folder, args):
        os.makedirs(folder, exist_ok=True)
        origin = f"written by scripts/power_breakdown.py from {args.instances}"
        text = self.text()
        sys.stdout.write(text)
        with open(os.path.join(folder, "breakdown.txt"), "w") as handle:
            handle.write(f"# {origin}\n{text}")
        with open(os.path.join(folder, "tables.rst"), "w") as handle:
            handle.write(f".. {origin}\n\n{self.rst()}")
        for _, header, rows, filename in self.tables:
            with open(os.path.join(folder, filename), "w") as handle:
                handle.write(f"# {origin}\n" + "\t".join(header) + "\n")
                for row in rows:
                    handle.write("\t".join(self.cell(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    domains = commands.add_parser("domains", help="trace each flop, clock cell and SRAM clock pin to its clock")
    domains.add_argument("--def", dest="def_path", required=True)
    domains.add_argument("--sdc", required=True)
    domains.add_argument("--liberty", nargs="+", required=True)
    domains.add_argument("--out", required=True)

    tables = commands.add_parser("breakdown", help="tables of power by component, unit, clock domain and SRAM")
    tables.add_argument("--instances", required=True, help="instance power table (TSV)")
    tables.add_argument("--def", dest="def_path", required=True)
    tables.add_argument("--domains", required=True, help="table written by the domains command")
    tables.add_argument("--liberty", nargs="+", required=True)
    tables.add_argument("--limits", help="TOML with [power] macro_mw, added to each SRAM")
    tables.add_argument("--saif", required=True, help="SAIF of the RTL run over the window")
    tables.add_argument("--saif-scope", default="longridge_dptx_tb/dut")
    tables.add_argument("--counts", required=True, help="edge and enable counts of tests/power_monitor.sv")
    tables.add_argument("--report", help="report.json whose power figures the tables must add up to")
    tables.add_argument("--tolerance-mw", type=float, default=0.01)
    tables.add_argument("--unmatched-limit", type=float, default=0.001,
                        help="share of flops that may lack activity")
    tables.add_argument("--min-lclk-edges", type=int, default=20000)
    tables.add_argument("--out", required=True)

    mapped = commands.add_parser("annotate", help="SAIF of the layout's instances from a SAIF of the RTL run")
    mapped.add_argument("--def", dest="def_path", required=True)
    mapped.add_argument("--liberty", nargs="+", required=True)
    mapped.add_argument("--saif", required=True, help="SAIF of the RTL run")
    mapped.add_argument("--saif-scope", default="longridge_dptx_tb/dut")
    mapped.add_argument("--unmatched-limit", type=float, default=0.001)
    mapped.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "domains":
            rows = trace_domains(args.def_path, args.sdc, args.liberty)
            write_domains(rows, args.out, [args.def_path, args.sdc])
            kinds = collections.Counter((row[2], row[4]) for row in rows)
            for (kind, clock), count in sorted(kinds.items()):
                print(f"{kind:15s} {clock:10s} {count}")
        elif args.command == "annotate":
            annotate(args)
        else:
            breakdown(args)
    except (PowerError, OSError) as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
