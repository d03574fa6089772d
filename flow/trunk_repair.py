#!/usr/bin/env python3
# Clock trunk nets to route again, for the route stage's repair of trunk
# segments below the trunk layers

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rule_report  # noqa: E402
from mfg_rules import RuleError  # noqa: E402

DESCRIPTION = """\
Read a routed DEF, find the clock trunk nets that the rule report's trunk
rule fails on, and list them, with the signal nets whose metal below the
trunk layers lies within the given distance of a failing shape, so that the
router can route the trunk nets first and the others after them. The list
holds one net a line, 'trunk NAME' or 'near NAME', as the DEF names it. The exit status is 0 when the list is written, with or without
nets in it, and 2 when the DEF cannot be read.
"""

SHAPE = re.compile(r"^(\S+) (\S+) \S+ \(([-\d.]+) ([-\d.]+)\)-\(([-\d.]+) ([-\d.]+)\)")


def main(arguments):
    parser = argparse.ArgumentParser(prog="trunk_repair.py", description=DESCRIPTION)
    parser.add_argument("level", metavar="LEVEL", help="fft_engine or masvingo_fft")
    parser.add_argument("def_path", metavar="DEF", help="routed layout")
    parser.add_argument("out", metavar="LIST", help="list of nets to route again")
    parser.add_argument("lef_paths", metavar="LEF", nargs="*", help="macro or partition LEF beyond the kit's")
    parser.add_argument("--distance", type=float, default=1.0, help="um around a failing shape")
    options = parser.parse_args(arguments)
    try:
        level, files, library, classes, design = rule_report.load(options.level, options.def_path, options.lef_paths)
        # Every cell's view must be known, or a pin could go unseen
        for component in design.components.values():
            rule_report.master_of(design, component)
        connectivity = rule_report.Connectivity(design, classes)
        violations, summary = rule_report.trunk_violations(design, level, connectivity)
    except RuleError as error:
        print("trunk_repair: FAIL %s" % error, file=sys.stderr)
        return 2

    # Failing trunk nets and the windows around their failing shapes
    trunk = set()
    windows = []
    grow = int(round(options.distance * design.dbu))
    for violation in violations:
        name = violation.split(" ", 1)[0]
        trunk.add(name)
        match = SHAPE.match(violation)
        if match:
            x1, y1, x2, y2 = (int(round(float(value) * design.dbu)) for value in match.groups()[2:])
            windows.append((x1 - grow, y1 - grow, x2 + grow, y2 + grow))

    # Signal nets with metal below the trunk layers in a window
    routing = library.routing_layers()
    low_layers = set(routing[:routing.index(level["trunk_layers"][0])])
    near = set()
    for name, net in design.nets.items():
        if name in trunk or net["special"] or net["use"] in ("CLOCK", "POWER", "GROUND"):
            continue
        for shape in net["shapes"]:
            layer, rect = shape[0], shape[1]
            if layer not in low_layers:
                continue
            if any(rect[2] > window[0] and rect[0] < window[2] and rect[3] > window[1] and rect[1] < window[3]
                   for window in windows):
                near.add(name)
                break

    with open(options.out, "w") as handle:
        for name in sorted(trunk):
            handle.write("trunk %s\n" % name)
        for name in sorted(near):
            handle.write("near %s\n" % name)
    print("trunk_repair: %d trunk nets fail the trunk rule in %d shapes, %d signal nets within %.1f um of them"
          % (len(trunk), len(violations), len(near), options.distance))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
