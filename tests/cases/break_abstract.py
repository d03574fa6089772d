#!/usr/bin/env python3
# Broken copies of the hand-off abstract

import argparse
import os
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


def close_tracks(text, layer, within=None):
    """Join the narrow obstructions of a layer across the reserved tracks between them, as an abstract written
    before the tracks were reserved would have them, over the whole block or only within a box."""
    section = re.search(r"^    LAYER %s DESIGNRULEWIDTH \S+ ;\n((?:\s+RECT .*\n)+)" % re.escape(layer), text, re.M)
    if not section:
        sys.exit("break_abstract: the abstract has no narrow %s obstructions" % layer)
    rows = {}
    kept = ""
    for line in section.group(1).splitlines():
        x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
        if within and not (x0 >= within[0] and y0 >= within[1] and x1 <= within[2] and y1 <= within[3]):
            kept += line + "\n"
            continue
        rows.setdefault((x0, x1), []).append((y0, y1))

    # Join the bars of each column whose gap is no wider than one track slot,
    # and reach over the slot beyond either end
    slot = 0.1
    joined = []
    for (x0, x1), bars in sorted(rows.items()):
        bars.sort()
        low, high = bars[0]
        for y0, y1 in bars[1:]:
            if y0 - high > slot:
                joined.append((x0, max(0.0, low - slot), x1, high + slot))
                low = y0
            high = max(high, y1)
        joined.append((x0, max(0.0, low - slot), x1, high + slot))
    lines = kept + "".join("     RECT  %.3f %.3f %.3f %.3f ;\n" % box for box in joined)
    print("break_abstract: %d %s bars joined into %d" % (sum(len(bars) for bars in rows.values()), layer, len(joined)))
    return text[:section.start(1)] + lines + text[section.end(1):]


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
    parser.add_argument("--close", metavar="LAYER", help="close the reserved tracks between a layer's narrow obstructions")
    parser.add_argument("--within", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="close them only within this box, in um")
    options = parser.parse_args(arguments)
    with open(options.lef) as handle:
        text = handle.read()
    if options.block:
        text = block_layer(text, options.block)
    if options.move_pin:
        text = move_pin(text, options.move_pin)
    if options.close:
        text = close_tracks(text, options.close, options.within)
    if options.wide:
        text = drop_rule_width(text)
    header = "# Broken copy of %s, written by tests/cases/break_abstract.py %s\n" % (
        os.path.basename(options.lef), " ".join(arguments[2:]))
    with open(options.out, "w") as handle:
        handle.write(header + text)
    print("break_abstract: wrote %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
