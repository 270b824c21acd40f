#!/usr/bin/env python3
"""SRAM derate against the kit's corner spread.

The SRAM and register-file views exist at the typical corner only. Their
clock-to-output arcs must be derated at least as far as the kit's own
registers move from TT to SS (late) and to FF (early), on top of the standard
cells' on-chip variation. This reads the clock-to-output tables of the
reference registers at SS, TT and FF, takes the widest ratio over every table
point, and holds each SDC's derate of the fake* views to it.
"""

import argparse
import re
import sys

REFERENCE_CELLS = ("DFFHQNx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R")
DELAY_TABLES = ("cell_rise", "cell_fall")


class Unreadable(Exception):
    pass


def group_body(text, start, path, what):
    """The text inside the braces whose opening one is at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise Unreadable(f"{path}: {what} does not close")


def cell_block(text, name, path):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if not match:
        raise Unreadable(f"{path}: no cell {name}")
    return group_body(text, match.start(), path, f"cell {name}")


def clock_to_output(text, name, path):
    """Values of every clock-to-output delay table of a cell, in table order."""
    block = cell_block(text, name, path)
    tables = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", block):
        body = group_body(block, timing.start(), path, f"a timing group of {name}")
        if not re.search(r"timing_type\s*:\s*\"?rising_edge\"?", body):
            continue
        for kind in DELAY_TABLES:
            table = re.search(kind + r"\s*\(\s*\w+\s*\)\s*\{.*?values\s*\((.*?)\)\s*;", body, re.S)
            if not table:
                raise Unreadable(f"{path}: {name} has a clock-to-output arc without {kind}")
            values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(1))]
            if not values:
                raise Unreadable(f"{path}: {name} {kind} has no values")
            tables.append(values)
    if not tables:
        raise Unreadable(f"{path}: {name} has no clock-to-output arc")
    return tables


def corner_ratios(typical, corner, label):
    ratios = []
    if len(typical) != len(corner):
        raise Unreadable(f"{label}: {len(corner)} tables against {len(typical)} at TT")
    for base, other in zip(typical, corner):
        if len(base) != len(other) or any(value <= 0 for value in base):
            raise Unreadable(f"{label}: tables differ in size or hold a zero at TT")
        ratios += [b / a for a, b in zip(base, other)]
    return ratios


def sdc_derates(path):
    """The standard cells' and the fake* views' cell-delay derates of one SDC."""
    found = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line.startswith("set_timing_derate"):
                continue
            match = re.fullmatch(r"set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay|cell_check)"
                                 r"(?:\s+\[get_lib_cells\s+(\S+)\])?", line)
            if not match:
                raise Unreadable(f"{path}: unparsed derate line '{line}'")
            side, value, kind, cells = match.groups()
            key = (side, kind, cells or "all")
            if key in found:
                raise Unreadable(f"{path}: derate {key} set twice")
            found[key] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs=3, metavar=("SS", "TT", "FF"), required=True,
                        help="the reference registers' Liberty at SS, TT and FF")
    parser.add_argument("--macros", default="*/fake*", help="the get_lib_cells pattern of the SRAM views")
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    failures = []
    try:
        texts = []
        for path in args.lib:
            with open(path) as handle:
                texts.append(handle.read())
        late_spread = []
        early_spread = []
        for name in REFERENCE_CELLS:
            slow, typical, fast = (clock_to_output(text, name, path) for text, path in zip(texts, args.lib))
            late_spread += corner_ratios(typical, slow, f"{name} SS")
            early_spread += corner_ratios(typical, fast, f"{name} FF")
        slow_ratio = max(late_spread)
        fast_ratio = min(early_spread)
        print(f"kit spread of clock-to-output ({', '.join(REFERENCE_CELLS)}): "
              f"SS/TT {min(late_spread):.3f} to {slow_ratio:.3f}, FF/TT {fast_ratio:.3f} to {max(early_spread):.3f}, "
              f"{len(late_spread)} table points")

        for path in args.sdc:
            derates = sdc_derates(path)
            needed = {
                "late": ("late", "cell_delay", "all"),
                "early": ("early", "cell_delay", "all"),
                "macro late": ("late", "cell_delay", args.macros),
                "macro early": ("early", "cell_delay", args.macros),
                "macro check": ("late", "cell_check", args.macros),
            }
            missing = [label for label, key in needed.items() if key not in derates]
            if missing:
                raise Unreadable(f"{path}: no derate for {', '.join(missing)}")
            values = {label: derates[key] for label, key in needed.items()}
            late_bound = slow_ratio * values["late"]
            early_bound = fast_ratio * values["early"]
            for label, value, bound, good in (
                    ("macro late", values["macro late"], late_bound, values["macro late"] >= late_bound - 5e-4),
                    ("macro early", values["macro early"], early_bound, values["macro early"] <= early_bound + 5e-4),
                    ("macro check", values["macro check"], slow_ratio, values["macro check"] >= slow_ratio - 5e-4)):
                verdict = "pass" if good else "MISS"
                side = "at least" if label != "macro early" else "at most"
                print(f"{verdict} {path} {label} derate {value:.3f}, {side} {bound:.3f}")
                if not good:
                    failures.append(f"{path} {label} derate {value:.3f} against {bound:.3f}")
    except (OSError, Unreadable) as error:
        print(f"sram derate: {error}")
        return 1
    if failures:
        print(f"sram derate: {len(failures)} misses")
        return 1
    print("sram derate: every SDC covers the kit's spread")
    return 0


if __name__ == "__main__":
    sys.exit(main())
