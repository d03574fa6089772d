#!/usr/bin/env python3
# Supply feed points of the top

import argparse
import re
import sys

# Bump pads of the node above the block: a square grid, VDD and VSS
# alternating like a checkerboard, each pad landing on the M9 straps of its
# own net that lie under it, at three points along each strap.
PITCH = 25.0
PAD = 12.0
FIRST = 12.5
POINTS_ALONG = (-4.0, 0.0, 4.0)


def read_straps(path, layer):
    """M9 stripe centres of each supply net, as (x, low y, high y) in microns, from a DEF."""
    straps = {"VDD": [], "VSS": []}
    dbu = None
    net = None
    in_special = False
    width_pattern = re.compile(r"(?:NEW\s+)?%s\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)" % layer)
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = width_pattern.search(line)
                if match and net in straps:
                    x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
                    if x1 != x2:
                        sys.exit("bumps: FAIL %s stripe of %s runs across, not along y" % (layer, net))
                    straps[net].append((x1 / dbu, min(y1, y2) / dbu, max(y1, y2) / dbu))
    if dbu is None:
        sys.exit("bumps: FAIL %s has no UNITS line" % path)
    for net, found in straps.items():
        if not found:
            sys.exit("bumps: FAIL no %s stripes of %s in %s" % (layer, net, path))
    return straps


def die_size(path):
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not corners:
        sys.exit("bumps: FAIL %s has no two-point DIEAREA" % path)
    x1, y1, x2, y2 = (int(value) / dbu for value in corners.groups())
    return x2 - x1, y2 - y1


def main(arguments):
    parser = argparse.ArgumentParser(prog="bumps_masvingo_fft.py")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--layer", default="M9")
    options = parser.parse_args(arguments)
    straps = read_straps(options.def_path, options.layer)
    width, height = die_size(options.def_path)

    sources = {"VDD": [], "VSS": []}
    pads = {"VDD": 0, "VSS": 0}
    column = 0
    x = FIRST
    while x <= width - FIRST + 1e-6:
        row = 0
        y = FIRST
        while y <= height - FIRST + 1e-6:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [strap for strap in straps[net] if abs(strap[0] - x) <= PAD / 2 and strap[1] <= y <= strap[2]]
            if not under:
                sys.exit("bumps: FAIL the %s pad at %.1f %.1f covers no %s strap" % (net, x, y, options.layer))
            pads[net] += 1
            for strap in under:
                for offset in POINTS_ALONG:
                    sources[net].append((strap[0], round(y + offset, 3)))
            y += PITCH
            row += 1
        x += PITCH
        column += 1

    print("# %d VDD and %d VSS pads of %.0f um on a %.0f um grid" % (pads["VDD"], pads["VSS"], PAD, PITCH),
          file=sys.stderr)
    for net in ("VDD", "VSS"):
        points = ", ".join('["%s", %.3f, %.3f]' % (options.layer, px, py) for px, py in sources[net])
        print("sources.%s = [%s]" % (net, points))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
