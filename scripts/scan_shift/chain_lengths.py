#!/usr/bin/env python3
"""Scan chain lengths of a mapped netlist, traced from scan_in[i] through the SCD pins."""

import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def net_name(text):
    return text.strip() if text else ""


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    body = text[text.index(");") + 2:]
    cells = {}
    loads = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        cell, name, pins = match.groups()
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if net and pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


def loads_through_buffers(net, cells, loads):
    found = []
    pending = [net]
    while pending:
        for name, pin in loads.get(pending.pop(), []):
            cell, connections = cells[name]
            if BUFFER.match(cell):
                pending.append(connections.get("X", ""))
            else:
                found.append((name, pin))
    return found


def reaches(net, target, cells, loads):
    pending = [net]
    while pending:
        net = pending.pop()
        if net == target:
            return True
        for name, pin in loads.get(net, []):
            cell, connections = cells[name]
            if BUFFER.match(cell):
                pending.append(connections.get("X", ""))
    return False


def main():
    cells, loads = read_netlist(sys.argv[1])
    scan_flops = {name for name, (cell, connections) in cells.items() if "SCD" in connections}
    chained = set()
    lengths = []
    for number in range(8):
        net = f"scan_in[{number}]"
        length = 0
        while True:
            following = loads_through_buffers(net, cells, loads)
            flops = [name for name, pin in following if pin == "SCD"]
            if not flops:
                gates = [name for name, pin in following
                         if cells[name][0].startswith("sg13g2_and2")
                         and reaches(cells[name][1].get("X", ""), f"scan_out[{number}]", cells, loads)]
                if not gates:
                    sys.exit(f"chain {number} breaks after {length} flops at net {net}")
                break
            if len(flops) > 1 or flops[0] in chained:
                sys.exit(f"chain {number} forks or loops at net {net}")
            chained.add(flops[0])
            length += 1
            net = cells[flops[0]][1].get("Q", "")
        lengths.append(length)
    if chained != scan_flops:
        sys.exit(f"{len(scan_flops - chained)} of {len(scan_flops)} scan flops are on no chain")
    core = lengths[:7]
    if max(core) - min(core) > 1:
        sys.exit(f"chains 0-6 are not balanced: {core}")
    print(" ".join(f"+length{number}={length}" for number, length in enumerate(lengths)))


if __name__ == "__main__":
    main()
