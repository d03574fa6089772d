#!/usr/bin/env python3
"""GDS merge of a routed layout with the kit's cell layouts."""

import argparse
import glob
import os
import sys

import klayout.db as db

# Macros that the kit ships without a layout. They stay empty cells, which
# sign-off reads as black boxes drawn as their LEF pins.
NO_LAYOUT = {"fakeram_256x64"}


def kit_files(platform_dir, extra_lefs, extra_gds):
    lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform_dir, "lef", name + ".lef") for name in sorted(NO_LAYOUT)]
    lefs += extra_lefs
    gds = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds"))) + extra_gds
    for path in lefs + gds:
        if not os.path.isfile(path):
            raise SystemExit("gds: FAIL kit file missing: %s" % path)
    return lefs, gds


def load_options(platform_dir, lefs):
    """Reader options of the platform's technology file, with the LEF paths made absolute."""
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    return options, technology.dbu


def merge(design, def_path, gds_path, platform_dir, extra_lefs, extra_gds, allowed_empty):
    lefs, cell_gds = kit_files(platform_dir, extra_lefs, extra_gds)
    options, dbu = load_options(platform_dir, lefs)

    # Read the routed layout with every cell as an abstract
    layout = db.Layout()
    layout.dbu = dbu
    print("gds: reading %s" % def_path)
    layout.read(def_path, options)
    top = layout.cell(design)
    if top is None:
        raise SystemExit("gds: FAIL %s holds no cell %s" % (def_path, design))

    # Empty the abstracts, keeping the router's vias, and read the cell layouts into them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cell_gds:
        print("gds: merging %s" % path)
        layout.read(path)

    # Keep only the design's own tree
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(top)
    out_top = merged.cell(design)

    # Every placed cell must have a layout, but for the listed black boxes
    missing = []
    black_boxes = []
    for index in out_top.called_cells():
        cell = merged.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            (black_boxes if cell.name in allowed_empty else missing).append(cell.name)
    if black_boxes:
        print("gds: left as black boxes: %s" % ", ".join(sorted(black_boxes)))
    if missing:
        print("gds: FAIL %d cells have no layout: %s" % (len(missing), ", ".join(sorted(missing)[:10])))
        return 1

    merged.write(gds_path)
    print("gds: wrote %s, %d cells under %s" % (gds_path, len(out_top.called_cells()), design))
    return 0


def main(arguments):
    parser = argparse.ArgumentParser(prog="gds.py")
    parser.add_argument("design")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("gds_path", metavar="GDS")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's abstract")
    parser.add_argument("--gds", action="append", default=[], help="extra cell layout, such as a partition's GDS")
    parser.add_argument("--black-box", action="append", default=[], help="a cell that may stay empty")
    args = parser.parse_args(arguments)
    platform_dir = args.platform
    if not platform_dir:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            print("gds: FAIL neither PLATFORM_DIR nor FLOW_HOME is set", file=sys.stderr)
            return 2
        platform_dir = os.path.join(flow_home, "platforms", "asap7")
    allowed = NO_LAYOUT | set(args.black_box)
    return merge(args.design, args.def_path, args.gds_path, platform_dir, args.lef, args.gds, allowed)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
