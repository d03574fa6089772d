#!/usr/bin/env python3
"""Broken scan chain copies"""

import argparse
import re
import sys
from pathlib import Path

from chains import NetlistError, read_chain_list


def flop_at(chains, chain, position):
    for entry in chains:
        if entry["in"] == f"scan_in[{chain}]":
            flops = [element[1] for element in entry["elements"] if element[0] == "flop"]
            if not 0 <= position < len(flops):
                raise NetlistError(f"chain {chain} has no flop at position {position}")
            return flops[position]
    raise NetlistError(f"no chain {chain}")


def scan_input_span(text, name):
    """Start and end of the net on a flop's SI pin"""
    instance = re.search(r"(?m)^\s*\S+\s+" + re.escape(name) + r"\s*\(", text)
    if instance is None:
        raise NetlistError(f"no instance {name}")
    end = text.index(";", instance.end())
    pin = re.compile(r"\.SI\(\s*([^()]*?)\s*\)").search(text, instance.end(), end)
    if pin is None:
        raise NetlistError(f"{name} has no SI pin")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with scan links broken")
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--swap", nargs=4, type=int, action="append", default=[],
                        metavar=("CHAIN", "POSITION", "OTHER_CHAIN", "OTHER_POSITION"),
                        help="swap the scan inputs of two flops")
    parser.add_argument("--cut", nargs=2, type=int, action="append", default=[], metavar=("CHAIN", "POSITION"),
                        help="leave a flop's scan input unconnected")
    parser.add_argument("--invert", nargs=2, type=int, action="append", default=[], metavar=("CHAIN", "POSITION"),
                        help="put an inverter in front of a flop's scan input")
    parser.add_argument("--use-spare", action="append", default=[], metavar="FLOP",
                        help="give a spare flip-flop's output a load, as an ECO that uses it would")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    chains = read_chain_list(arguments.chains)
    text = Path(arguments.netlist).read_text()

    # Collect every change against the original text, then apply them from the end
    edits = []
    wires = []
    cells = []
    for chain, position, other_chain, other_position in arguments.swap:
        spans = [scan_input_span(text, flop_at(chains, chain, position)),
                 scan_input_span(text, flop_at(chains, other_chain, other_position))]
        nets = [text[start:end] for start, end in spans]
        edits += [(spans[0], nets[1]), (spans[1], nets[0])]
        print(f"break_chain: swapped the scan inputs of flop {position} of chain {chain} "
              f"and flop {other_position} of chain {other_chain}")
    for chain, position in arguments.cut:
        edits.append((scan_input_span(text, flop_at(chains, chain, position)), ""))
        print(f"break_chain: chain {chain}: cut the scan input of flop {position}")
    for number, (chain, position) in enumerate(arguments.invert):
        span = scan_input_span(text, flop_at(chains, chain, position))
        net = f"scan_broken_net_{number}"
        wires.append(f" wire {net};\n")
        cells.append(f" INVx1_ASAP7_75t_R scan_broken_inverter_{number} (.A({text[span[0]:span[1]]}),\n"
                     f"    .Y({net}));\n")
        edits.append((span, net))
        print(f"break_chain: chain {chain}: put an inverter in front of flop {position}")

    for number, name in enumerate(arguments.use_spare):
        instance = re.search(r"(?m)^\s*SDF\S+\s+" + re.escape(name) + r"\s*\(", text)
        if instance is None:
            raise NetlistError(f"no spare flip-flop {name}")
        end = text.index(";", instance.end())
        net = f"scan_spare_load_net_{number}"
        pin = re.compile(r"\.QN\(\s*([^()]*?)\s*\)").search(text, instance.end(), end)
        if pin is not None and pin.group(1):
            raise NetlistError(f"{name} already drives {pin.group(1)}")
        if pin is not None:
            edits.append(((pin.start(1), pin.end(1)), net))
        else:
            edits.append(((end - 1, end - 1), f",\n    .QN({net})"))
        wires.append(f" wire {net};\n")
        cells.append(f" INVx1_ASAP7_75t_R scan_spare_load_{number} (.A({net}));\n")
        print(f"break_chain: gave spare flip-flop {name} a load")

    starts = sorted(span[0] for span, _ in edits)
    if len(set(starts)) != len(starts):
        raise NetlistError("two changes touch one pin")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    # Declare new nets ahead of their first use, and add the cells at the end
    if cells:
        last = text.rindex("endmodule")
        text = text[:last] + "".join(cells) + text[last:]
        first_wire = text.index("\n wire ") + 1
        text = text[:first_wire] + "".join(wires) + text[first_wire:]
    Path(arguments.copy).write_text(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"break_chain: {error}")
        sys.exit(2)
