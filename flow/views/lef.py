#!/usr/bin/env python3
# Hand-off abstract of the top

import argparse
import fnmatch
import re
import sys

import klayout.db as db

# The router's abstract blocks each layer in use over the whole die. The
# node routes on every fourth M7 track over the top and on every fourth M6
# track over each partition, so those tracks are opened in the blockage,
# each with the layer's spacing on both sides of a minimum-width wire.
RESERVED_EVERY = 4

HEADER = """# {top} abstract for the node
# Written by make top-views with flow/views/top.tcl and flow/views/lef.py
# from the routed layout. Obstructions cover M1 to M7 but for the reserved
# tracks, and M8 where the supply mesh runs. VDD and VSS are the M9 straps.
"""


def fail(message):
    print("views: FAIL %s" % message)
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
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    stripes = {}
    widths = {}
    for layer, width in re.findall(r"^\s+\+ LAYER (\S+) WIDTH (\d+)", text, re.M):
        widths.setdefault(layer, set()).add(int(width))
    if special:
        for net in re.split(r"^    - ", special.group(1), flags=re.M)[1:]:
            name = net.split()[0]
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", net):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = int(width) // 2
                widths.setdefault(layer, set()).add(int(width))
                x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                if x0 == x1:
                    box = db.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                elif y0 == y1:
                    box = db.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    fail("%s has a diagonal %s stripe on %s" % (path, layer, name))
                stripes.setdefault((name, layer), db.Region()).insert(box)
    return int(units.group(1)), tuple(int(value) for value in die.groups()), tracks, components, stripes, widths


def reserved(tracks, layer, axis):
    if (layer, axis) not in tracks:
        fail("no %s tracks along %s" % (layer, axis))
    start, count, step = tracks[(layer, axis)]
    return [start + index * step for index in range(0, count, RESERVED_EVERY)]


def read_pins(text, dbu):
    """Shapes of each pin, by layer, in database units."""
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        layer = None
        shapes = pins.setdefault(name, {})
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (int(round(float(value) * dbu)) for value in words[1:5])
                shapes.setdefault(layer, db.Region()).insert(db.Box(x0, y0, x1, y1))
    return pins


def rectangles(region):
    pieces = []
    for piece in region.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        if not piece.is_box():
            fail("a blockage does not break into rectangles")
        pieces.append(piece.bbox())
    return sorted(pieces, key=lambda box: (box.bottom, box.left))


def main(arguments):
    parser = argparse.ArgumentParser(prog="lef.py")
    parser.add_argument("lef", help="abstract of the top as the router wrote it")
    parser.add_argument("out", help="hand-off abstract")
    parser.add_argument("top_def", help="routed layout of the top")
    parser.add_argument("block_def", help="routed layout of the partition")
    parser.add_argument("--block", default="fft_engine")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--block-layer", default="M6")
    parser.add_argument("--mesh-layer", default="M8")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--north", nargs="+", default=["net_*", "clk_core"], help="pins on the north edge")
    parser.add_argument("--west", nargs="+", default=["grid_*", "clk_grid"], help="pins on the west edge")
    parser.add_argument("--width", type=float, default=0.032, help="wire width on the reserved tracks, um")
    parser.add_argument("--spacing", type=float, default=0.032, help="spacing kept on each side, um")
    options = parser.parse_args(arguments)

    dbu, die, top_tracks, components, stripes, top_widths = read_def(options.top_def)
    block_dbu, block_die, block_tracks, _, _, block_widths = read_def(options.block_def)
    if block_dbu != dbu:
        fail("the two layouts have different units")
    wire = int(round(options.width * dbu))
    half = wire // 2 + int(round(options.spacing * dbu))

    # The router keeps a wide shape's spacing from a wide obstruction, which
    # leaves no room on a reserved track. The obstructions around the tracks
    # are therefore given the width of a single-track wire, which must then be
    # the widest supply strap and wire rule of that layer in the level.
    for level, widths, layer in ((options.top_def, top_widths, options.top_layer),
                                 (options.block_def, block_widths, options.block_layer)):
        if layer not in widths:
            fail("%s gives no width of a %s shape" % (level, layer))
        widest = max(widths[layer])
        if widest > wire:
            fail("%s has %s shapes %.3f um wide, wider than the reserved tracks allow" % (level, layer, widest / dbu))
    die_box = db.Box(*die)

    with open(options.lef) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n.*?^  SIZE (\S+) BY (\S+) ;", text, re.S | re.M)
    if not macro:
        fail("%s has no MACRO with a SIZE" % options.lef)
    width, height = (int(round(float(value) * dbu)) for value in macro.group(2, 3))
    if (0, 0, width, height) != die:
        fail("the abstract's outline %s x %s is not the die of %s" % (macro.group(2), macro.group(3), options.top_def))

    # Check that each pin of the node's links lies on its own edge
    pins = read_pins(text, dbu)
    for edge, patterns in (("north", options.north), ("west", options.west)):
        names = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not names:
            fail("no pin matches %s" % " ".join(patterns))
        for name in names:
            for layer, region in pins[name].items():
                for box in region.each():
                    box = box.bbox()
                    on_edge = box.top == height if edge == "north" else box.left == 0
                    if not on_edge:
                        fail("pin %s has a %s shape at (%.3f %.3f), off the %s edge" % (
                            name, layer, box.left / dbu, box.bottom / dbu, edge))
        print("views: %d pins on the %s edge" % (len(names), edge))

    # Check that the supply pins are the straps of the top supply layer
    for net in options.supplies:
        drawn = stripes.get((net, options.supply_layer), db.Region())
        pinned = pins.get(net, {}).get(options.supply_layer, db.Region())
        if drawn.is_empty() or not (drawn ^ pinned).is_empty():
            fail("the %s pin of %s is not its %s straps in %s" % (net, options.lef, options.supply_layer, options.top_def))
        print("views: %s pin on %d %s straps" % (net, drawn.merged().count(), options.supply_layer))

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

    # Block the mesh layer where its straps run, and leave the supply layer
    # to the pins
    mesh = db.Region()
    for net in options.supplies:
        mesh += stripes.get((net, options.mesh_layer), db.Region())
    if mesh.is_empty():
        fail("%s has no %s straps" % (options.top_def, options.mesh_layer))
    partitions = db.Region()
    for name, master, x, y, orient in components:
        if master == options.block:
            partitions.insert(db.Box(int(x), int(y), int(x) + block_width, int(y) + block_height))
    block_blocked = db.Region(die_box) - block_open
    narrow = "DESIGNRULEWIDTH %.3f " % options.width
    blockages = {
        options.top_layer: [(narrow, db.Region(die_box) - top_open)],
        options.block_layer: [(narrow, block_blocked & partitions), ("", block_blocked - partitions)],
        options.mesh_layer: [("", mesh)],
        options.supply_layer: [],
    }

    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obs:
        fail("%s has no OBS section" % options.lef)
    body = obs.group(1)
    for layer, groups in blockages.items():
        pattern = re.compile(r"^    LAYER %s ;\n(?:^     RECT .*\n)+" % layer, re.M)
        if not pattern.search(body):
            fail("%s blocks no %s over the die" % (options.lef, layer))
        lines = []
        for rule, region in groups:
            boxes = rectangles(region)
            if boxes:
                lines.append("    LAYER %s %s;\n" % (layer, rule))
            for box in boxes:
                lines.append("     RECT  %.3f %.3f %.3f %.3f ;\n" % (
                    box.left / dbu, box.bottom / dbu, box.right / dbu, box.top / dbu))
        body = pattern.sub(lambda match: "".join(lines), body, count=1)
        print("views: %s blocked by %d rectangles" % (layer, sum(line.startswith("     RECT") for line in lines)))
    print("views: %d %s tracks open over the top, %d %s tracks over %d copies of %s" % (
        top_open.count(), options.top_layer, block_open.count(), options.block_layer, copies, options.block))

    # Replace the writer's comments with this header
    text = text[:obs.start(1)] + body + text[obs.end(1):]
    text = "".join(line for line in text.splitlines(True) if not line.startswith("#"))
    with open(options.out, "w") as handle:
        handle.write(HEADER.format(top=macro.group(1)) + text)
    print("views: wrote %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
