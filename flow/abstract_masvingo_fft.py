#!/usr/bin/env python3
# Engine abstract for the top

import argparse
import re
import sys

# The drop analysis at the top loads a partition's supply current at the
# middle of each supply port. The engine's ports are single-track M6 straps
# that run its whole width, so its current would arrive at one point of each
# strap, far from the top's vias. Each supply port is therefore cut into
# pieces as long as the top's M7 strap pitch, which spreads the current over
# the straps as the engine's own grid does. The shapes stay the same.
PORT = re.compile(r"(?P<indent>[ \t]*)PORT\s*\n\s*LAYER\s+(?P<layer>\S+)\s*;\s*\n\s*RECT\s+(?P<rect>[-0-9. ]+?)\s*;\s*\n\s*END\s*\n")


def split_pin(text, piece):
    count = 0

    def pieces(match):
        nonlocal count
        x0, y0, x1, y1 = (float(value) for value in match.group("rect").split())
        indent = match.group("indent")
        horizontal = (x1 - x0) >= (y1 - y0)
        start, stop = (x0, x1) if horizontal else (y0, y1)
        out = []
        position = start
        while position < stop - 1e-9:
            end = min(position + piece, stop)
            box = (position, y0, end, y1) if horizontal else (x0, position, x1, end)
            out.append("%sPORT\n%s  LAYER %s ;\n%s    RECT  %.3f %.3f %.3f %.3f ;\n%sEND\n" % (
                indent, indent, match.group("layer"), indent, *box, indent))
            position = end
            count += 1
        return "".join(out)

    return PORT.sub(pieces, text), count


def main(arguments):
    parser = argparse.ArgumentParser(prog="abstract_masvingo_fft.py")
    parser.add_argument("source", metavar="LEF")
    parser.add_argument("target", metavar="OUT")
    parser.add_argument("--piece", type=float, required=True, help="length of a supply port piece in um")
    parser.add_argument("--pins", nargs="+", default=["VDD", "VSS"])
    options = parser.parse_args(arguments)
    if options.piece <= 0:
        sys.exit("abstract: FAIL the piece length must be positive")
    with open(options.source) as handle:
        text = handle.read()

    for pin in options.pins:
        block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (pin, pin), text, re.S | re.M)
        if not block:
            sys.exit("abstract: FAIL %s has no pin %s" % (options.source, pin))
        before = len(PORT.findall(block.group(0)))
        if before == 0 or block.group(0).count("PORT") != before:
            sys.exit("abstract: FAIL pin %s of %s has ports that are not single rectangles" % (pin, options.source))
        new_block, after = split_pin(block.group(0), options.piece)
        text = text[:block.start()] + new_block + text[block.end():]
        print("abstract: %s, %d ports cut into %d pieces of up to %.3f um" % (pin, before, after, options.piece))

    with open(options.target, "w") as handle:
        handle.write(text)
    print("abstract: wrote %s" % options.target)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
