#!/usr/bin/env python3
"""Plants the mutant "FULL_UPDATE loaded at the rising hclk edge" in the routed netlist.

The mutant inverts hclk_phase in the load term of u_regs' full_update
register alone, so the register takes a CTRL write at the lclk edge that is a
rising hclk edge instead of a falling one. In the netlist the divider flop
has only QN, and buffers and inverters carry both phases to their readers.
The script finds the one pin in the register's fan-in cone that reads one of
those nets and moves it to a net of the other phase that the same gates of
u_regs already read, so that no cell is added and every cell keeps its place
and its SDF entry. Anything else in the netlist's shape stops it.
"""

import argparse
import sys
from pathlib import Path

from ring_ready_mutant import Mismatch, Netlist, token

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
REPEATERS = ("BUF", "HB", "INV")
CONE_LIMIT = 200


def driver(netlist, net):
    """The cell output on a net, or None for a port or a macro pin."""
    found = [(instance, cell, pin) for instance, cell, pin, _, _ in netlist.connections(net) if pin in OUTPUTS]
    if len(found) > 1:
        raise Mismatch(f"net {net} has {len(found)} drivers")
    return found[0] if found else None


def phase_nets(netlist, divider, clock_mux):
    """Every net that repeats the divider flop, with 1 where it carries hclk_phase."""
    cell, pins = netlist.instance(divider)
    if set(pins) != {"CLK", "D", "QN"}:
        raise Mismatch(f"{divider} is a {cell} with pins {sorted(pins)}, not a flop with QN alone")

    # QN holds the register's complement
    nets = {pins["QN"][0]: 0}
    queue = [pins["QN"][0]]
    clock_phase = set()
    while queue:
        net = queue.pop()
        for instance, load_cell, pin, _, _ in netlist.connections(net):
            if instance.startswith(clock_mux + "/"):
                clock_phase.add(nets[net])
            if pin != "A" or not load_cell.startswith(REPEATERS):
                continue
            output = netlist.instance(instance)[1]["Y"][0]
            phase = nets[net] ^ load_cell.startswith("INV")
            if nets.setdefault(output, phase) != phase:
                raise Mismatch(f"{output} carries both phases")
            queue.append(output)

    # hclk is the register itself, so the mux must see the true phase
    if clock_phase != {1}:
        raise Mismatch(f"{clock_mux} reads the divider with phases {sorted(clock_phase)}, the true phase alone expected")
    return nets


def load_cone(netlist, flop, phases):
    """Pins of the combinational cone of a flop's D that read a phase net."""
    cell, pins = netlist.instance(flop)
    if set(pins) != {"CLK", "D", "QN", "SE", "SI"}:
        raise Mismatch(f"{flop} is a {cell} with pins {sorted(pins)}, not a scan flop with QN alone")
    readers = []
    seen = set()
    queue = [pins["D"][0]]
    while queue:
        net = queue.pop()
        source = driver(netlist, net)
        if source is None or source[1].startswith(SEQUENTIAL) or source[0] in seen:
            continue
        seen.add(source[0])
        if len(seen) > CONE_LIMIT:
            raise Mismatch(f"the cone of {flop}/D has more than {CONE_LIMIT} cells")
        for pin, (input_net, _, _) in netlist.instance(source[0])[1].items():
            if pin in OUTPUTS:
                continue
            if input_net in phases:
                readers.append((source[0], source[1], pin, input_net))
            else:
                queue.append(input_net)
    return readers


def plant(args):
    netlist = Netlist(Path(args.netlist).read_text())
    phases = phase_nets(netlist, args.divider, args.clock_mux)

    # the load term's reading of hclk_phase
    readers = load_cone(netlist, args.flop, phases)
    names = sorted(f"{instance}/{pin} ({net})" for instance, _, pin, net in readers)
    if len(readers) != 1:
        raise Mismatch(f"the cone of {args.flop}/D reads the divider at {names}, one pin expected")
    reader, reader_cell, reader_pin, old_net = readers[0]
    if not reader.startswith(args.scope + "/"):
        raise Mismatch(f"{reader} reads the divider for {args.flop}, a cell in {args.scope} expected")

    # The complement is the net of the other phase that the most gates of the
    # register unit read beside old_net, and of those the one that the unit
    # reads most. The hand-over multiplexers of the register unit read the
    # hold-buffered phases, so the moved pin keeps the hold padding that the
    # router gave this path. The divider's own repeaters don't count, since
    # each of them reads one phase and drives the other.
    def scope_readers(net):
        return {instance for instance, _, pin, _, _ in netlist.connections(net)
                if instance.startswith(args.scope + "/") and pin not in OUTPUTS}
    beside = scope_readers(old_net)
    shared = {}
    for net, phase in phases.items():
        if phase != phases[old_net]:
            readers = scope_readers(net)
            shared[net] = (len(beside & readers), len(readers))
    ranked = sorted(shared.items(), key=lambda entry: (-entry[1][0], -entry[1][1]))
    if not ranked or ranked[0][1][1] == 0 or len(ranked) > 1 and ranked[1][1] == ranked[0][1]:
        raise Mismatch(f"no single net of the other phase is read in {args.scope} beside {old_net}: {ranked[:3]}")
    complement = ranked[0][0]

    # the edit
    places = [entry for entry in netlist.connections(old_net) if entry[0] == reader and entry[2] == reader_pin]
    if len(places) != 1:
        raise Mismatch(f"{reader}/{reader_pin} is {len(places)} times on {old_net}")
    _, _, _, start, end = places[0]
    written = token(complement)
    if netlist.text[end].isspace():
        written = written.rstrip()
    text = netlist.text[:start] + written + netlist.text[end:]
    print(f"{args.flop}: load term reads {'hclk_phase' if phases[old_net] else 'its complement'} "
          f"at {reader}/{reader_pin} ({reader_cell})")
    print(f"{reader}/{reader_pin}: {old_net} -> {complement} ({shared[complement][0]} gates of {args.scope} read both, "
          f"{shared[complement][1]} read {complement})")

    # the result: one changed line, the pin moved, both nets' other loads kept
    before = netlist.text.splitlines()
    after = text.splitlines()
    changed = sum(1 for old, new in zip(before, after) if old != new)
    if len(before) != len(after) or changed != 1:
        raise Mismatch(f"the edit changed {changed} lines, 1 expected")
    edited = Netlist(text)
    old_loads = {(instance, pin) for instance, _, pin, _, _ in netlist.connections(old_net)}
    new_loads = {(instance, pin) for instance, _, pin, _, _ in netlist.connections(complement)}
    if {(instance, pin) for instance, _, pin, _, _ in edited.connections(old_net)} != old_loads - {(reader, reader_pin)}:
        raise Mismatch(f"{old_net} lost other pins than {reader}/{reader_pin}")
    if {(instance, pin) for instance, _, pin, _, _ in edited.connections(complement)} != new_loads | {(reader, reader_pin)}:
        raise Mismatch(f"{complement} did not gain {reader}/{reader_pin} alone")
    if load_cone(edited, args.flop, phase_nets(edited, args.divider, args.clock_mux)) != \
            [(reader, reader_cell, reader_pin, complement)]:
        raise Mismatch(f"the cone of {args.flop}/D does not read {complement} alone after the edit")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"mutant netlist: {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flop", default="u_regs/full_update$_SDFFE_PP0P_")
    parser.add_argument("--divider", default="u_clkrst/u_div/div_q$_SDFF_PP0_", help="the flop of hclk_phase")
    parser.add_argument("--clock-mux", default="u_clkrst/u_hclk_mux", help="the instance that takes hclk from the divider")
    parser.add_argument("--scope", default="u_regs", help="instance that must hold the moved pin")
    args = parser.parse_args()
    try:
        plant(args)
    except (Mismatch, OSError) as error:
        sys.exit(f"full_update mutant: {error}")


if __name__ == "__main__":
    main()
