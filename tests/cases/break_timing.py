#!/usr/bin/env python3
# Broken copies of a timing view

import argparse
import os
import re
import sys


def closing(text, start):
    """Index just past the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("break_timing: unbalanced braces")


def change_tables(text, pin, timing_types, tables, change):
    """Apply change to every value of the named tables in the pin's timing groups of the given types."""
    match = re.search(r'^\s*pin\("%s"\) \{' % re.escape(pin), text, re.M)
    if not match:
        sys.exit("break_timing: the view has no pin %s" % pin)
    pin_start = match.end() - 1
    pin_end = closing(text, pin_start)
    body = text[pin_start:pin_end]

    def change_values(quoted):
        return '"%s"' % ",".join("%.2f" % change(float(value)) for value in quoted.group(1).split(","))

    pieces = []
    position = 0
    count = 0
    for group in re.finditer(r"timing\(\) \{", body):
        group_end = closing(body, group.end() - 1)
        kind = re.search(r"timing_type : (\w+);", body[group.start():group_end])
        if not kind or kind.group(1) not in timing_types:
            continue
        for table in re.finditer(r"(%s)\(\w*\) \{" % "|".join(tables), body[group.start():group_end]):
            table_start = group.start() + table.end() - 1
            table_end = closing(body, table_start)
            pieces.append(body[position:table_start])
            pieces.append(re.sub(r'"([-0-9.,]+)"', change_values, body[table_start:table_end]))
            position = table_end
            count += 1
    if count == 0:
        sys.exit("break_timing: pin %s has no %s tables of type %s" % (pin, "/".join(tables), "/".join(timing_types)))
    pieces.append(body[position:])
    print("break_timing: changed %d tables of %s" % (count, pin))
    return text[:pin_start] + "".join(pieces) + text[pin_end:]


def main(arguments):
    parser = argparse.ArgumentParser(prog="break_timing.py")
    parser.add_argument("lib")
    parser.add_argument("out")
    parser.add_argument("--hold", nargs=2, metavar=("PIN", "PS"), help="add to the hold time of an input")
    parser.add_argument("--scale", nargs=2, metavar=("PIN", "FACTOR"), help="scale the delays to an output")
    options = parser.parse_args(arguments)
    with open(options.lib) as handle:
        text = handle.read()
    if options.hold:
        pin, added = options.hold[0], float(options.hold[1])
        text = change_tables(text, pin, ("hold_rising", "hold_falling"), ("rise_constraint", "fall_constraint"),
                             lambda value: value + added)
    if options.scale:
        pin, factor = options.scale[0], float(options.scale[1])
        text = change_tables(text, pin, ("rising_edge", "falling_edge"), ("cell_rise", "cell_fall"),
                             lambda value: value * factor)
    header = "/* Broken copy of %s, written by tests/cases/break_timing.py %s */\n" % (
        os.path.basename(options.lib), " ".join(arguments[2:]))
    with open(options.out, "w") as handle:
        handle.write(header + text)
    print("break_timing: wrote %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
