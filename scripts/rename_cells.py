#!/usr/bin/env python3
"""Renames cells of a flat netlist by a map of 'old new' lines, each exactly once."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: rename_cells.py NETLIST MAP", file=sys.stderr)
        return 2
    netlist, names = sys.argv[1], sys.argv[2]
    pairs = []
    with open(names) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words:
                if len(words) != 2:
                    print(f"rename_cells: {names}: not 'old new': {line.strip()}", file=sys.stderr)
                    return 1
                pairs.append(words)
    if not pairs:
        print(f"rename_cells: {names} names no cell", file=sys.stderr)
        return 1
    with open(netlist) as handle:
        text = handle.read()
    for old, new in pairs:
        escaped = "\\" + new + " " if re.search(r"[^A-Za-z0-9_]", new) else new
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + escaped + match.group(2), text)
        if count != 1:
            print(f"rename_cells: {old} found {count} times in {netlist}", file=sys.stderr)
            return 1
        print(f"rename_cells: {old} is {new} in {netlist}")
    with open(netlist, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
