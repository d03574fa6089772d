#!/usr/bin/env python3
# Hand-off abstract of the top

import argparse
import re
import sys

import klayout.db as db

# The router's abstract blocks each layer in use over the whole die. The
# node routes on every fourth M7 track over the top and on every fourth M6
# track over each partition, so those tracks are opened in the blockage,
# each with the layer's spacing on both sides of a minimum-width wire.
RESERVED_EVERY = 4


def fail(message):
    print("views: FAIL %s" % message, file=sys.stderr)
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail("%s has no UNITS or two-point DIEAREA" % path)
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks[(layer, axis)] = (int(start), int(count), int(step))
    components = re.findall(r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
    return int(units.group(1)), tuple(int(value) for value in die.groups()), tracks, components


def reserved(tracks, layer, axis):
    if (layer, axis) not in tracks:
        fail("no %s tracks along %s" % (layer, axis))
    start, count, step = tracks[(layer, axis)]
    return [start + index * step for index in range(0, count, RESERVED_EVERY)]


def main(arguments):
    parser = argparse.ArgumentParser(prog="views_top.py")
    parser.add_argument("lef", help="abstract of the top as the router wrote it")
    parser.add_argument("out", help="abstract with the reserved tracks open")
    parser.add_argument("top_def", help="routed layout of the top")
    parser.add_argument("block_def", help="routed layout of the partition")
    parser.add_argument("--block", default="fft_engine")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--block-layer", default="M6")
    parser.add_argument("--width", type=float, default=0.032, help="wire width on the reserved tracks, um")
    parser.add_argument("--spacing", type=float, default=0.032, help="spacing kept on each side, um")
    options = parser.parse_args(arguments)

    dbu, die, top_tracks, components = read_def(options.top_def)
    block_dbu, block_die, block_tracks, _ = read_def(options.block_def)
    if block_dbu != dbu:
        fail("the two layouts have different units")
    half = int(round((options.width / 2 + options.spacing) * dbu))
    die_box = db.Box(*die)

    # Open the top's reserved tracks across the die. M7 runs north to south,
    # so its tracks are counted along x.
    top_open = db.Region()
    for center in reserved(top_tracks, options.top_layer, "X"):
        top_open.insert(db.Box(center - half, die[1], center + half, die[3]))

    # Open each partition's reserved tracks across its own outline
    block_width = block_die[2] - block_die[0]
    block_height = block_die[3] - block_die[1]
    block_open = db.Region()
    copies = 0
    for name, master, x, y, orient in components:
        if master != options.block:
            continue
        copies += 1
        x, y = int(x), int(y)
        flip_y = orient in ("S", "FS")
        for local in reserved(block_tracks, options.block_layer, "Y"):
            center = y + (block_height - local if flip_y else local)
            block_open.insert(db.Box(x, center - half, x + block_width, center + half))
    if copies == 0:
        fail("%s places no %s" % (options.top_def, options.block))

    blockages = {
        options.top_layer: (db.Region(die_box) - top_open).merged(),
        options.block_layer: (db.Region(die_box) - block_open).merged(),
    }

    with open(options.lef) as handle:
        text = handle.read()
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obs:
        fail("%s has no OBS section" % options.lef)
    body = obs.group(1)
    for layer, region in blockages.items():
        pattern = re.compile(r"^    LAYER %s ;\n(?:^     RECT .*\n)+" % layer, re.M)
        if not pattern.search(body):
            fail("%s blocks no %s over the die" % (options.lef, layer))
        lines = ["    LAYER %s ;\n" % layer]
        for piece in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            if not piece.is_box():
                fail("the %s blockage does not break into rectangles" % layer)
            bbox = piece.bbox()
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;\n" % (bbox.left / dbu, bbox.bottom / dbu, bbox.right / dbu, bbox.top / dbu))
        body = pattern.sub("".join(lines), body, count=1)
        print("views: %s blockage with %d openings, %d rectangles" % (
            layer, (top_open if layer == options.top_layer else block_open).count(), len(lines) - 1))
    text = text[:obs.start(1)] + body + text[obs.end(1):]
    with open(options.out, "w") as handle:
        handle.write(text)
    print("views: wrote %s, %d copies of %s opened on %s" % (options.out, copies, options.block, options.block_layer))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
