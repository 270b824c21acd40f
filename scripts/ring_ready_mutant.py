#!/usr/bin/env python3
"""Plants the mutant "ring_ready inverted" in the routed netlist.

The mutant inverts the output of u_stagectl's ring_ready register at each of
its two readers: the gearbox's rd_run set term and the register's own hold
path. In the netlist the register is a scan flop with only a QN pin, followed
by an inverter whose output is ring_ready. The hold path may reach D through
hold buffers, which are passed. The edit moves both readers from the
inverter's output to QN and changes nothing else, so every cell keeps its
place and its SDF entry. The scan input that reads QN is not a reader in the
RTL and stays where it is, and so does a buffer or inverter that the timing
repair put between ring_ready and a scan input alone.
"""

import argparse
import re
import sys
from pathlib import Path

HEAD = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
OPEN_PIN = re.compile(r"\.(\w+)\(\s*$")
BOUNDARY = "(){},; \t\n"


class Mismatch(Exception):
    pass


def token(name):
    """A net or instance as the netlist writes it."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def plain(written):
    return written.strip().lstrip("\\")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.starts = [0] + [match.end() for match in re.finditer(";", text)]

    def statement(self, position):
        """Start and end of the statement around a position."""
        index = 0
        low, high = 0, len(self.starts) - 1
        while low <= high:
            middle = (low + high) // 2
            if self.starts[middle] <= position:
                index, low = middle, middle + 1
            else:
                high = middle - 1
        start = self.starts[index]
        end = self.text.find(";", position)
        return start, end

    def instance(self, name):
        """Cell type and pin connections, as {pin: (net, start, end)}."""
        written = token(name)
        hits = [match.start() for match in re.finditer(re.escape(written.rstrip()) + r"(?=\s)", self.text)]
        found = []
        for hit in hits:
            start, end = self.statement(hit)
            head = HEAD.match(self.text, start)
            if head and plain(head.group(2)) == name and head.start(2) == hit:
                found.append((head, end))
        if len(found) != 1:
            raise Mismatch(f"instance {name}: {len(found)} found, 1 expected")
        head, end = found[0]
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s,]+)\s*\)", self.text[head.end():end]):
            pins[pin.group(1)] = (plain(pin.group(2)), head.end() + pin.start(2), head.end() + pin.end(2))
        return head.group(1), pins

    def connections(self, net):
        """Every pin on a net as (instance, cell, pin, start, end). Anything else fails."""
        written = token(net).rstrip()
        pins = []
        for match in re.finditer(re.escape(written), self.text):
            start, end = match.start(), match.end()
            after = self.text[end] if end < len(self.text) else "\n"
            before = self.text[start - 1] if start else "\n"
            if before not in BOUNDARY or after not in BOUNDARY:
                continue
            if written.startswith("\\") and not after.isspace():
                continue
            statement, stop = self.statement(start)
            head = HEAD.match(self.text, statement)
            if head is None:
                words = self.text[statement:start].split()
                if words and words[0] in ("wire", "input", "output"):
                    continue
                raise Mismatch(f"net {net} in a statement that is no instance: {self.text[statement:stop].strip()[:80]}")
            if head.group(1) in ("wire", "input", "output", "module"):
                continue
            pin = OPEN_PIN.search(self.text, head.end(), start)
            close = re.match(r"\s*\)", self.text[end:])
            if pin is None or pin.end() != start or close is None:
                raise Mismatch(f"net {net} on {plain(head.group(2))} in a bus or expression, not on a pin of its own")
            pins.append((plain(head.group(2)), head.group(1), pin.group(1), start, end))
        return pins


def scan_only(netlist, entry):
    """A scan input on the net, or a buffer or inverter whose loads are all
    scan inputs, through further buffers and inverters. The timing repair may
    drive a chain's next scan input through such a cell, and it reads no
    data in the RTL."""
    instance, cell, pin = entry[0], entry[1], entry[2]
    if pin == "SI":
        return True
    if not cell.startswith(("BUF", "INV", "HB")) or pin != "A":
        return False
    output = netlist.instance(instance)[1].get("Y")
    if output is None:
        return False
    loads = [load for load in netlist.connections(output[0]) if load[0] != instance]
    return bool(loads) and all(scan_only(netlist, load) for load in loads)


def plant(args):
    netlist = Netlist(Path(args.netlist).read_text())
    flop = args.flop
    cell, pins = netlist.instance(flop)
    if set(pins) != {"CLK", "D", "QN", "SE", "SI"}:
        raise Mismatch(f"{flop} is a {cell} with pins {sorted(pins)}, not a scan flop with QN alone")
    complement = pins["QN"][0]
    data = pins["D"][0]

    # QN: the inverter to ring_ready, and scan inputs
    inverters = []
    for instance, load_cell, pin, _, _ in netlist.connections(complement):
        if instance == flop and pin == "QN":
            continue
        if load_cell.startswith("INV") and pin == "A":
            inverters.append(instance)
        elif pin != "SI":
            raise Mismatch(f"{complement} from {flop}/QN also feeds {instance}/{pin}, a reader of the complement")
    if len(inverters) != 1:
        raise Mismatch(f"{complement} feeds {len(inverters)} inverters, 1 expected")
    inverter = inverters[0]
    true_net = netlist.instance(inverter)[1]["Y"][0]

    # ring_ready: the flop's own D logic, behind any hold buffers, and the reader in --reader-scope
    load, net = flop, data
    while True:
        drivers = [(instance, cell) for instance, cell, _, _, _ in netlist.connections(net) if instance != load]
        if len(drivers) != 1:
            raise Mismatch(f"{load}'s input {net} is on {len(drivers)} other pins, its driver alone expected")
        if not drivers[0][1].startswith(("BUF", "HB")):
            break
        load = drivers[0][0]
        net = netlist.instance(load)[1]["A"][0]
    hold_cell = drivers[0][0]
    readers = [entry for entry in netlist.connections(true_net)
               if entry[0] != inverter and not scan_only(netlist, entry)]
    names = sorted(f"{instance}/{pin}" for instance, _, pin, _, _ in readers)
    inside = [entry for entry in readers if entry[0] == hold_cell]
    outside = [entry for entry in readers if entry[0].startswith(args.reader_scope + "/")]
    if len(readers) != 2 or len(inside) != 1 or len(outside) != 1:
        raise Mismatch(f"{inverter}/Y ({true_net}) is read by {names}, expected {hold_cell} and one pin in {args.reader_scope}")

    # move both readers to QN, from the end of the text so that offsets hold
    text = netlist.text
    for instance, load_cell, pin, start, end in sorted(readers, key=lambda entry: -entry[3]):
        text = text[:start] + token(complement) + text[end:]
        print(f"{instance}/{pin} ({load_cell}): {true_net} -> {complement} ({flop}/QN)")

    # the result: two changed lines, both readers on QN, the inverter unloaded
    before = netlist.text.splitlines()
    after = text.splitlines()
    changed = sum(1 for old, new in zip(before, after) if old != new)
    if len(before) != len(after) or changed != 2:
        raise Mismatch(f"the edit changed {changed} lines, 2 expected")
    edited = Netlist(text)
    moved = {(instance, pin) for instance, _, pin, _, _ in edited.connections(complement)}
    if not all((instance, pin) in moved for instance, _, pin, _, _ in readers):
        raise Mismatch("a reader is not on QN after the edit")
    left = [entry for entry in edited.connections(true_net)
            if entry[0] != inverter and not scan_only(edited, entry)]
    if left:
        raise Mismatch(f"{true_net} still has data loads after the edit: {left}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"mutant netlist: {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flop", default="u_stagectl/ring_ready$_SDFFE_PP0P_")
    parser.add_argument("--reader-scope", default="u_gearbox", help="instance of the other reader")
    args = parser.parse_args()
    try:
        plant(args)
    except (Mismatch, OSError) as error:
        sys.exit(f"ring_ready mutant: {error}")


if __name__ == "__main__":
    main()
