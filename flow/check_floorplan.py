#!/usr/bin/env python3
# Floorplan and scan targets

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mfg_rules  # noqa: E402
import rule_report  # noqa: E402
from mfg_rules import RuleError, fail  # noqa: E402

TARGETS = {
    "fft_engine": {
        "utilization": 0.53,
        "aspect": 1.5,
        "chains": 2,
        "pin_sides": [("*", "east")],
        "max_channel": None,
    },
    "masvingo_fft": {
        "utilization": None,
        "aspect": 1.5,
        "chains": 6,
        "pin_sides": [("net_*", "north"), ("clk_core", "north"), ("grid_*", "west"), ("clk_grid", "west")],
        "max_channel": 12.0,
    },
}

# The outline is snapped to whole rows and sites, which moves utilization by
# under 0.3 points at the partition's size
UTILIZATION_TOLERANCE = 0.005

# Cells that the router inserts after synthesis
INSERTED_SOURCES = ("DIST", "TIMING")

# Row and site snapping changes the ratio by under 0.5% at either level
ASPECT_TOLERANCE = 0.01

# Spare cells may raise the placed utilization by at most 1 point over the
# release's placed layout of the same level
SPARE_PREFIX = "spare_"
SPARE_UTILIZATION_RISE = 0.01

PARTITIONS = {
    "u_engine_nw": ("N", "west", "north"),
    "u_engine_ne": ("FN", "east", "north"),
    "u_engine_sw": ("FS", "west", "south"),
    "u_engine_se": ("S", "east", "south"),
}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90",
                "FE": "MYR90", "FW": "MXR90"}


class Checker:
    def __init__(self):
        self.misses = []
        self.passes = 0

    def result(self, name, ok, figure):
        status = "PASS" if ok else "MISS"
        print("check_floorplan: %-4s %-22s %s" % (status, name, figure))
        if ok:
            self.passes += 1
        else:
            self.misses.append(name)


# Settings

def read_settings(path):
    """Read 'set name value' lines of a Tcl settings file, braces across lines included."""
    if not os.path.isfile(path):
        fail("settings file missing: %s" % path)
    settings = {}
    with open(path) as handle:
        text = handle.read()
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^\s*set\s+(\S+)\s+(.*)$", lines[index])
        index += 1
        if not match:
            continue
        value = match.group(2).strip()
        while value.count("{") > value.count("}") and index < len(lines):
            value += "\n" + lines[index]
            index += 1
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].strip()
        settings[match.group(1)] = value
    return settings


def setting(settings, name, path):
    if name not in settings:
        fail("setting %s not found in %s" % (name, path))
    return settings[name]


def tcl_list(text):
    """Split a Tcl list into words, keeping braced words whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            start = index
            while index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
                if depth == 0:
                    break
            if depth:
                fail("unbalanced braces in %s" % text)
            words.append(text[start + 1:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def scan_chain_settings(text):
    """Read 'domain {{in out} ...} ...' into (in, out, domain) triples."""
    words = tcl_list(text)
    if len(words) % 2:
        fail("scan_chains setting is not a list of clock and chains: %s" % text)
    chains = []
    for domain, pairs in zip(words[0::2], words[1::2]):
        for pair in tcl_list(pairs):
            ports = tcl_list(pair)
            if len(ports) != 2:
                fail("scan chain %s is not a scan_in and scan_out pair" % pair)
            chains.append((ports[0], ports[1], domain))
    return chains


def layer_range(library, text):
    match = re.match(r"^(\S+)-(\S+)$", text)
    if not match:
        fail("layer range %s is not LOW-HIGH" % text)
    return library.layer_index(match.group(1)), library.layer_index(match.group(2))


def check_settings(checker, level_name, level, targets, settings, path, library):
    print("check_floorplan: settings from %s" % path)
    routing = library.routing_layers()

    # Outline settings
    aspect = float(setting(settings, "die_aspect", path))
    checker.result("setting die_aspect", abs(aspect - targets["aspect"]) < 1e-9,
                   "%g (target %g)" % (aspect, targets["aspect"]))
    if targets["utilization"] is not None:
        utilization = float(setting(settings, "core_utilization", path))
        checker.result("setting utilization", abs(utilization - targets["utilization"]) < 1e-9,
                       "%g (target %g)" % (utilization, targets["utilization"]))
    halo = float(setting(settings, "macro_halo", path))
    checker.result("setting macro_halo", halo > 0, "%g um" % halo)

    # Layer settings
    top = library.layer_index(level["top_layer"])
    low, high = layer_range(library, setting(settings, "signal_layers", path))
    checker.result("setting signal_layers", high <= top,
                   "%s-%s (highest allowed %s)" % (routing[low], routing[high], level["top_layer"]))
    low, high = layer_range(library, setting(settings, "clock_layers", path))
    wanted = tuple(library.layer_index(name) for name in level["trunk_layers"])
    checker.result("setting clock_layers", (low, high) == wanted,
                   "%s-%s (rule %s-%s)" % (routing[low], routing[high], *level["trunk_layers"]))

    # Scan settings
    chains = scan_chain_settings(setting(settings, "scan_chains", path))
    checker.result("setting scan chains", len(chains) == targets["chains"], "%d (target %d): %s" % (
        len(chains), targets["chains"], ", ".join("%s-%s %s" % chain for chain in chains)))
    if level_name == "fft_engine":
        edge = setting(settings, "pin_edge", path)
        checker.result("setting pin_edge", edge in ("right", "east"), "%s (target east)" % edge)
    return halo, {chain[0]: (chain[1], chain[2]) for chain in chains}


# Outline

def core_box(design):
    if not design.rows:
        fail("%s has no rows, so the core is unknown" % design.path)
    boxes = [row_box(design, row) for row in design.rows]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def row_box(design, row):
    size = design.library.sites.get(row["site"])
    if size is None:
        fail("%s: site %s is in no LEF that was read" % (design.path, row["site"]))
    width = int(round(size[0] * design.dbu))
    height = int(round(size[1] * design.dbu))
    step_x = row["step_x"] or width
    step_y = row["step_y"] or height
    return (row["x"], row["y"], row["x"] + (row["count_x"] - 1) * step_x + width,
            row["y"] + (row["count_y"] - 1) * step_y + height)


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def occupied_area(design, fill_cells, floorplan):
    """Cell and macro area in the core, or at the floorplan only what synthesis gave."""
    cells = 0
    macros = 0
    for component in design.components.values():
        macro = rule_report.master_of(design, component)
        kind = (macro["class"] or "").split()
        if component["master"] in fill_cells or kind[:2] == ["CORE", "SPACER"]:
            continue
        if floorplan and (kind[:2] == ["CORE", "WELLTAP"] or component["source"] in INSERTED_SOURCES):
            continue
        if not floorplan and component["location"] is None:
            continue
        box_area = int(round(macro["size"][0] * design.dbu)) * int(round(macro["size"][1] * design.dbu))
        if mfg_rules.is_standard_cell(macro):
            cells += box_area
        elif kind[:1] == ["BLOCK"] or not floorplan:
            macros += box_area
    return cells, macros


def placement_of(design, name):
    component = design.components.get(name)
    if component is None:
        return None
    return component["master"], component["location"], component["orient"]


def utilization_figure(design, cells, macros, core, where, cell_kind):
    return "%.2f%% %s (%s %.1f um2, macros %.1f um2, core %.3f x %.3f um)" % (
        100 * (cells + macros) / area(core), where, cell_kind, cells / design.dbu ** 2, macros / design.dbu ** 2,
        (core[2] - core[0]) / design.dbu, (core[3] - core[1]) / design.dbu)


def check_outline(checker, design, targets, settings, settings_path, fill_cells, floorplan_path, reference_path):
    die = design.die
    width = (die[2] - die[0]) / design.dbu
    height = (die[3] - die[1]) / design.dbu
    aspect = width / height
    checker.result("aspect ratio", abs(aspect - targets["aspect"]) <= ASPECT_TOLERANCE * targets["aspect"],
                   "die %.3f x %.3f um, %.4f:1 (target %g:1 within %g%%)"
                   % (width, height, aspect, targets["aspect"], 100 * ASPECT_TOLERANCE))
    core = core_box(design)

    # Judge the floorplan's utilization on the floorplan checkpoint
    if targets["utilization"] is not None:
        if not os.path.isfile(floorplan_path):
            fail("floorplan DEF missing: %s, so the utilization target cannot be checked" % floorplan_path)
        if os.path.abspath(floorplan_path) == os.path.abspath(design.path):
            floorplan = design
        else:
            print("check_floorplan: reading the floorplan %s" % floorplan_path)
            floorplan = rule_report.read_def(floorplan_path, design.library)
        floorplan_core = core_box(floorplan)
        if floorplan.name != design.name or floorplan.die != die or floorplan_core != core:
            fail("floorplan %s does not match %s: design %s, die %s, core %s" % (
                floorplan_path, design.path, floorplan.name, rule_report.where(design, floorplan.die),
                rule_report.where(design, floorplan_core)))
        moved = [name for name in sorted(set(hard_blocks(floorplan)) | set(hard_blocks(design)))
                 if placement_of(floorplan, name) != placement_of(design, name)]
        if moved:
            fail("floorplan %s does not match %s: %d macros placed differently, first %s" % (
                floorplan_path, design.path, len(moved), moved[0]))
        cells, macros = occupied_area(floorplan, fill_cells, True)
        utilization = (cells + macros) / area(core)
        checker.result("utilization", abs(utilization - targets["utilization"]) <= UTILIZATION_TOLERANCE,
                       "%s (target %g%% within %g points)" % (
                           utilization_figure(design, cells, macros, core, "at the floorplan",
                                              "synthesized cells with scan flops"),
                           100 * targets["utilization"], 100 * UTILIZATION_TOLERANCE))

    # Report the layout's own utilization, judged only against a limit in the settings
    cells, macros = occupied_area(design, fill_cells, False)
    utilization = (cells + macros) / area(core)
    figure = utilization_figure(design, cells, macros, core, "as laid out", "every placed cell")
    if "final_utilization_limit" in settings:
        limit = float(settings["final_utilization_limit"])
        checker.result("final utilization", utilization <= limit + 1e-9,
                       "%s (limit %g%% from %s)" % (figure, 100 * limit, settings_path))
    else:
        print("check_floorplan: info %-22s %s, not judged" % ("final utilization", figure))
    check_spare_utilization(checker, design, fill_cells, core, utilization, reference_path)
    unplaced = [name for name, component in design.components.items() if component["location"] is None]
    checker.result("placement", not unplaced, "%d components unplaced%s" % (
        len(unplaced), (", first " + unplaced[0]) if unplaced else ""))


def spare_cells(design):
    return sorted((name for name in design.components if name.startswith(SPARE_PREFIX)), key=group_order)


def group_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_spare_utilization(checker, design, fill_cells, core, utilization, reference_path):
    spares = spare_cells(design)
    if not spares:
        if reference_path:
            print("check_floorplan: info %-22s no spare cells, so %s is not used" % (
                "spare utilization", reference_path))
        return

    # Read the release's placed layout of the same outline
    if not reference_path:
        fail("%s holds %d spare cells (first %s), so its utilization must be judged against the release's "
             "placed layout of the same level, which --placed-reference names" % (design.path, len(spares), spares[0]))
    if not os.path.isfile(reference_path):
        fail("placed reference DEF missing: %s" % reference_path)
    print("check_floorplan: reading the placed reference %s" % reference_path)
    reference = rule_report.read_def(reference_path, design.library)
    reference_core = core_box(reference)
    if reference.name != design.name or reference.die != design.die or reference_core != core:
        fail("placed reference %s does not match %s: design %s, die %s, core %s" % (
            reference_path, design.path, reference.name, rule_report.where(design, reference.die),
            rule_report.where(design, reference_core)))
    moved = [name for name in sorted(set(hard_blocks(reference)) | set(hard_blocks(design)))
             if placement_of(reference, name) != placement_of(design, name)]
    if moved:
        fail("placed reference %s does not match %s: %d macros placed differently, first %s" % (
            reference_path, design.path, len(moved), moved[0]))
    reference_spares = spare_cells(reference)
    if reference_spares:
        fail("placed reference %s holds %d spare cells (first %s), so it is not a layout without spares" % (
            reference_path, len(reference_spares), reference_spares[0]))
    unplaced = [name for name, component in reference.components.items() if component["location"] is None]
    if unplaced:
        fail("placed reference %s has %d components unplaced, first %s" % (reference_path, len(unplaced), unplaced[0]))

    # Compare the two laid-out figures
    cells, macros = occupied_area(reference, fill_cells, False)
    reference_utilization = (cells + macros) / area(core)
    rise = utilization - reference_utilization
    checker.result("spare utilization", rise <= SPARE_UTILIZATION_RISE + 1e-9,
                   "%.2f%% as laid out with %d spare cells, %+.2f points over %.2f%% of %s (limit %g point)" % (
                       100 * utilization, len(spares), 100 * rise, 100 * reference_utilization, reference_path,
                       100 * SPARE_UTILIZATION_RISE))


# Macros

def hard_blocks(design):
    blocks = {}
    for name, component in design.components.items():
        macro = rule_report.master_of(design, component)
        if macro["class"] and macro["class"].split()[0] == "BLOCK" and component["location"] is not None:
            blocks[name] = rule_report.component_box(design, component)
    return blocks


def check_keepouts(checker, design, halo, fill_cells):
    reach = int(round(halo * design.dbu))
    blocks = hard_blocks(design)
    rows = [row_box(design, row) for row in design.rows]
    placement_blockages = []
    for blockage in design.blockages:
        if blockage["kind"] == "PLACEMENT" and "RECT" in blockage["tokens"]:
            start = blockage["tokens"].index("RECT") + 1
            placement_blockages.append(rule_report.rect_of(
                rule_report.point_list(blockage["tokens"][start:start + 8], 0, design.path)))
    cells = []
    for name, component in design.components.items():
        macro = rule_report.master_of(design, component)
        if mfg_rules.is_standard_cell(macro) and component["location"] is not None \
                and component["master"] not in fill_cells and macro["class"] != "CORE SPACER":
            cells.append((name, rule_report.component_box(design, component)))
    missing = []
    intruders = []
    for name, box in sorted(blocks.items()):
        ring = rule_report.grow(box, reach)
        component = design.components[name]
        has_halo = component["halo"] is not None and min(component["halo"]) >= reach
        covered = any(rule_report.inside(ring, blockage) for blockage in placement_blockages)
        clear = not any(overlap(ring, row) for row in rows)
        if not (has_halo or covered or clear):
            missing.append(name)
        for cell_name, cell_box in cells:
            if overlap(ring, cell_box):
                intruders.append("%s in %s" % (cell_name, name))
    checker.result("keep-outs", not missing and not intruders,
                   "%d macros, %.3f um keep-out, %d without one%s, %d cells inside%s" % (
                       len(blocks), halo, len(missing), (" (" + ", ".join(missing[:4]) + ")") if missing else "",
                       len(intruders), (" (" + ", ".join(intruders[:4]) + ")") if intruders else ""))


def pin_side(design, component):
    """Side of a placed macro that its signal pins are on."""
    macro = rule_report.master_of(design, component)
    box = rule_report.component_box(design, component)
    xs = []
    ys = []
    for pin in mfg_rules.signal_pins(macro):
        for _, rect in rule_report.component_pin_shapes(design, component, pin["name"]):
            xs.append((rect[0] + rect[2]) / 2)
            ys.append((rect[1] + rect[3]) / 2)
    if not xs:
        fail("%s: macro %s has no signal pin shapes" % (design.path, component["name"]))
    center_x = sum(xs) / len(xs) - (box[0] + box[2]) / 2
    center_y = sum(ys) / len(ys) - (box[1] + box[3]) / 2
    if abs(center_x) / (box[2] - box[0]) >= abs(center_y) / (box[3] - box[1]):
        return "east" if center_x > 0 else "west"
    return "north" if center_y > 0 else "south"


def check_bank_pairs(checker, design):
    blocks = hard_blocks(design)
    sides = {name: pin_side(design, design.components[name]) for name in blocks}
    partner = {}
    lines = []
    for name, box in blocks.items():
        side = sides[name]
        best = None
        for other, other_box in blocks.items():
            if other == name:
                continue
            if side in ("east", "west") and not (box[1] < other_box[3] and other_box[1] < box[3]):
                continue
            if side in ("north", "south") and not (box[0] < other_box[2] and other_box[0] < box[2]):
                continue
            gap = {"east": other_box[0] - box[2], "west": box[0] - other_box[2],
                   "north": other_box[1] - box[3], "south": box[1] - other_box[3]}[side]
            if gap >= 0 and (best is None or gap < best[1]):
                best = (other, gap)
        partner[name] = best
    paired = set()
    for name in sorted(blocks):
        best = partner[name]
        if best and partner.get(best[0]) and partner[best[0]][0] == name:
            if name < best[0]:
                lines.append("%s %s/%s %s facing across %.3f um" % (
                    name, ORIENT_NAMES[design.components[name]["orient"]],
                    ORIENT_NAMES[design.components[best[0]]["orient"]], best[0], best[1] / design.dbu))
            paired.add(name)
    unpaired = sorted(set(blocks) - paired)
    for line in lines:
        print("check_floorplan:      %s" % line)
    checker.result("bank orientation", blocks and not unpaired,
                   "%d banks, %d facing pairs%s" % (len(blocks), len(lines),
                                                     (", not facing: " + ", ".join(unpaired)) if unpaired else ""))


def check_partitions(checker, design):
    die = design.die
    center = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    wrong = []
    for name, (orient, column, row) in sorted(PARTITIONS.items()):
        component = design.components.get(name)
        if component is None or component["location"] is None:
            wrong.append("%s missing" % name)
            continue
        box = rule_report.component_box(design, component)
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        place_column = "west" if middle[0] < center[0] else "east"
        place_row = "south" if middle[1] < center[1] else "north"
        print("check_floorplan:      %s %s at (%.3f %.3f), %s %s" % (
            name, ORIENT_NAMES[component["orient"]], box[0] / design.dbu, box[1] / design.dbu, place_row, place_column))
        if component["orient"] != orient or place_column != column or place_row != row:
            wrong.append("%s %s %s-%s, wanted %s %s-%s" % (name, ORIENT_NAMES[component["orient"]], place_row,
                                                           place_column, ORIENT_NAMES[orient], row, column))
    checker.result("partition orientation", not wrong, "; ".join(wrong) if wrong else "NW R0, NE MY, SW MX, SE R180")


def check_channels(checker, design, limit):
    blocks = hard_blocks(design)
    die = design.die
    present = [name for name in PARTITIONS if name in blocks]
    if len(present) != len(PARTITIONS):
        checker.result("plain channels", False, "partitions missing, so the spine and strip are unknown")
        return
    spine = (max(blocks["u_engine_nw"][2], blocks["u_engine_sw"][2]),
             min(blocks["u_engine_ne"][0], blocks["u_engine_se"][0]))
    strip_bottom = max(blocks["u_engine_nw"][3], blocks["u_engine_ne"][3])
    gaps = []
    names = sorted(blocks)

    # Measure every gap between facing blocks
    for first in names:
        for second in names:
            a, b = blocks[first], blocks[second]
            if first == second:
                continue
            if a[2] <= b[0] and a[1] < b[3] and b[1] < a[3]:
                gaps.append((first, second, "x", (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))))
            if a[3] <= b[1] and a[0] < b[2] and b[0] < a[2]:
                gaps.append((first, second, "y", (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])))

    # Measure every gap to the die edge
    for name in names:
        box = blocks[name]
        gaps.append((name, "west edge", "x", (die[0], box[1], box[0], box[3])))
        gaps.append((name, "east edge", "x", (box[2], box[1], die[2], box[3])))
        gaps.append((name, "south edge", "y", (box[0], die[1], box[2], box[1])))
        gaps.append((name, "north edge", "y", (box[0], box[3], box[2], die[3])))
    wide = []
    measured = 0
    for first, second, axis, region in gaps:
        if any(overlap(region, blocks[other]) for other in names if other not in (first, second)):
            continue
        width = ((region[2] - region[0]) if axis == "x" else (region[3] - region[1])) / design.dbu
        in_spine = region[0] >= spine[0] and region[2] <= spine[1]
        in_strip = region[1] >= strip_bottom
        kind = "spine" if in_spine else "strip" if in_strip else "plain"
        measured += 1
        print("check_floorplan:      gap %s to %s %.3f um (%s)" % (first, second, width, kind))
        if kind == "plain" and width > limit:
            wide.append("%s to %s %.3f um" % (first, second, width))
    checker.result("plain channels", not wide, "%d gaps measured, limit %g um%s" % (
        measured, limit, (", over: " + "; ".join(wide)) if wide else ""))


# Pins

def edge_of(design, rect):
    die = design.die
    sides = []
    if rect[0] <= die[0]:
        sides.append("west")
    if rect[2] >= die[2]:
        sides.append("east")
    if rect[1] <= die[1]:
        sides.append("south")
    if rect[3] >= die[3]:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


def check_pins(checker, design, targets):
    library = design.library
    by_edge = {"north": [], "south": [], "east": [], "west": []}
    wrong = []
    off_edge = []
    for name, pin in sorted(design.pins.items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = rule_report.pin_shapes(design, pin)
        if not shapes:
            off_edge.append(name)
            continue
        layer, rect = shapes[0]
        side = edge_of(design, rect)
        if side is None:
            off_edge.append(name)
            continue
        by_edge[side].append((name, layer, rect))
        base = name.split("[")[0]
        for pattern, wanted in targets["pin_sides"]:
            if re.fullmatch(pattern.replace("*", ".*"), base) and side != wanted:
                wrong.append("%s on %s, wanted %s" % (name, side, wanted))
                break
    counts = ", ".join("%s %d" % (side, len(pins)) for side, pins in by_edge.items())
    checker.result("pin sides", not wrong and not off_edge, "%s%s%s" % (
        counts, ("; off the edge: " + ", ".join(off_edge[:4])) if off_edge else "",
        ("; " + "; ".join(wrong[:4]) + (" and %d more" % (len(wrong) - 4) if len(wrong) > 4 else "")) if wrong else ""))

    # Pins per um, and pins closer than one track on a layer
    crowded = []
    die = design.die
    for side, pins in by_edge.items():
        if not pins:
            continue
        length = ((die[2] - die[0]) if side in ("north", "south") else (die[3] - die[1])) / design.dbu
        along = [((rect[0] + rect[2]) / 2 if side in ("north", "south") else (rect[1] + rect[3]) / 2, layer, name)
                 for name, layer, rect in pins]
        along.sort()
        span = (along[-1][0] - along[0][0]) / design.dbu
        print("check_floorplan:      %s edge %d pins, %.2f per um of the edge, %.2f per um over their %.3f um span"
              % (side, len(pins), len(pins) / length, (len(pins) / span) if span > 0 else 0.0, span))
        last = {}
        for position, layer, name in along:
            pitch = library.layers[layer]["pitch"][0] * design.dbu if library.layers[layer]["pitch"] else 0
            if layer in last and position - last[layer][0] < pitch - 1e-6:
                crowded.append("%s and %s on %s" % (last[layer][1], name, layer))
            last[layer] = (position, name)
    checker.result("pin spacing", not crowded, "%d pin pairs closer than one track%s" % (
        len(crowded), (" (" + ", ".join(crowded[:3]) + ")") if crowded else ""))


# Scan

def check_scan(checker, design, level, targets, classes, connectivity, before_stitch, planned):
    partitions = {name: settings["clocks"] for name, settings in mfg_rules.LEVELS.items() if name != design.name}
    domain, _ = rule_report.clock_network(design, connectivity, level["clocks"], partitions)
    flops = {}
    not_scan = []
    synchronizers = 0
    for name, component in design.components.items():
        info = classes.get(component["master"])
        if not info or info["kind"] != "flop":
            continue
        macro = rule_report.master_of(design, component)
        if "SI" in macro["pins"] and "SE" in macro["pins"]:
            flops[name] = component
        elif info["async"]:
            synchronizers += 1
        else:
            not_scan.append(name)
    spare_flops = sorted((name for name in flops if name.startswith(SPARE_PREFIX)), key=group_order)
    checker.result("scan flops", not not_scan and flops,
                   "%d scan flops%s, %d reset synchronizer flops, %d other flops%s" % (
                       len(flops), (" (%d spare)" % len(spare_flops)) if spare_flops else "", synchronizers,
                       len(not_scan), (" (" + ", ".join(not_scan[:4]) + ")") if not_scan else ""))

    # Find the scan ports
    inputs = sorted((name for name in design.pins if re.fullmatch(r"scan_in(\[\d+\])?", name)), key=port_index)
    outputs = {port_index(name): name for name in design.pins if re.fullmatch(r"scan_out(\[\d+\])?", name)}
    checker.result("scan ports", len(inputs) == targets["chains"] and len(outputs) == targets["chains"],
                   "%d scan_in, %d scan_out (target %d)" % (len(inputs), len(outputs), targets["chains"]))

    # Follow each chain from scan_in to scan_out
    chains = []
    stitched = False
    for port in inputs:
        chain = follow_chain(design, connectivity, flops, partitions, port, outputs)
        chains.append((port, chain))
        if chain["flops"] or chain["partitions"]:
            stitched = True
    if not stitched:
        checker.result("scan chains", before_stitch, "not stitched%s" % (
            ", allowed before stitching" if before_stitch else ""))
        return
    on_chain = set()
    problems = []
    for port, chain in chains:
        on_chain.update(chain["flops"])
        domains = set()
        for name in chain["flops"]:
            clock_net = connectivity.net_of.get((name, "CLK"))
            domains.add(domain.get(clock_net))
        for name, pin in chain["partitions"]:
            domains.add(domain.get(connectivity.net_of.get((name, partitions[design.components[name]["master"]][0]))))
        print("check_floorplan:      %s: %d flops, %d partition chains, ends %s, domains %s, "
              "longest run of buffers and inverters %d" % (
                  port, len(chain["flops"]), len(chain["partitions"]), chain["end"] or chain["error"],
                  ", ".join(sorted(str(item) for item in domains)), chain["run"]))
        if chain["error"]:
            problems.append("%s %s" % (port, chain["error"]))
        if None in domains:
            problems.append("%s has a flop of unknown clock" % port)
        if len(domains) > 1:
            problems.append("%s mixes %s" % (port, ", ".join(sorted(str(item) for item in domains))))
        wanted = planned.get(port)
        if wanted is None:
            problems.append("%s is in no chain of the settings" % port)
        elif domains != {wanted[1]} or chain["end"] != wanted[0]:
            problems.append("%s should run on %s to %s" % (port, wanted[1], wanted[0]))

    # Leave free spare flip-flops off the chains, and hold every other spare to them
    held = {name: spare_flop_use(design, connectivity, name) for name in spare_flops}
    free = [name for name in spare_flops if held[name] is None]
    if free:
        print("check_floorplan:      %d free spare flip-flops outside the chains, as free spares with D, SI and SE "
              "tied low (first %s)" % (len(free), ", ".join(free[:3])))
    used = [name for name in spare_flops if held[name] is not None]
    if used:
        print("check_floorplan:      %d spare flip-flops held to the chain rules, %d of them on a chain (first %s)" % (
            len(used), len(set(used) & on_chain), "; ".join("%s %s" % (name, held[name]) for name in used[:3])))
    off_chain = sorted(set(flops) - on_chain - set(free))
    if off_chain:
        problems.append("%d scan flops on no chain (%s)" % (len(off_chain), ", ".join(off_chain[:3])))
    checker.result("scan chains", not problems, "; ".join(problems) if problems else
                   "%d chains from scan_in to scan_out, one clock each" % len(chains))


def spare_flop_use(design, connectivity, name):
    """Why a spare flip-flop is not free, or None while its output is open and its inputs tied low."""
    macro = rule_report.master_of(design, design.components[name])
    _, outputs = rule_report.pin_directions(macro)
    for pin in outputs:
        net_name = connectivity.net_of.get((name, pin))
        if net_name is None:
            continue
        loads = [connection for connection in design.nets[net_name]["connections"] if connection != (name, pin)]
        if loads:
            return "%s drives %d load%s" % (pin, len(loads), "" if len(loads) == 1 else "s")
    untied = [pin for pin in ("D", "SI", "SE") if not tied_low(design, connectivity, name, pin)]
    if untied:
        return "%s not tied low" % ", ".join(untied)
    return None


def tied_low(design, connectivity, name, pin):
    net_name = connectivity.net_of.get((name, pin))
    if net_name is None:
        return False
    drivers = []
    for component_name, other in design.nets[net_name]["connections"]:
        if component_name == "PIN":
            drivers.append(None)
            continue
        macro = rule_report.master_of(design, design.components[component_name])
        _, outputs = rule_report.pin_directions(macro)
        if other in outputs:
            drivers.append(macro)
    return bool(drivers) and all(macro is not None and macro["class"] == "CORE TIELOW" for macro in drivers)


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def follow_chain(design, connectivity, flops, partitions, port, outputs):
    chain = {"flops": [], "partitions": [], "end": None, "error": None, "run": 0}
    net_name = design.pins[port]["net"]
    seen = set()
    while True:
        if net_name is None or net_name not in design.nets:
            chain["error"] = "breaks at an unconnected pin"
            return chain
        if net_name in seen:
            chain["error"] = "loops at net %s" % net_name
            return chain
        seen.add(net_name)
        found = scan_loads(design, connectivity, flops, partitions, net_name)
        ends = [item for item in found if item[0] == "PIN" and item[1] in outputs.values()]
        steps = [item for item in found if item[0] != "PIN"]
        if ends and not steps:
            chain["end"] = ends[0][1]
            chain["run"] = max(chain["run"], ends[0][2])
            if port_index(ends[0][1]) != port_index(port):
                chain["error"] = "ends at %s" % ends[0][1]
            return chain
        if len(steps) != 1:
            chain["error"] = "%s at net %s" % ("breaks" if not steps else "forks into %d" % len(steps), net_name)
            return chain
        component_name, pin, run = steps[0]
        chain["run"] = max(chain["run"], run)
        if component_name in flops:
            chain["flops"].append(component_name)
            net_name = connectivity.net_of.get((component_name, "QN")) or connectivity.net_of.get((component_name, "Q"))
        else:
            chain["partitions"].append((component_name, pin))
            net_name = connectivity.net_of.get((component_name, pin.replace("scan_in", "scan_out")))


def scan_loads(design, connectivity, flops, partitions, net_name):
    """Scan inputs and scan_out ports reached from a net through any run of buffers and inverters."""
    found = []
    visited = set()
    pending = [(net_name, 0)]
    while pending:
        name, run = pending.pop()
        if name in visited:
            continue
        visited.add(name)
        for component_name, pin in design.nets[name]["connections"]:
            if component_name == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin, run))
                continue
            component = design.components[component_name]
            if component_name in flops and pin == "SI":
                found.append((component_name, pin, run))
            elif component["master"] in partitions and pin.startswith("scan_in"):
                found.append((component_name, pin, run))
            else:
                macro = rule_report.master_of(design, component)
                inputs, outputs = rule_report.pin_directions(macro)
                if len(inputs) == 1 and len(outputs) == 1 and inputs[0] == pin \
                        and component["master"] not in connectivity.classes:
                    output = connectivity.net_of.get((component_name, outputs[0]))
                    if output:
                        pending.append((output, run + 1))
    return found


# Routing layers

def check_layers(checker, design, level):
    library = design.library
    top = library.layer_index(level["top_layer"])
    over = []
    highest = -1
    for net in design.nets.values():
        for layer, rect, kind, _ in net["shapes"]:
            info = library.layers.get(layer)
            if info is None or info["type"] != "ROUTING":
                continue
            index = library.layer_index(layer)
            highest = max(highest, index)
            if index > top:
                over.append("%s %s %s" % (net["name"], layer, rule_report.where(design, rect)))
    for pin in design.pins.values():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in rule_report.pin_shapes(design, pin):
            if library.layers.get(layer, {}).get("type") == "ROUTING" and library.layer_index(layer) > top:
                over.append("pin %s on %s" % (pin["name"], layer))
    routing = library.routing_layers()
    checker.result("routing layers", not over, "highest signal layer used %s, allowed %s, %d shapes above%s" % (
        routing[highest] if highest >= 0 else "none (not routed)", level["top_layer"], len(over),
        (" (" + "; ".join(over[:3]) + ")") if over else ""))


DESCRIPTION = """\
Hold a placed or routed DEF of the partition (fft_engine) or the top
(masvingo_fft), and the flow's settings, to the floorplan and scan targets:
outline, utilization, keep-outs, bank or partition orientation, channels, pin
sides, scan flops and chains, and routing layers. The exit status is 0 when
every target is met, 1 when one is missed and 2 when the check cannot run.
"""

EPILOG = """\
Utilization. The partition's target (53% within half a point) applies to the
floorplan, as the floorplan script sizes the core: the cells from synthesis,
each flop counted as its scan twin, plus the macros, over the core. It is
measured on the floorplan checkpoint (2_floorplan.def beside DEF, or the file
that --floorplan names), without taps, fillers or cells that the router
inserts. The checkpoint must have the same die, core and macro placement as
DEF. The utilization of DEF itself, with the buffers that placement, the
clock tree and hold repair add, is printed as a figure and not judged, unless
the settings give final_utilization_limit, which it must then not exceed.

Spare cells. Every spare instance name starts with spare_ and its group index.
Spares are inserted after placement, so the floorplan checkpoint never holds
them. A layout with spare cells is judged on its laid-out figure instead,
which may be at most 1 point above the laid-out figure of the release's placed
layout of the same level. That layout is named with --placed-reference and
must have the same design, die, core and macro placement, every component
placed and no spare cells. A layout with spare cells and no reference cannot
be checked.

Scan chains. Each chain is followed from its scan_in to its scan_out through
runs of buffers and inverters of any length, such as the buffers that hold
repair puts in front of a chain. A run that loops back on itself breaks the
chain. A spare flip-flop is free while its output has no load and its D, SI
and SE are on nets driven only by tie-low cells. Free spare flip-flops are
listed as outside the chains. Every other scan flop must be on a chain,
including a spare flip-flop that an ECO has connected and one whose inputs
are not tied low.
"""


def main(arguments):
    parser = argparse.ArgumentParser(prog="check_floorplan.py", description=DESCRIPTION, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL.vars.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a macro or partition")
    parser.add_argument("--floorplan", help="floorplan checkpoint for the utilization target "
                                            "(default 2_floorplan.def beside DEF)")
    parser.add_argument("--placed-reference", metavar="DEF",
                        help="the release's placed layout of the same level, required when DEF holds spare cells")
    parser.add_argument("--before-stitch", action="store_true", help="accept chains that are not stitched yet")
    options = parser.parse_args(arguments)
    settings_path = options.settings or os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                     options.level + ".vars.tcl")
    floorplan_path = options.floorplan or os.path.join(os.path.dirname(options.def_path), "2_floorplan.def")
    checker = Checker()
    targets = TARGETS[options.level]
    try:
        level, files, library, classes, design = rule_report.load(options.level, options.def_path, options.lef)
        fill_cells = set(files["fill_cells"])
        settings = read_settings(settings_path)
        halo, planned = check_settings(checker, options.level, level, targets, settings, settings_path, library)
        check_outline(checker, design, targets, settings, settings_path, fill_cells, floorplan_path,
                      options.placed_reference)
        check_keepouts(checker, design, halo, fill_cells)
        if options.level == "fft_engine":
            check_bank_pairs(checker, design)
        else:
            check_partitions(checker, design)
            check_channels(checker, design, targets["max_channel"])
        check_pins(checker, design, targets)
        connectivity = rule_report.Connectivity(design, classes)
        check_scan(checker, design, level, targets, classes, connectivity, options.before_stitch, planned)
        check_layers(checker, design, level)
    except RuleError as error:
        print("check_floorplan: FAIL %s" % error, file=sys.stderr)
        print("check_floorplan: %d passed, %d missed, and the check could not finish" % (
            checker.passes, len(checker.misses) + 1))
        return 2
    print("check_floorplan: %s %d passed, %d missed%s" % (
        "FAIL" if checker.misses else "PASS", checker.passes, len(checker.misses),
        (" (" + ", ".join(checker.misses) + ")") if checker.misses else ""))
    return 1 if checker.misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
