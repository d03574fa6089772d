#!/usr/bin/env python3
"""Cells that a change adds to the input cones of some registers, in a unit
synthesized from the released and from the patched RTL: those of the cones
that the change's new inputs reach.

usage: cell_delta.py RELEASED.v PATCHED.v --inputs PORT_PATTERN... --registers REGISTER_PATTERN...
"""

import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def read_netlist(path):
    """Each cell's type, and its pins with their nets."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name.lstrip("\\")] = (kind, {pin: net.strip() for pin, net in pins.items()})
    if not cells:
        sys.exit(f"cell_delta: no cells in {path}")
    return cells


def cone(cells, patterns):
    """Combinational cells that feed the D pins of the matching registers."""
    driver = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    registers = [name for name in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if not registers:
        sys.exit(f"cell_delta: no register matches {' '.join(patterns)}")
    seen = set()
    nets = [cells[name][1]["D"] for name in registers]
    while nets:
        cell = driver.get(nets.pop())
        if cell is None or cell in seen:
            continue
        kind, pins = cells[cell]
        if re.match(r"^S?DF|^ICG", kind):
            continue
        seen.add(cell)
        nets.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return registers, seen


def reached(cells, ports):
    """Cells that the matching ports reach through logic."""
    loads = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(name)
    nets = [net for net in loads if any(fnmatch.fnmatchcase(net, port) for port in ports)]
    if not nets:
        sys.exit(f"cell_delta: no net matches {' '.join(ports)}")
    seen = set()
    while nets:
        for cell in loads.get(nets.pop(), []):
            kind, pins = cells[cell]
            if cell in seen or re.match(r"^S?DF|^ICG", kind):
                continue
            seen.add(cell)
            nets.extend(net for pin, net in pins.items() if pin in OUTPUT_PINS)
    return seen


def main():
    arguments = sys.argv[1:]
    if "--inputs" not in arguments or "--registers" not in arguments:
        sys.exit(__doc__)
    released_path, patched_path = arguments[:2]
    ports = arguments[arguments.index("--inputs") + 1:arguments.index("--registers")]
    patterns = arguments[arguments.index("--registers") + 1:]
    counts = {}
    for label, path in (("released", released_path), ("patched", patched_path)):
        cells = read_netlist(path)
        registers, cone_cells = cone(cells, patterns)
        added = cone_cells & reached(cells, ports)
        counts[label] = len(added)
        print(f"cell_delta: {label}: {len(cone_cells)} cells feed {len(registers)} registers, "
              f"{len(added)} of them reached from {' '.join(ports)}")
    print(f"cell_delta: difference {counts['patched'] - counts['released']} cells")


main()
