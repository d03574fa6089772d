#!/usr/bin/env python3
# Hand-off GDS of the top

import argparse
import sys

import klayout.db as db


def fail(message):
    print("views: FAIL %s" % message)
    sys.exit(1)


def own_shapes(layout, cell):
    """Shape count of a cell by layer, without its children."""
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def main(arguments):
    parser = argparse.ArgumentParser(prog="gds.py")
    parser.add_argument("top_gds", help="merged layout of the top")
    parser.add_argument("block_gds", help="layout of the partition")
    parser.add_argument("out", help="hand-off GDS")
    parser.add_argument("--top", default="masvingo_fft")
    parser.add_argument("--block", default="fft_engine")
    parser.add_argument("--black-box", action="append", default=["fakeram_256x64"],
                        help="a cell that the kit ships without a layout")
    options = parser.parse_args(arguments)

    layout = db.Layout()
    layout.read(options.top_gds)
    top = layout.cell(options.top)
    if top is None:
        fail("%s has no cell %s" % (options.top_gds, options.top))
    block = layout.cell(options.block)
    if block is None or block.cell_index() not in top.called_cells():
        fail("%s places no %s" % (options.top_gds, options.block))

    # Check that the partition is its own layout, not an empty abstract
    reference = db.Layout()
    reference.read(options.block_gds)
    reference_block = reference.cell(options.block)
    if reference_block is None:
        fail("%s has no cell %s" % (options.block_gds, options.block))
    if block.dbbox() != reference_block.dbbox() or own_shapes(layout, block) != own_shapes(reference, reference_block):
        fail("%s in %s differs from %s" % (options.block, options.top_gds, options.block_gds))
    print("views: %s holds %s with its %d shapes and %d child cells" % (
        options.top_gds, options.block, sum(own_shapes(layout, block).values()), block.child_cells()))

    # Every placed cell has a layout, but for the kit's black boxes
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    missing = [name for name in empty if name not in options.black_box]
    if missing:
        fail("%d cells have no layout: %s" % (len(missing), ", ".join(missing[:10])))
    if empty:
        print("views: left as black boxes: %s" % ", ".join(empty))

    # Drop the second copy of a cell's shapes. The merge read the kit's cells
    # once for the top and once more inside the partition's GDS.
    dropped = 0
    doubled = 0
    for cell in layout.each_cell():
        if cell.cell_index() in (top.cell_index(), block.cell_index()):
            continue
        found = False
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            seen = set()
            copies = []
            for shape in shapes.each():
                key = str(shape)
                if key in seen:
                    copies.append(shape)
                else:
                    seen.add(key)
            for shape in copies:
                shapes.erase(shape)
            dropped += len(copies)
            found = found or bool(copies)
        doubled += found
    print("views: dropped %d repeated shapes in %d cells" % (dropped, doubled))

    options_out = db.SaveLayoutOptions()
    options_out.format = "GDS2"
    options_out.gds2_write_timestamps = False
    layout.write(options.out, options_out)
    print("views: wrote %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
