#!/usr/bin/env python3
# Broken copies of the hand-off abstract

import argparse
import re
import sys


def block_layer(text, layer):
    """Cover the whole outline on one layer, as an abstract that forgot the reserved tracks would."""
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    obs = re.search(r"^  OBS\n", text, re.M)
    if not size or not obs:
        sys.exit("break_abstract: the abstract has no SIZE or OBS")
    lines = "    LAYER %s ;\n     RECT  0 0 %s %s ;\n" % (layer, size.group(1), size.group(2))
    return text[:obs.end()] + lines + text[obs.end():]


def move_pin(text, pin):
    """Move a north-edge pin to the south edge, keeping its shape."""
    block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.S | re.M)
    if not block:
        sys.exit("break_abstract: the abstract has no pin %s" % pin)

    def to_south(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return "RECT  %.3f %.3f %.3f %.3f ;" % (x0, 0.0, x1, y1 - y0)

    moved = re.sub(r"RECT\s+([-0-9. ]+?)\s*;", to_south, block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def drop_rule_width(text):
    """Give the obstructions their own width again, as an abstract without the narrow rule would."""
    text, count = re.subn(r"^(    LAYER \S+) DESIGNRULEWIDTH \S+ ;", r"\1 ;", text, flags=re.M)
    if count == 0:
        sys.exit("break_abstract: the abstract has no DESIGNRULEWIDTH")
    return text


def main(arguments):
    parser = argparse.ArgumentParser(prog="break_abstract.py")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--block", metavar="LAYER", help="block a layer over the whole outline")
    parser.add_argument("--move-pin", metavar="PIN", help="move a pin from the north to the south edge")
    parser.add_argument("--wide", action="store_true", help="drop the narrow rule width of the obstructions")
    options = parser.parse_args(arguments)
    with open(options.lef) as handle:
        text = handle.read()
    if options.block:
        text = block_layer(text, options.block)
    if options.move_pin:
        text = move_pin(text, options.move_pin)
    if options.wide:
        text = drop_rule_width(text)
    with open(options.out, "w") as handle:
        handle.write(text)
    print("break_abstract: wrote %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
