#!/usr/bin/env python3
# Design rule draw of a test case

import argparse
import hashlib
import json
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from drc_windows import Grid, read_die  # noqa: E402

MARKER = """  <item>
   <category>M1.S.1</category>
   <cell>drc_case</cell>
   <values>
    <value>edge-pair: (1,1;1,1.072)|(1.01,1;1.01,1.072)</value>
   </values>
  </item>
"""

MARKERS = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <description>test case</description>
 <top-cell>drc_case</top-cell>
 <categories>
  <category>
   <name>M1.S.1</name>
   <description>M1.S.1 : case rule</description>
  </category>
 </categories>
 <cells>
  <cell>
   <name>drc_case</name>
  </cell>
 </cells>
 <items>
{items} </items>
</report-database>
"""


def write_window(path, grid, window):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("drc_case")
    x0, y0, x1, y1 = grid.box(*window)

    # Draw the die outline, wires and vias inside the window, and one wire
    # just past its edge as the sign-off's cuts keep
    top.shapes(layout.layer(235, 0)).insert(kdb.DBox(grid.x0, grid.y0, grid.x0 + grid.columns * grid.pitch_x,
                                                     grid.y0 + grid.rows * grid.pitch_y))
    metal = layout.layer(19, 0)
    cut = layout.layer(18, 0)
    for step in range(8):
        y = y0 + 1.0 + step * (y1 - y0 - 2.0) / 8
        top.shapes(metal).insert(kdb.DBox(x0 + 1.0, y, x1 - 1.0, y + 0.072))
        top.shapes(cut).insert(kdb.DBox(x0 + 2.0 + step, y, x0 + 2.072 + step, y + 0.072))
    top.shapes(layout.layer(20, 0)).insert(kdb.DBox(x1 + 0.2, y0 + 3.0, x1 + 0.272, y0 + 5.0))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description="Write a sign-off run folder with a design rule draw of a case DEF")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("run", help="run folder, which gets report.json and drc/")
    parser.add_argument("windows", nargs="+", help="windows to cut, as c<column>r<row>")
    parser.add_argument("--judged", action="store_true", help="put a judged marker in the first window")
    arguments = parser.parse_args()

    grid = Grid(read_die(arguments.def_file))
    folder = os.path.join(arguments.run, "drc")
    os.makedirs(folder, exist_ok=True)

    # Write each window's cut, log and markers
    for number, name in enumerate(arguments.windows):
        column, row = (int(value) for value in name[1:].split("r"))
        stem = os.path.join(folder, f"window{number}")
        write_window(stem + ".gds", grid, (column, row))
        with open(stem + ".log", "w") as handle:
            handle.write(f"case window {name}\nDECK FINISHED\n")
        with open(stem + ".lyrdb", "w") as handle:
            handle.write(MARKERS.format(items=MARKER if arguments.judged and number == 0 else ""))

    # Write the run's report
    digest = hashlib.sha256(open(arguments.def_file, "rb").read()).hexdigest()
    total = grid.columns * grid.rows
    report = {
        "name": os.path.basename(os.path.abspath(arguments.run)),
        "verdict": "FAIL" if arguments.judged else "PASS",
        "checks": {"drc": {
            "status": "fail" if arguments.judged else "pass",
            "items": [{"name": "deck", "status": "fail" if arguments.judged else "pass",
                       "text": "1 marker in M1.S.1" if arguments.judged else "case deck"}],
            "figures": {"drc_violations": {"value": int(arguments.judged)}, "drc_stock_markers": {"value": 12}},
            "notes": [f"the deck ran on {len(arguments.windows)} of the die's {total} windows; --seed draws others"],
        }},
        "inputs": {os.path.relpath(arguments.def_file): digest},
    }
    with open(os.path.join(arguments.run, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"make_draw: {arguments.run}: {len(arguments.windows)} of {total} windows")


if __name__ == "__main__":
    main()
