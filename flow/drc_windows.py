#!/usr/bin/env python3
# Design rule windows of sign-off draws

import argparse
import hashlib
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

WINDOW_SIZE = 10.0

# Cut layers of the kit's GDS, V0 to V9, and its die outline
CUT_LAYERS = [(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0), (95, 0)]
DIE_LAYER = (235, 0)

# The sign-off's cuts keep the shapes that come within about 0.6 um of the
# window, and a few cells farther out. Place a cut by the window that holds
# most of its shapes within 0.75 um.
MARGINS = (0.5, 0.55, 0.6, 0.65, 0.7, 0.75)


class Unparsed(Exception):
    pass


def fail(message):
    print(f"drc_windows: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"drc_windows: {message}", flush=True)


# Window grid

class Grid:
    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.columns = math.ceil((x1 - self.x0) / WINDOW_SIZE - 1e-9)
        self.rows = math.ceil((y1 - self.y0) / WINDOW_SIZE - 1e-9)
        self.pitch_x = (x1 - self.x0) / self.columns
        self.pitch_y = (y1 - self.y0) / self.rows

    def box(self, column, row):
        return [self.x0 + column * self.pitch_x, self.y0 + row * self.pitch_y,
                self.x0 + (column + 1) * self.pitch_x, self.y0 + (row + 1) * self.pitch_y]

    def touched(self, box):
        """Windows whose inside a box overlaps."""
        low_column = max(0, math.floor((box[0] - self.x0) / self.pitch_x))
        high_column = min(self.columns - 1, math.ceil((box[2] - self.x0) / self.pitch_x) - 1)
        low_row = max(0, math.floor((box[1] - self.y0) / self.pitch_y))
        high_row = min(self.rows - 1, math.ceil((box[3] - self.y0) / self.pitch_y) - 1)
        return [(column, row) for column in range(low_column, high_column + 1)
                for row in range(low_row, high_row + 1)]

    @staticmethod
    def name(window):
        return f"c{window[0]}r{window[1]}"


def read_die(path):
    """Die box of a DEF in um, from its header."""
    dbu = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                if dbu is None:
                    raise Unparsed(f"{path}: DIEAREA before UNITS")
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) < 2:
                    raise Unparsed(f"{path}: DIEAREA not understood: {line.strip()[:60]}")
                xs = [int(x) / dbu for x, _ in points]
                ys = [int(y) / dbu for _, y in points]
                return [min(xs), min(ys), max(xs), max(ys)]
            elif words[:1] in (["COMPONENTS"], ["NETS"], ["END"]):
                break
    raise Unparsed(f"{path}: no die area in the header")


# Window of each GDS cut

def locate_window(path, grid):
    """The window whose box, grown by the cut's margin, the shapes touch."""
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unparsed(f"{path}: {error}")
    top = layout.top_cell()
    if top is None:
        raise Unparsed(f"{path}: no top cell")
    unit = layout.dbu
    layers = [index for index in layout.layer_indexes()
              if (layout.get_info(index).layer, layout.get_info(index).datatype) != DIE_LAYER]
    total = sum(top.shapes(index).size() for index in layers)
    cuts = kdb.Box()
    for layer in CUT_LAYERS:
        index = layout.find_layer(*layer)
        if index is not None:
            cuts += top.bbox_per_layer(index)
    if total == 0 or cuts.empty():
        raise Unparsed(f"{path}: no shapes to place it by")

    def touching(window, grow):
        box = grid.box(*window)
        search = kdb.DBox(box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow).to_itype(unit)
        return sum(1 for index in layers for shape in top.shapes(index).each_touching(search))

    # Take the window near the middle of the cut layers that holds most shapes
    middle = cuts.center().to_dtype(unit)
    guess = (int((middle.x - grid.x0) // grid.pitch_x), int((middle.y - grid.y0) // grid.pitch_y))
    counts = sorted(((touching((column, row), MARGINS[-1]), (column, row))
                     for column in range(guess[0] - 1, guess[0] + 2)
                     for row in range(guess[1] - 1, guess[1] + 2)
                     if 0 <= column < grid.columns and 0 <= row < grid.rows), reverse=True)
    if not counts:
        raise Unparsed(f"{path}: its cuts lie off the die")
    held, window = counts[0]
    if held < 0.9 * total or (len(counts) > 1 and counts[1][0] == held):
        raise Unparsed(f"{path}: no single window of the grid holds 90% of its shapes")

    # Find the least margin that holds them
    margin = next(grow for grow in MARGINS if touching(window, grow) == held)
    return window, margin, total - held


def read_draw(folder, grid):
    label = os.path.basename(os.path.dirname(os.path.abspath(folder)))
    say(f"reading draw {label} ({folder})")
    if not os.path.isdir(folder):
        fail(f"{folder} is not a folder")
    numbers = sorted(int(match.group(1)) for match in
                     (re.match(r"^window(\d+)\.gds$", name) for name in os.listdir(folder)) if match)
    if not numbers:
        fail(f"{folder} holds no window files")

    # Read the draw's verdict
    report_path = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    try:
        report = json.load(open(report_path))
        check = report["checks"]["drc"]
        judged = check["figures"]["drc_violations"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report_path}: no design rule check in it ({error})")
    sample = None
    for note in check.get("notes", []):
        match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            sample = (int(match.group(1)), int(match.group(2)))
    if sample is None:
        fail(f"{report_path}: no note of the windows drawn")
    if sample[1] != grid.columns * grid.rows:
        fail(f"{label}: the die has {sample[1]} windows, the grid here {grid.columns} x {grid.rows}")
    if sample[0] != len(numbers):
        fail(f"{label}: {len(numbers)} window files, the report names {sample[0]}")

    # Place every window that the deck ran on
    windows = {}
    margins = []
    strays = 0
    for number in numbers:
        stem = os.path.join(folder, f"window{number}")
        try:
            log = open(stem + ".log").read()
            if "DECK FINISHED" not in log:
                raise Unparsed(f"{stem}.log: the deck did not finish")
            try:
                root = ElementTree.parse(stem + ".lyrdb").getroot()
            except ElementTree.ParseError as error:
                raise Unparsed(f"{stem}.lyrdb: {error}")
            if root.tag != "report-database":
                raise Unparsed(f"{stem}.lyrdb: not a marker database")
            window, margin, stray = locate_window(stem + ".gds", grid)
        except (OSError, Unparsed) as error:
            fail(f"{label}: {error}")
        if window in windows:
            fail(f"{label}: window{number} and window{windows[window]} cut the same window {Grid.name(window)}")
        windows[window] = number
        margins.append(margin)
        strays += stray
    say(f"{label}: {len(windows)} windows, verdict {report.get('verdict')}, drc {check.get('status')}, "
        f"{judged} judged markers")
    say(f"{label}: shapes lie within {min(margins):.2f} to {max(margins):.2f} um of their window, "
        f"but for {strays} farther out")
    stock = check["figures"].get("drc_stock_markers", {}).get("value")
    return {"label": label, "windows": windows, "status": check.get("status"), "judged": judged,
            "stock": stock, "items": check.get("items", []), "inputs": report.get("inputs", {})}


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Windows of the die that sign-off draws of design rules ran on")
    parser.add_argument("def_file", metavar="def", help="routed DEF of the layout that the draws cut")
    parser.add_argument("draws", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--map", action="store_true", help="print the grid, top row first, with the draws per window")
    arguments = parser.parse_args()

    try:
        die = read_die(arguments.def_file)
        layout_hash = file_hash(arguments.def_file)
    except (OSError, Unparsed, ValueError) as error:
        fail(str(error))
    grid = Grid(die)
    total = grid.columns * grid.rows
    say(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, grid of {grid.columns} x {grid.rows} windows, "
        f"{grid.pitch_x:.3f} x {grid.pitch_y:.3f} um")

    # Read the draws and check that each cut this layout
    draws = []
    for folder in arguments.draws:
        draw = read_draw(folder, grid)
        hashes = {path: value for path, value in draw["inputs"].items() if path.endswith(".def")}
        if not hashes:
            fail(f"{draw['label']}: its report names no DEF among its inputs")
        if layout_hash not in hashes.values():
            fail(f"{draw['label']}: drawn on another layout ({', '.join(sorted(hashes))} differs from "
                 f"{arguments.def_file})")
        draws.append(draw)

    # List each draw's windows
    print()
    for draw in draws:
        names = [Grid.name(window) for window in sorted(draw["windows"], key=lambda item: (item[1], item[0]))]
        print(f"{draw['label']}: {len(names)} windows")
        for start in range(0, len(names), 12):
            print("   " + " ".join(f"{name:7}" for name in names[start:start + 12]).rstrip())

    # Tabulate the draws and their union
    print()
    print(f"{'draw':32} {'windows':>7} {'of die':>6} {'new':>4} {'judged':>6} {'stock':>6}")
    covered = set()
    for draw in draws:
        new = set(draw["windows"]) - covered
        covered |= new
        stock = "-" if draw["stock"] is None else str(draw["stock"])
        print(f"{draw['label']:32} {len(draw['windows']):7} {total:6} {len(new):4} {draw['judged']:6} {stock:>6}")
    never = [(column, row) for row in range(grid.rows) for column in range(grid.columns)
             if (column, row) not in covered]
    print()
    say(f"{len(covered)} of the die's {total} windows drawn by {len(draws)} draws, {len(never)} never drawn")

    # Show the grid with the number of draws on each window
    if arguments.map:
        print()
        for row in reversed(range(grid.rows)):
            marks = []
            for column in range(grid.columns):
                count = sum(1 for draw in draws if (column, row) in draw["windows"])
                marks.append("." if count == 0 else str(min(count, 9)))
            print(f"r{row:<3} {''.join(marks)}")
        print()

    # Judge the draws as the sign-off does
    failed = False
    for draw in draws:
        if draw["status"] != "pass" or draw["judged"]:
            failed = True
            say(f"{draw['label']}: drc {draw['status']} with {draw['judged']} judged markers")
            for item in draw["items"]:
                if item.get("status") != "pass":
                    say(f"  {item.get('name')}: {item.get('text')}")
    if failed:
        fail("a draw has judged markers or did not pass")
    say("PASS")


if __name__ == "__main__":
    main()
